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


def as_reference(name):
    """A net as the netlist writes it: plain, or escaped with a space."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


reference = as_reference(arguments.net)

# DRIVER
# The patch moves the loads of the logical source, so the copy is made of the
# first cell above the named net that is no buffer.
# Yosys writes a cell's pins one a line and closes it on a line of its own,
# OpenROAD closes it after the last pin.
cells = list(re.finditer(r"\n {1,2}(\w+) (\S+) \((.*?)\);(?=\n)", text, re.S))
# A net in a pin: escaped up to its space, or plain.
NET = r"(\\\S+ |[^\s()]+)"


def driver_of(name):
    return next((c for c in cells if re.search(r"\.(Y|Q|QN)\(" + re.escape(name) + r"\)", c.group(3))), None)


def loads_of(name):
    return [c for c in cells if re.search(r"\.[A-Z]\w*\(" + re.escape(name) + r"\)", c.group(3))
            and not re.search(r"\.(Y|Q|QN)\(" + re.escape(name) + r"\)", c.group(3))]


# A net that the layout buffered has its loads behind the buffers: the
# victim is taken there, where a load still reads the replaced function.
load_net = reference
loads = loads_of(load_net)
while len(loads) == 1 and loads[0].group(1).startswith("BUF"):
    load_net = re.search(r"\.Y\(" + NET + r"\)", loads[0].group(3)).group(1)
    loads = loads_of(load_net)
if len(loads) < 2:
    sys.exit(f"insert-fault: {arguments.net} has {len(loads)} loads, and the case needs two")
driver = driver_of(reference)
while driver is not None and driver.group(1).startswith("BUF"):
    source = re.search(r"\.A\(" + NET + r"\)", driver.group(3)).group(1)
    reference = source
    driver = driver_of(source)
if driver is None:
    sys.exit(f"insert-fault: no driver of {arguments.net} in {arguments.base}")
named = load_net

# SECOND DRIVER
copy_net = "insert_fault_net"
output = re.search(r"\.(Y|Q|QN)\(" + NET + r"\)", driver.group(3)).group(2)
copy = driver.group(0).replace(driver.group(2), "insert_fault_copy", 1).replace("(" + output + ")", f"({copy_net} )")
victim = loads[-1]
moved = victim.group(0).replace("(" + named + ")", "(" + copy_net + " )")
bad = text[:victim.start()] + moved + text[victim.end():]
bad = bad.replace(driver.group(0), driver.group(0) + copy, 1)
declaration = re.search(r"\n( {1,2})wire ", bad)
if declaration is None:
    sys.exit(f"insert-fault: no wire declaration in {arguments.base}")
indent = declaration.group(1)
bad = bad[:declaration.start()] + f"\n{indent}wire {copy_net};" + bad[declaration.start():]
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
