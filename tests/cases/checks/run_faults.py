#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
repository = os.path.abspath(os.path.join(here, "..", "..", ".."))
checks = os.path.join(repository, "scripts", "checks")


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
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    for folder in ("scan", "clock", "vt", "utilization"):
        os.makedirs(os.path.join(out, folder), exist_ok=True)
    for path in (arguments.netlist, arguments.odb, arguments.synth, arguments.floorplan, arguments.sdc):
        if not os.path.isfile(path):
            print(f"CHECK FAIL faults: good input {path} is missing")
            sys.exit(1)
    if not os.path.isfile(arguments.start):
        print(f"CHECK FAIL faults: good input {arguments.start} is missing")
        sys.exit(1)
    os.makedirs(os.path.join(out, "clock_wiring"), exist_ok=True)

    # BAD INPUTS
    def odb_fault(script, good, bad, extra=None):
        make(["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(here, script)],
             bad + ".log", dict({"GOOD_ODB": good, "BAD_ODB": bad}, **(extra or {})))
        return bad

    make([sys.executable, os.path.join(here, "scan_faults.py"), arguments.netlist, os.path.join(out, "scan")],
         os.path.join(out, "scan", "make.log"))
    early = odb_fault("clock_early_register.tcl", arguments.odb, os.path.join(out, "clock", "early_register.odb"))
    late = odb_fault("clock_late_root.tcl", arguments.odb, os.path.join(out, "clock", "late_root.odb"))
    slvt = odb_fault("vt_slvt_swap.tcl", arguments.odb, os.path.join(out, "vt", "slvt.odb"))
    crowded = odb_fault("utilization_extra_cells.tcl", arguments.synth,
                        os.path.join(out, "utilization", "synth.odb"), {"CORE_ODB": arguments.floorplan})

    # The clock wiring faults are copies of the final database, with the
    # trunks named by the start.
    def wiring_fault(script, name):
        bad = os.path.join(out, "clock_wiring", name + ".odb")
        make(["openroad", "-python", "-no_init", os.path.join(here, script)], bad + ".log",
             {"GOOD_ODB": arguments.odb, "BAD_ODB": bad, "START_ODB": arguments.start})
        return bad

    moved = wiring_fault("clock_wiring_trunk_moved.py", "trunk_moved")
    unruled = wiring_fault("clock_wiring_rule_dropped.py", "rule_dropped")
    crowding = wiring_fault("clock_wiring_spacing.py", "default_spacing")

    # Without an extracted SPEF, the clock check writes its placement
    # estimate, and the clock nets are taken out of that.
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

    # CASES
    # Each: name, check, its arguments, and the reason it must give.
    scan_common = ["--macro-models", os.path.join(repository, "rtl", "models"),
                   "--testbench", os.path.join(checks, "scan_tb.sv")]
    cases = []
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
    clock_common = ["--sdc", arguments.sdc]
    cases += [
        ("clock early register", "check_clock.py", ["--odb", early, "--trial"] + clock_common, "slow skew"),
        ("clock late root", "check_clock.py", ["--odb", late, "--trial"] + clock_common, "slow insertion"),
        ("clock without SPEF", "check_clock.py", ["--odb", arguments.odb] + clock_common, "no SPEF given"),
        ("clock SPEF without clock nets", "check_clock.py", ["--odb", arguments.odb, "--spef", no_clock]
         + clock_common, "have no parasitics in the SPEF"),
        ("vt SLVT swap", "check_vt.py", ["--odb", slvt], "SLVT share"),
        ("vt missing database", "check_vt.py", ["--odb", os.path.join(out, "vt", "absent.odb")], "is missing"),
        ("utilization crowded netlist", "check_utilization.py",
         ["--synth", crowded, "--floorplan", arguments.floorplan, "--odb", arguments.odb], "starting utilization"),
        ("utilization missing final", "check_utilization.py",
         ["--synth", arguments.synth, "--floorplan", arguments.floorplan,
          "--odb", os.path.join(out, "utilization", "absent.odb")],
         "is missing"),
        ("clock wiring trunk moved", "check_clock_wiring.py", ["--start", arguments.start, "--odb", moved],
         "differ in segments"),
        ("clock wiring rule dropped", "check_clock_wiring.py", ["--start", arguments.start, "--odb", unruled],
         "differ in rule"),
        ("clock wiring default spacing", "check_clock_wiring.py", ["--start", arguments.start, "--odb", crowding],
         "closer to a rule trunk"),
        ("clock wiring missing start", "check_clock_wiring.py",
         ["--start", os.path.join(out, "clock_wiring", "absent.odb"), "--odb", arguments.odb], "is missing"),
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
        given = [line for line in lines if line.startswith("FAIL ") and reason in line]
        if result.returncode == 1 and summary.startswith("CHECK FAIL") and given:
            print(f"ok   {name}: {given[0][5:]}")
        else:
            print(f"FAIL {name}: exit {result.returncode}, {summary}, expected a failure naming '{reason}'")
            misses.append(name)

    state = "FAIL" if misses else "PASS"
    print(f"CHECK {state} faults: {len(cases) - len(misses)} of {len(cases)} bad inputs fail their check"
          + (f", not: {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
