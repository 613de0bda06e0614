import argparse
import collections
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--top", default="gaillac_txc")
args = parser.parse_args()

# UNITS
# The first matching prefix of the instance name gives the unit.
UNITS = [
    ("taps", ["u_datapath.u_tap_"], (230, 159, 0)),
    ("phase table", ["u_datapath.u_phase_table"], (86, 180, 233)),
    ("address match", ["u_datapath.u_addr_match"], (0, 158, 115)),
    ("rule engine", ["u_datapath.u_rule_engine"], (213, 94, 0)),
    ("log", ["u_log"], (204, 121, 167)),
    ("AHB", ["u_ahb_regs"], (0, 114, 178)),
    ("CDC", ["u_cdc"], (240, 228, 66)),
    ("counters", ["u_counters"], (140, 86, 75)),
    ("table wrappers", ["u_datapath.u_req_table", "u_datapath.u_snoop_table"], (120, 90, 200)),
    ("pipeline", ["u_datapath."], (150, 150, 150)),
]
UNASSIGNED = (215, 215, 215)
EMPTY = (255, 255, 255)
MACRO = (70, 80, 95)
# Nets with more loads than this (reset, scan enable) say nothing about a
# cell's unit and are not followed.
FANOUT_LIMIT = 40

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()


# PORT MAPS
# Synthesis names a register that drives a module's output after the net in
# the parent, so such names are followed down the port maps of the RTL to the
# module that holds the register.
outputs = {}
children = {}
for source in Path(args.rtl).glob("*.sv"):
    module = None
    instance = None
    for line in source.read_text().splitlines():
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            children[module] = {}
            continue
        found = re.match(r"\s*output\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)*(\w+)", line)
        if module and found:
            outputs[module].add(found.group(1))
        found = re.match(r"\s*(\w+)\s*(?:#\s*\(.*\))?\s+(u_\w+)\s*\(", line)
        if module and found:
            instance = (found.group(2), found.group(1), {})
            children[module][instance[0]] = instance
            continue
        found = re.match(r"\s*\.(\w+)\s*\(\s*(\w+)", line)
        if instance and found:
            instance[2][found.group(1)] = found.group(2)
        if instance and re.match(r"\s*\);", line):
            instance = None


def module_path(name):
    module = args.top
    path = ""
    remainder = name
    while True:
        head = re.match(r"[A-Za-z_]\w*", remainder)
        if head is None:
            return path + remainder
        step = None
        if remainder[head.end():head.end() + 1] == ".":
            step = children.get(module, {}).get(head.group(0))
            if step:
                path += step[0] + "."
                remainder = remainder[head.end() + 1:]
                module = step[1]
                continue
        for child, child_module, ports in children.get(module, {}).values():
            for port, signal in ports.items():
                if signal == head.group(0) and port in outputs.get(child_module, ()):
                    step = (child, child_module, port)
        if step is None:
            return path + remainder
        path += step[0] + "."
        remainder = step[2] + remainder[head.end():]
        module = step[1]


def unit_of_name(name):
    name = module_path(name)
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not inst.getMaster().getType().startswith(("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"))
         and inst.isPlaced()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
unit = {inst.getName(): unit_of_name(inst.getName()) for inst in cells}


def signal_nets(inst, want_output):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        if want_output and not iterm.isOutputSignal():
            continue
        if not want_output and not iterm.isInputSignal():
            continue
        if len(net.getITerms()) > FANOUT_LIMIT + 1:
            continue
        yield net


# CONNECTIVITY
# A flat netlist keeps the module only in register and macro names. Other
# cells take the unit of the nearest named cell that they feed, and failing
# that of the nearest one that feeds them.
def spread(backward):
    queue = collections.deque(inst for inst in cells if unit[inst.getName()] is not None)
    while queue:
        inst = queue.popleft()
        for net in signal_nets(inst, want_output=not backward):
            for iterm in net.getITerms():
                other = iterm.getInst()
                if backward != iterm.isOutputSignal():
                    continue
                name = other.getName()
                if name in unit and unit[name] is None:
                    unit[name] = unit[inst.getName()]
                    queue.append(other)


spread(backward=True)
spread(backward=False)

# RASTER
die = block.getDieArea()
scale = args.width / die.dx()
height = int(round(die.dy() * scale))
image = numpy.empty((height, args.width, 3), dtype=numpy.uint8)
image[:] = EMPTY


def fill(box, colour):
    x0 = int(box.xMin() * scale)
    x1 = max(int(box.xMax() * scale), x0 + 1)
    y0 = height - max(int(box.yMax() * scale), 1)
    y1 = height - int(box.yMin() * scale)
    image[max(y0, 0):max(y1, y0 + 1), x0:x1] = colour


counts = collections.Counter()
for inst in cells:
    index = unit[inst.getName()]
    counts[index] += 1
    fill(inst.getBBox(), UNASSIGNED if index is None else UNITS[index][2])
for inst in macros:
    box = inst.getBBox()
    fill(box, EMPTY)
    x0 = int(box.xMin() * scale) + 1
    x1 = int(box.xMax() * scale) - 1
    y0 = height - int(box.yMax() * scale) + 1
    y1 = height - int(box.yMin() * scale) - 1
    image[y0:y1, x0:x1] = MACRO
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

for index, (name, _, _) in enumerate(UNITS):
    print(f"{name:16} {counts[index]:6d} cells")
print(f"{'other logic':16} {counts[None]:6d} cells")

# LEGEND
with tempfile.TemporaryDirectory() as folder:
    raw = Path(folder) / "units.ppm"
    with open(raw, "wb") as file:
        file.write(f"P6 {args.width} {height} 255\n".encode())
        file.write(image.tobytes())
    entries = [(name, colour) for name, _, colour in UNITS] + [("other logic", UNASSIGNED), ("register files", MACRO)]
    band = 70
    command = ["convert", str(raw), "-background", "white", "-gravity", "north", "-extent",
               f"{args.width}x{height + band}", "-gravity", "northwest", "-font", "DejaVu-Sans", "-pointsize", "18"]
    step = args.width // 6
    for position, (name, colour) in enumerate(entries):
        x = 10 + (position % 6) * step
        y = height + 10 + (position // 6) * 30
        command += ["-fill", "#%02x%02x%02x" % colour, "-stroke", "black", "-draw",
                    f"rectangle {x},{y} {x + 22},{y + 20}", "-stroke", "none", "-fill", "black",
                    "-annotate", f"+{x + 30}+{y}", name]
    command.append(args.png)
    status = subprocess.run(command).returncode
if status != 0:
    print("convert failed")
    sys.exit(1)
print(f"wrote {args.png}")
