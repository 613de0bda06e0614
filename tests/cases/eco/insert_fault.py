#!/usr/bin/env python3
"""Bad input for the inserted nets of eco/cone_copy.py: a copy of the base
netlist in which one load of the base net that an insertion replaces reads a
second copy of its driver instead. Moving the base net's loads then leaves
that load on the old function, and cone_copy.py must refuse the patch."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="netlist of the base")
parser.add_argument("--net", required=True, help="base net that an insertion replaces, as the netlist names it")
parser.add_argument("--out", required=True, help="folder for the bad netlist and the log")
parser.add_argument("cone_copy", nargs=argparse.REMAINDER, help="-- and the arguments of cone_copy.py but --base and --out")
arguments = parser.parse_args()

text = Path(arguments.base).read_text()
reference = "\\" + arguments.net + " "

# DRIVER
# The patch moves the loads of the logical source, so the copy is made of the
# first cell above the named net that is no buffer.
cells = list(re.finditer(r"\n  (\w+) (\S+) \((.*?)\n  \);", text, re.S))


def driver_of(name):
    return next((c for c in cells if re.search(r"\.(Y|Q|QN)\(" + re.escape(name) + r"\)", c.group(3))), None)


loads = [c for c in cells if re.search(r"\.[A-Z]\w*\(" + re.escape(reference) + r"\)", c.group(3))
         and not re.search(r"\.(Y|Q|QN)\(" + re.escape(reference) + r"\)", c.group(3))]
if len(loads) < 2:
    sys.exit(f"insert-fault: {arguments.net} has {len(loads)} loads, and the case needs two")
driver = driver_of(reference)
while driver is not None and driver.group(1).startswith("BUF"):
    source = re.search(r"\.A\((\S+ ?)\)", driver.group(3)).group(1)
    reference = source if source.endswith(" ") else source + " "
    driver = driver_of(source)
if driver is None:
    sys.exit(f"insert-fault: no driver of {arguments.net} in {arguments.base}")
named = "\\" + arguments.net + " "

# SECOND DRIVER
copy_net = "insert_fault_net"
output = re.search(r"\.(Y|Q|QN)\((\S+ ?)\)", driver.group(3)).group(2)
copy = driver.group(0).replace(driver.group(2), "insert_fault_copy", 1).replace("(" + output + ")", f"({copy_net} )")
victim = loads[-1]
moved = victim.group(0).replace(named, copy_net + " ")
bad = text[:victim.start()] + moved + text[victim.end():]
bad = bad.replace(driver.group(0), driver.group(0) + copy, 1)
bad = bad.replace("  wire ", f"  wire {copy_net};\n  wire ", 1)
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
(out / "base.v").write_text(bad)

# THE PATCH MUST BE REFUSED
command = [sys.executable, str(Path(__file__).resolve().parents[3] / "eco" / "cone_copy.py"),
           "--base", str(out / "base.v"), "--out", str(out / "cone.tcl")]
command += [a for a in arguments.cone_copy if a != "--"]
result = subprocess.run(command, capture_output=True, text=True)
(out / "cone_copy.log").write_text(result.stdout + result.stderr)
if result.returncode == 0:
    sys.exit(f"insert-fault: cone_copy.py passed a base whose {victim.group(2)} reads a copy of {arguments.net}")
if "keep the replaced function" not in result.stdout + result.stderr:
    sys.exit(f"insert-fault: cone_copy.py stopped for another reason: {(result.stdout + result.stderr).strip()[-300:]}")
print(f"insert-fault: the load {victim.group(2)} on a second copy of {arguments.net} was refused, as it must be")
