import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from clock_wiring_encode import decode, encode, read

LAYERS = ("M2", "M3", "M4", "M5")

_, start = read(os.environ["START_ODB"])
trunks = sorted(net.getName() for net in start.getNets() if net.getNonDefaultRule() is not None)
db, block = read(os.environ["GOOD_ODB"])

# LONGEST PLAIN TRUNK SEGMENT
# Only a path of two points without vias or patches is moved, so that the
# rest of the wire stays exactly where it was.
chosen = None
for name in trunks:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    paths = decode(net.getWire())
    for number, path in enumerate(paths):
        steps = path["steps"]
        if (path["kind"] != odb.dbWireDecoder.PATH or path["layer"].getName() not in LAYERS
                or len(steps) != 2 or any(kind != "point" for kind, _, _ in steps)):
            continue
        (x1, y1), (x2, y2) = steps[0][2], steps[1][2]
        length = abs(x2 - x1) + abs(y2 - y1)
        if (x1 == x2 or y1 == y2) and (chosen is None or length > chosen[0]):
            chosen = (length, net, paths, number)
if chosen is None:
    sys.exit("no trunk has a plain segment on M2 to M5")

# SHIFT BY ONE PITCH
length, net, paths, number = chosen
path = paths[number]
pitch = path["layer"].getPitch()
(x1, y1), (x2, y2) = path["steps"][0][2], path["steps"][1][2]
if y1 == y2:
    moved = [(x1, y1 + pitch), (x2, y2 + pitch)]
else:
    moved = [(x1 + pitch, y1), (x2 + pitch, y2)]
path["steps"] = [("point", junction, list(point)) for (_, junction, _), point in zip(path["steps"], moved)]
encode(net.getWire(), paths)
print(f"{net.getName()}: {path['layer'].getName()} segment ({x1} {y1}) to ({x2} {y2}), {length} dbu long, "
      f"moved by {pitch} dbu")
odb.write_db(db, os.environ["BAD_ODB"])
