import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from clock_wiring_encode import decode, read

_, start = read(os.environ["START_ODB"])
trunks = sorted(net.getName() for net in start.getNets() if net.getNonDefaultRule() is not None)
db, block = read(os.environ["GOOD_ODB"])
m3 = db.getTech().findLayer("M3")

# LONGEST TRUNK RUN ON M3
chosen = None
for name in trunks:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    for path in decode(net.getWire()):
        points = [value for kind, _, value in path["steps"] if kind == "point"]
        if path["layer"].getName() != "M3" or len(points) != 2 or points[0][0] != points[1][0]:
            continue
        length = abs(points[1][1] - points[0][1])
        if chosen is None or length > chosen[0]:
            chosen = (length, name, points[0][0], sorted((points[0][1], points[1][1])))
if chosen is None:
    sys.exit("no trunk has a vertical M3 run")
length, trunk, x, (bottom, top) = chosen

# NEIGHBOUR AT DEFAULT SPACING
# One track over, the edges of two wires of the layer's own width are the
# layer's own spacing apart, half the rule's.
victim = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if (net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getWire() is not None
            and net.getNonDefaultRule() is None and net.getName() not in trunks):
        victim = net
        break
if victim is None:
    sys.exit("no signal net with a wire")
column = x + m3.getPitch()
encoder = odb.dbWireEncoder()
encoder.append(victim.getWire())
encoder.newPath(m3, "ROUTED")
encoder.addPoint(column, bottom)
encoder.addPoint(column, top)
encoder.end()
gap = m3.getPitch() - m3.getWidth()
print(f"{victim.getName()}: M3 wire at x {column} from y {bottom} to {top}, {gap} dbu from trunk {trunk}")
odb.write_db(db, os.environ["BAD_ODB"])
