import argparse
import collections
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
args = parser.parse_args()


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


start = read(args.start)
final = read(args.final)
before = {inst.getName() for inst in start.getInsts()}
physical = re.compile(r"^(FILLER|TAP|DECAP)", re.I)


# The unit a cell serves: the hierarchy of the first register or macro
# that its output reaches, through buffers.
def served(inst, depth=0):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if load.getInst() == inst or not load.isInputSignal():
                continue
            other = load.getInst()
            master = other.getMaster()
            if master.isSequential() or master.isBlock():
                name = other.getName().replace("\\", "")
                return ".".join(name.split(".")[:2]) if "." in name else "top-level registers"
            if depth < 8:
                return served(other, depth + 1)
        for bterm in iterm.getNet().getBTerms():
            return "output port"
    return "-"


masters = collections.Counter()
units = collections.Counter()
rows = []
for inst in final.getInsts():
    if inst.getName() in before or physical.match(inst.getMaster().getName()):
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000
    unit = served(inst)
    masters[inst.getMaster().getName()] += 1
    units[unit] += 1
    rows.append((unit, inst.getName(), inst.getMaster().getName(), x, y))

print(f"added cells: {len(rows)}")
print("by master:", ", ".join(f"{name} {count}" for name, count in masters.most_common()))
print("by the unit they serve:")
for unit, count in units.most_common():
    places = [(x, y) for u, _, _, x, y in rows if u == unit]
    xs = [p[0] for p in places]
    ys = [p[1] for p in places]
    print(f"  {unit}: {count}, x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")
for row in sorted(rows):
    print("CELL", *row[:3], f"{row[3]:.2f}", f"{row[4]:.2f}")
