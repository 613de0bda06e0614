import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--cell", default="gaillac_txc")
args = parser.parse_args()

failures = []


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# DATABASE AND ABSTRACT
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
odb.read_lef(db, args.lef)
master = db.findMaster(args.cell)
if master is None:
    print(f"FAIL the abstract has no macro {args.cell}")
    sys.exit(1)

# SIZE
die = block.getDieArea()
check(die.xMin() == 0 and die.yMin() == 0, f"die origin at 0 0 (database {die.xMin()} {die.yMin()})")
check(master.getWidth() == die.xMax() and master.getHeight() == die.yMax(),
      f"size {master.getWidth()} x {master.getHeight()} dbu, database die {die.xMax()} x {die.yMax()} dbu")

# PINS
terms = {term.getName(): term for term in block.getBTerms()}
mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
missing = sorted(set(terms) - set(mterms))
extra = sorted(set(mterms) - set(terms))
check(not missing, f"{len(missing)} database pins missing from the abstract {missing[:5]}")
check(not extra, f"{len(extra)} abstract pins not in the database {extra[:5]}")

wrong_type = []
wrong_shape = []
for name in sorted(set(terms) & set(mterms)):
    term = terms[name]
    mterm = mterms[name]
    if term.getIoType() != mterm.getIoType() or term.getSigType() != mterm.getSigType():
        wrong_type.append(name)
    placed = sorted((box.getTechLayer().getName(), rect(box)) for pin in term.getBPins() for box in pin.getBoxes())
    drawn = sorted((box.getTechLayer().getName(), rect(box)) for pin in mterm.getMPins() for box in pin.getGeometry())
    if placed != drawn:
        wrong_shape.append(name)
check(not wrong_type, f"{len(wrong_type)} pins differ in direction or use {wrong_type[:5]}")
check(not wrong_shape, f"{len(wrong_shape)} pins differ in layer or shape {wrong_shape[:5]}")
pin_layers = sorted({box.getTechLayer().getName() for term in terms.values() for pin in term.getBPins()
                     for box in pin.getBoxes()})
print(f"     pin layers {' '.join(pin_layers)}")

# LAYERS
# Every layer that carries a wire, a power strap or a cell's metal must be
# blocked over the core.
used = set()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                used.add(decoder.getLayer().getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                used.add(box.getTechLayer().getName())
for inst in block.getInsts():
    cell = inst.getMaster()
    for mterm in cell.getMTerms():
        for pin in mterm.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is not None:
                    used.add(box.getTechLayer().getName())
routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
used &= routing

core = block.getCoreArea()
blocked = {}
for box in master.getObstructions():
    layer = box.getTechLayer()
    if layer is None:
        continue
    if box.xMin() <= core.xMin() and box.yMin() <= core.yMin() and box.xMax() >= core.xMax() \
            and box.yMax() >= core.yMax():
        blocked[layer.getName()] = True
open_layers = sorted(used - set(blocked))
check(not open_layers, f"{len(open_layers)} used routing layers not blocked over the core {open_layers}")
print(f"     used routing layers {' '.join(sorted(used))}")

if failures:
    print(f"ABSTRACT FAIL {len(failures)} checks")
    sys.exit(1)
print(f"ABSTRACT PASS {len(terms)} pins")
