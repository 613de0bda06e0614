#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, figure, figures, main_guard, require_file, run, verdict
from spare_plan import named_spares, read_plan

START_TARGET_PCT = 48.0
START_TOLERANCE_PCT = 1.0


def measure(arguments, odb, label, spares, core_odb=""):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "utilization.tcl")
    log = run(["openroad", "-no_init", "-exit", "-threads", "1", script],
              os.path.join(arguments.out, f"{label}.log"), arguments.timeout,
              dict(os.environ, CHECK_ODB=odb, CHECK_CORE_ODB=core_odb, CHECK_SPARE_NAMES="\n".join(spares)))
    found = figures(log)
    if "done" not in found:
        raise CheckError(f"the {label} session stopped early, see {label}.log")
    print(f"{label}: core {found['core_um2']} um2, cells {found['cells_um2']} um2 ({found['cells_count']}), "
          f"taps {found['taps_um2']} um2 ({found['taps_count']}), macros {found['macros_um2']} um2 "
          f"({found['macros_count']}), fill and decap {found['fill_um2']} um2 not counted; "
          f"spares and their ties {found['spares_um2']} um2 ({found['spares_count']}) among the cells")
    return (figure(found, "utilization_pct"), figure(found, "core_um2"), figure(found, "spares_um2"),
            figure(found, "spares_count", int))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    def body():
        require_file(arguments.synth, "synthesized database")
        require_file(arguments.floorplan, "floorplan database")
        require_file(arguments.odb, "final database")
        spares = named_spares(read_plan(arguments.plan))
        os.makedirs(arguments.out, exist_ok=True)
        # Starting utilization is that of the synthesized netlist, macros
        # included, over the floorplan's core (specification, Size). Scan
        # flops and taps come later, and so do the spare cells, whose share
        # is taken from the final database.
        start, core, _, _ = measure(arguments, arguments.synth, "start", spares, arguments.floorplan)
        final, _, spare_area, spare_count = measure(arguments, arguments.odb, "final", spares)
        with_spares = start + 100.0 * spare_area / core
        print(f"spares: {spare_count} cells with their ties, {spare_area:.1f} um2, "
              f"{100.0 * spare_area / core:.2f}% of the core")
        failures = []
        if abs(start - START_TARGET_PCT) > START_TOLERANCE_PCT:
            failures.append(f"starting utilization {start:.2f}% is outside "
                            f"{START_TARGET_PCT:.0f} +/- {START_TOLERANCE_PCT:.0f}%")
        verdict("utilization", failures, f"start {start:.2f}% (target {START_TARGET_PCT:.0f} +/- "
                f"{START_TOLERANCE_PCT:.0f}, synthesized netlist), {with_spares:.2f}% with the {spare_count} "
                f"spares and ties ({spare_area:.1f} um2), final {final:.2f}% of "
                f"{os.path.basename(arguments.odb)}; standard cells, taps and macros over the core")

    main_guard("utilization", body)


if __name__ == "__main__":
    main()
