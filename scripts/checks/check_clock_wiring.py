#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, figure, figures, main_guard, require_file, run, verdict

LISTED = 5


def names(log, label):
    match = re.search(rf"^NAMES {label}(?: (.*))?$", log, re.M)
    if match is None:
        raise CheckError(f"the session's log has no list '{label}'")
    return (match.group(1) or "").split()


def first(items, count):
    return " ".join(items[:LISTED]) + (" ..." if count > LISTED else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    def body():
        require_file(arguments.start, "starting database")
        require_file(arguments.odb, "final database")
        os.makedirs(arguments.out, exist_ok=True)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_wiring.py")
        report = os.path.join(arguments.out, "clock_wiring.tsv")
        log = run(["openroad", "-python", "-no_init", script], os.path.join(arguments.out, "clock_wiring.log"),
                  arguments.timeout, dict(os.environ, CHECK_START=arguments.start, CHECK_ODB=arguments.odb,
                                          CHECK_REPORT=report))
        found = figures(log)
        if "done" not in found:
            raise CheckError("the session stopped early, see clock_wiring.log")

        # CLOCK NETS
        failures = []
        clocks = figure(found, "clock_nets", int)
        if not clocks:
            raise CheckError("no clock net found from hn_clk and cfg_clk")
        trunks = figure(found, "trunks", int)
        if not trunks:
            failures.append("the starting database has no net with a non-default rule, so no trunk to hold")
        for label, text in (("undecodable", "clock nets could not be decoded"),
                            ("missing", "clock nets of the start are missing from the final database"),
                            ("added", "clock nets of the final database have no match in the start"),
                            ("nonleaf", "clock nets changed their pins but are not leaves")):
            count = figure(found, label, int)
            if count:
                failures.append(f"{count} {text}: {first(names(log, label), count)}")

        # WIRING
        for kind in ("segments", "vias", "rule"):
            count = figure(found, f"differ_{kind}", int)
            if count:
                failures.append(f"{count} clock nets differ in {kind} from the start: "
                                f"{first(names(log, 'differ_' + kind), count)}")

        # CLEARANCE
        # Violations that the start already has are counted but not failed,
        # because only the router that made the start can mend them.
        signal = figure(found, "clearance_signal", int)
        new = figure(found, "clearance_signal_new", int)
        listed = re.findall(r"^CLEARANCE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M)
        fresh = [f"{trunk} to {other} on {layer}, {gap} nm" for trunk, other, layer, gap, parallel, state in listed
                 if state == "new"]
        if new:
            failures.append(f"{new} shapes of other nets are closer to a rule trunk than its spacing: "
                            + "; ".join(fresh[:LISTED]) + (" ..." if new > LISTED else ""))

        excepted = names(log, "excepted")
        renamed = names(log, "renamed")
        print(f"clock nets: {clocks} from hn_clk and cfg_clk ({found['clock_type_mismatch']} differ from "
              f"the nets of signal type CLOCK), {trunks} rule trunks ({found.get('rules', '')})")
        print(f"excepted leaves: {len(excepted)} {' '.join(excepted)}")
        print(f"renamed: {len(renamed)} {' '.join(renamed)}")
        print(f"wiring: {found['differ']} nets differ (segments {found['differ_segments']}, "
              f"vias {found['differ_vias']}, rule {found['differ_rule']})")
        print(f"clearance: signal {signal} on {found['clearance_signal_nets']} nets, {new} not in the start "
              f"(the start has {found['clearance_signal_start']}); power {found['clearance_power']} "
              f"(the start has {found['clearance_power_start']}); {found['seconds']} s; all in {report}")
        for trunk, other, layer, gap, parallel, state in listed:
            print(f"  {trunk} {other} {layer} gap {gap} nm, parallel {parallel} nm {state}")
        verdict("clock_wiring", failures,
                f"{clocks} clock nets, {found['differ']} differ in wiring from the start, "
                f"{len(excepted)} leaves excepted; {new} new clearance violations to {trunks} trunks "
                f"({signal} in all, power {found['clearance_power']})")

    main_guard("clock_wiring", body)


if __name__ == "__main__":
    main()
