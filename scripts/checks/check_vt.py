#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, figure, figures, main_guard, require_file, run, verdict

SLVT_LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    def body():
        require_file(arguments.odb, "database")
        os.makedirs(arguments.out, exist_ok=True)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vt_share.tcl")
        log = run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                  os.path.join(arguments.out, "vt.log"), arguments.timeout,
                  dict(os.environ, CHECK_ODB=arguments.odb))
        found = figures(log)
        if "done" not in found:
            raise CheckError("the session stopped early, see vt.log")
        logic = figure(found, "logic_cells", int)
        slvt = figure(found, "slvt_cells", int)
        if not logic:
            raise CheckError("the database holds no logic cells")
        share = 100.0 * slvt / logic
        excluded = ", ".join(f"{figure(found, 'excluded_' + kind, int)} {kind.replace('_', '-')}"
                             for kind in ("fill", "decap", "tap", "physical_only", "macro"))
        print(f"cells by flavour: L {found['cells_L']}, SL {found['cells_SL']}, "
              f"R {found['cells_R']}, SRAM {found['cells_SRAM']}")
        print(f"not counted: {excluded}")
        failures = []
        if share > SLVT_LIMIT_PCT:
            failures.append(f"SLVT share {share:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
        verdict("vt", failures, f"SLVT {slvt} of {logic} logic cells, {share:.1f}% "
                f"(limit {SLVT_LIMIT_PCT:.0f}%); not counted: {excluded}")

    main_guard("vt", body)


if __name__ == "__main__":
    main()
