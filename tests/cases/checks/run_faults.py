#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
repository = os.path.abspath(os.path.join(here, "..", "..", ".."))
checks = os.path.join(repository, "scripts", "checks")
FAMILIES = ["scan", "clock", "vt", "utilization", "clock_wiring", "spares"]


def make(command, log, environment=None):
    """Makes one bad input; a maker that fails stops the whole run."""
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800,
                                env=dict(os.environ, **(environment or {})))
    if result.returncode != 0:
        print(f"CHECK FAIL faults: could not make a bad input, see {log}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="+", choices=FAMILIES, default=FAMILIES,
                        help="the checks whose bad inputs are made and run")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    wanted = set(arguments.only)
    for folder in FAMILIES:
        os.makedirs(os.path.join(out, folder), exist_ok=True)
    needed = {"scan": [arguments.netlist], "clock": [arguments.odb, arguments.sdc], "vt": [arguments.odb],
              "utilization": [arguments.synth, arguments.floorplan, arguments.odb, arguments.plan],
              "clock_wiring": [arguments.odb, arguments.start], "spares": [arguments.odb, arguments.plan]}
    for path in sorted({path for family in wanted for path in needed[family]}):
        if not os.path.isfile(path):
            print(f"CHECK FAIL faults: good input {path} is missing")
            sys.exit(1)

    # BAD INPUTS
    def odb_fault(script, good, bad, extra=None):
        make(["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(here, script)],
             bad + ".log", dict({"GOOD_ODB": good, "BAD_ODB": bad}, **(extra or {})))
        return bad

    if "scan" in wanted:
        make([sys.executable, os.path.join(here, "scan_faults.py"), arguments.netlist, os.path.join(out, "scan")],
             os.path.join(out, "scan", "make.log"))
    if "clock" in wanted:
        early = odb_fault("clock_early_register.tcl", arguments.odb, os.path.join(out, "clock", "early_register.odb"))
        late = odb_fault("clock_late_root.tcl", arguments.odb, os.path.join(out, "clock", "late_root.odb"))
    if "vt" in wanted:
        slvt = odb_fault("vt_slvt_swap.tcl", arguments.odb, os.path.join(out, "vt", "slvt.odb"))
    if "utilization" in wanted:
        crowded = odb_fault("utilization_extra_cells.tcl", arguments.synth,
                            os.path.join(out, "utilization", "synth.odb"), {"CORE_ODB": arguments.floorplan})

    # The clock wiring faults are copies of the final database, with the
    # trunks named by the start.
    def wiring_fault(script, name):
        bad = os.path.join(out, "clock_wiring", name + ".odb")
        make(["openroad", "-python", "-no_init", os.path.join(here, script)], bad + ".log",
             {"GOOD_ODB": arguments.odb, "BAD_ODB": bad, "START_ODB": arguments.start})
        return bad

    if "clock_wiring" in wanted:
        moved = wiring_fault("clock_wiring_trunk_moved.py", "trunk_moved")
        unruled = wiring_fault("clock_wiring_rule_dropped.py", "rule_dropped")
        crowding = wiring_fault("clock_wiring_spacing.py", "default_spacing")

    # Without an extracted SPEF, the clock check writes its placement
    # estimate, and the clock nets are taken out of that.
    if "clock" in wanted:
        spef = arguments.spef
        if not spef:
            spef = os.path.join(out, "clock", "estimated.spef")
            make(["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(checks, "clock_corner.tcl")],
                 spef + ".log", {"CHECK_ODB": arguments.odb, "CHECK_SDC": arguments.sdc, "CHECK_SPEF": "",
                                 "CHECK_TRIAL": "1", "CHECK_CORNER": "slow", "CHECK_WRITE_SPEF": spef,
                                 "CHECK_REPORT": spef + ".tsv",
                                 "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")})
        no_clock = os.path.join(out, "clock", "no_clock.spef")
        make([sys.executable, os.path.join(here, "spef_drop_clock.py"), spef, no_clock], no_clock + ".log")

    # Spare faults are copies of the database with one spare changed. The
    # cases of a metal-only change also get a list of used spare pins.
    def spare_fault(fault):
        bad = os.path.join(out, "spares", fault + ".odb")
        odb_fault("spares_fault.tcl", arguments.odb, bad,
                  {"SPARE_FAULT": fault, "BAD_USED": os.path.join(out, "spares", fault + ".tsv")})
        return ["--odb", bad, "--plan", arguments.plan]

    def used(fault):
        return ["--used", os.path.join(out, "spares", fault + ".tsv"), "--start", arguments.odb]

    # CASES
    # Each: name, check, its arguments, and the reason it must give. A case
    # without a reason is a good input that must pass.
    cases = []
    if "scan" in wanted:
        scan_common = ["--macro-models", os.path.join(repository, "rtl", "models"),
                       "--testbench", os.path.join(checks, "scan_tb.sv")]
        for name, reason in (("skip_flop", "on no chain"),
                             ("first_stage_last", "ends on synchronizer first stage"),
                             ("reset_flop_on_chain", "passes through reset synchronizer"),
                             ("mixed_domain", "mixes clock domains"),
                             ("flop_enable_low", "bits wrong"),
                             ("gate_enable_low", "bits wrong")):
            cases.append((f"scan {name}", "check_scan.py",
                          ["--netlist", os.path.join(out, "scan", f"{name}.v")] + scan_common, reason))
        cases.append(("scan missing netlist", "check_scan.py",
                      ["--netlist", os.path.join(out, "scan", "absent.v")] + scan_common, "is missing"))
    if "clock" in wanted:
        clock_common = ["--sdc", arguments.sdc]
        cases += [
            ("clock early register", "check_clock.py", ["--odb", early, "--trial"] + clock_common, "slow skew"),
            ("clock late root", "check_clock.py", ["--odb", late, "--trial"] + clock_common, "slow insertion"),
            ("clock without SPEF", "check_clock.py", ["--odb", arguments.odb] + clock_common, "no SPEF given"),
            ("clock SPEF without clock nets", "check_clock.py", ["--odb", arguments.odb, "--spef", no_clock]
             + clock_common, "have no parasitics in the SPEF"),
        ]
    if "vt" in wanted:
        cases += [
            ("vt SLVT swap", "check_vt.py", ["--odb", slvt], "SLVT share"),
            ("vt missing database", "check_vt.py", ["--odb", os.path.join(out, "vt", "absent.odb")], "is missing"),
        ]
    if "utilization" in wanted:
        utilization_common = ["--floorplan", arguments.floorplan, "--plan", arguments.plan]
        cases += [
            ("utilization crowded netlist", "check_utilization.py",
             ["--synth", crowded, "--odb", arguments.odb] + utilization_common, "starting utilization"),
            ("utilization missing final", "check_utilization.py",
             ["--synth", arguments.synth, "--odb", os.path.join(out, "utilization", "absent.odb")]
             + utilization_common, "is missing"),
        ]
    if "clock_wiring" in wanted:
        cases += [
            ("clock wiring trunk moved", "check_clock_wiring.py", ["--start", arguments.start, "--odb", moved],
             "differ in segments"),
            ("clock wiring rule dropped", "check_clock_wiring.py", ["--start", arguments.start, "--odb", unruled],
             "differ in rule"),
            ("clock wiring default spacing", "check_clock_wiring.py", ["--start", arguments.start, "--odb", crowding],
             "closer to a rule trunk"),
            ("clock wiring missing start", "check_clock_wiring.py",
             ["--start", os.path.join(out, "clock_wiring", "absent.odb"), "--odb", arguments.odb], "is missing"),
        ]
    if "spares" in wanted:
        cases += [
            ("spares missing gate", "check_spares.py", spare_fault("missing"), "missing spare"),
            ("spares untied input", "check_spares.py", spare_fault("untied"), "is not on a spare tie"),
            ("spares output drives a net", "check_spares.py", spare_fault("drives"), "drives net"),
            ("spares gate without dont_touch", "check_spares.py", spare_fault("touchable"), "no dont_touch"),
            ("spares flop D untied", "check_spares.py", spare_fault("flop_untied"), "is not on a spare tie"),
            ("spares flop off its chain", "check_spares.py", spare_fault("flop_off_chain"), "on no complete scan chain"),
            ("spares flop off its clock", "check_spares.py", spare_fault("flop_off_clock"), "not by a leaf of the hn_clk"),
            ("spares used gate not listed", "check_spares.py", spare_fault("used_unlisted") + used("used_unlisted"),
             "not in the used list"),
            ("spares listed connection absent", "check_spares.py", spare_fault("listed_absent") + used("listed_absent"),
             "is not in the database"),
            ("spares used list unparsed", "check_spares.py", spare_fault("listed_unparsed") + used("listed_unparsed"),
             "is unparsed"),
            ("spares moved in a metal-only change", "check_spares.py", spare_fault("moved") + used("moved"),
             "moved from"),
            ("spares missing database", "check_spares.py",
             ["--odb", os.path.join(out, "spares", "absent.odb"), "--plan", arguments.plan], "is missing"),
            ("spares used as listed", "check_spares.py", spare_fault("used_listed") + used("used_listed"), None),
        ]

    misses = []
    for index, (name, script, options, reason) in enumerate(cases):
        folder = os.path.join(out, "runs", re.sub(r"\W+", "_", name))
        os.makedirs(folder, exist_ok=True)
        result = subprocess.run([sys.executable, os.path.join(checks, script), *options, "--out", folder],
                                capture_output=True, text=True, timeout=3600)
        with open(os.path.join(folder, "check.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        summary = next((line for line in lines if line.startswith("CHECK ")), "no summary line")
        if reason is None:
            if result.returncode == 0 and summary.startswith("CHECK PASS"):
                print(f"ok   {name}: passes")
            else:
                print(f"FAIL {name}: exit {result.returncode}, {summary}, expected a pass")
                misses.append(name)
            continue
        given = [line for line in lines if line.startswith("FAIL ") and reason in line]
        if result.returncode == 1 and summary.startswith("CHECK FAIL") and given:
            print(f"ok   {name}: {given[0][5:]}")
        else:
            print(f"FAIL {name}: exit {result.returncode}, {summary}, expected a failure naming '{reason}'")
            misses.append(name)

    state = "FAIL" if misses else "PASS"
    print(f"CHECK {state} faults: {len(cases) - len(misses)} of {len(cases)} inputs give their verdict"
          + (f", not: {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
