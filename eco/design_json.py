#!/usr/bin/env python3
"""Writes the ECO revision's design description: design.json with its sources moved to the patched copy."""
import json
import sys
from pathlib import Path

target = sys.argv[1]
copy = sys.argv[2]


def moved(path):
    if path.split("/")[0] in ("rtl", "model", "tb", "tests"):
        return f"{copy}/{path}"
    return path


with open("design.json") as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["files"] += sorted(str(path) for path in Path(copy, "rtl").glob("*.sv") if str(path) not in design["files"])
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
