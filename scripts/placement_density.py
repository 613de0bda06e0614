import argparse

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--columns", type=int, default=20)
parser.add_argument("--rows", type=int, default=10)
parser.add_argument("--fanout-limit", type=int, default=60)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
die = block.getDieArea()
width, height = die.xMax(), die.yMax()
columns, rows = args.columns, args.rows
xs = numpy.linspace(0, width, columns + 1)
ys = numpy.linspace(0, height, rows + 1)
tile_um2 = (width / columns) * (height / rows) / 1e6


def tile(x, y):
    return min(rows - 1, int(y * rows / height)), min(columns - 1, int(x * columns / width))


# CELL AREA
area = numpy.zeros((rows, columns))
for inst in block.getInsts():
    if inst.getMaster().getType() != "CORE":
        continue
    box = inst.getBBox()
    row, column = tile((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    area[row, column] += box.getDX() * box.getDY() / 1e6

# WIRE DEMAND
# RUDY: each net spreads its half perimeter evenly over its bounding box.
# Nets above the fanout limit (reset, scan enable) are left out.
demand = numpy.zeros((rows, columns))
length = numpy.zeros((rows, columns))
count = numpy.zeros((rows, columns))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if len(points) < 2 or len(points) > args.fanout_limit:
        continue
    px = [point[0] for point in points]
    py = [point[1] for point in points]
    x1, x2, y1, y2 = min(px), max(px), min(py), max(py)
    span_x, span_y = max(x2 - x1, 100), max(y2 - y1, 100)
    density = (span_x + span_y) / (span_x * span_y)
    for column in range(columns):
        overlap_x = min(x2 + 50, xs[column + 1]) - max(x1 - 50, xs[column])
        if overlap_x <= 0:
            continue
        for row in range(rows):
            overlap_y = min(y2 + 50, ys[row + 1]) - max(y1 - 50, ys[row])
            if overlap_y > 0:
                demand[row, column] += density * overlap_x * overlap_y
    row, column = tile(sum(px) / len(px), sum(py) / len(py))
    length[row, column] += (x2 - x1 + y2 - y1) / 1000
    count[row, column] += 1


def table(title, values, form):
    print(title)
    for row in reversed(range(rows)):
        print(" ".join(form.format(value) for value in values[row]))
    print()


table("cell area, % of the tile (north at the top)", 100 * area / tile_um2, "{:4.0f}")
table("wire demand, um of wire per um2", demand / (tile_um2 * 1e6) * 1000, "{:5.1f}")
table("mean half perimeter of the nets centred in the tile, um", length / numpy.maximum(count, 1), "{:5.1f}")
