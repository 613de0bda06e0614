#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, figure, figures, main_guard, require_file, run, verdict

CORNERS = ("slow", "fast", "typical")
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0


def measure(arguments, corner):
    environment = dict(os.environ,
                       FLOW_HOME=arguments.flow_home,
                       CHECK_ODB=arguments.odb,
                       CHECK_SDC=arguments.sdc,
                       CHECK_SPEF=arguments.spef or "",
                       CHECK_TRIAL="1" if arguments.trial else "0",
                       CHECK_CORNER=corner,
                       CHECK_REPORT=os.path.join(arguments.out, f"{corner}.tsv"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_corner.tcl")
    log = run(["openroad", "-no_init", "-exit", "-threads", "1", script],
              os.path.join(arguments.out, f"{corner}.log"), arguments.timeout, environment)
    found = figures(log)
    if "done" not in found:
        raise CheckError(f"the {corner} session stopped early, see {corner}.log")
    macros = re.findall(r"^MACRO (\S+) (\S+)(?: (\S+))?$", log, re.M)
    return found, macros, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--trial", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    def body():
        require_file(arguments.odb, "database")
        require_file(arguments.sdc, "SDC")
        if arguments.spef:
            require_file(arguments.spef, "SPEF")
        elif not arguments.trial:
            raise CheckError("no SPEF given; only a trial may estimate parasitics from placement")
        os.makedirs(arguments.out, exist_ok=True)

        # Three sessions of one thread each, side by side.
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            jobs = {corner: pool.submit(measure, arguments, corner) for corner in CORNERS}
            results = {corner: job.result() for corner, job in jobs.items()}

        failures = []
        parts = []
        print("corner   registers  insertion max  min    mean   skew   macro pins  macro lead on mean")
        for corner in CORNERS:
            found, macros, log = results[corner]
            if arguments.spef and figure(found, "unannotated_loaded", int):
                failures.append(f"{corner}: {found['unannotated_loaded']} loaded drivers have no parasitics "
                                f"in the SPEF, first {found['unannotated_first']}")
            registers = figure(found, "registers", int)
            highest = figure(found, "insertion_max_ps")
            lowest = figure(found, "insertion_min_ps")
            mean = figure(found, "insertion_mean_ps")
            skew = figure(found, "skew_ps")
            if figure(found, "unclocked_registers", int):
                failures.append(f"{corner}: {found['unclocked_registers']} registers have no hn_clk arrival")
            unclocked = [name for name, latency, _ in macros if latency == "unclocked"]
            if unclocked:
                failures.append(f"{corner}: macro clock pins without hn_clk arrival: {' '.join(unclocked)}")
            leads = [float(lead) for _, latency, lead in macros if latency != "unclocked"]
            lead_text = f"{min(leads):.1f} to {max(leads):.1f}" if leads else "-"
            print(f"{corner:8} {registers:9}  {highest:13.1f}  {lowest:5.1f}  {mean:5.1f}  {skew:5.1f}  "
                  f"{len(macros):10}  {lead_text}")
            if corner == "slow":
                if highest > INSERTION_LIMIT_PS:
                    failures.append(f"slow insertion {highest:.1f} ps is over {INSERTION_LIMIT_PS:.0f} ps "
                                    f"({found['latest']})")
                if skew > SKEW_LIMIT_PS:
                    failures.append(f"slow skew {skew:.1f} ps is over {SKEW_LIMIT_PS:.0f} ps "
                                    f"({found['earliest']} to {found['latest']})")
            parts.append(f"{corner} insertion {highest:.1f} skew {skew:.1f} macro lead {lead_text}")

        print("\nmacro clock pin (latency, lead on the registers' mean, ps)")
        pins = [name for name, _, _ in results["slow"][1]]
        for name in pins:
            cells = []
            for corner in CORNERS:
                values = {pin: (latency, lead) for pin, latency, lead in results[corner][1]}
                latency, lead = values.get(name, ("missing", ""))
                cells.append(f"{corner} {latency:>6} {lead:>6}")
            print(f"{name:58} " + "   ".join(cells))

        source = results["slow"][0].get("parasitics")
        if source == "estimated":
            print("note: trial run, parasitics estimated from placement, not extracted")
        print("note: registers only; clock gates and macro clock pins are not counted in the skew")
        verdict("clock", failures, f"hn_clk ps, limits {INSERTION_LIMIT_PS:.0f}/{SKEW_LIMIT_PS:.0f} at slow; "
                + "; ".join(parts) + f"; parasitics {source}")

    main_guard("clock", body)


if __name__ == "__main__":
    main()
