import argparse
import csv
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--voltages", required=True, help="sign-off's NET.voltage.csv")
parser.add_argument("--net", required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--bin-um", type=float, default=1.0)
args = parser.parse_args()

# VIRIDIS COLOUR SCALE
STOPS = numpy.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)], dtype=float)


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(numpy.uint8)


# LAYOUT
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / dbu
die_height = die.dy() / dbu
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# DROP PER BIN
# The worst terminal in each bin is shown. The ground rail shows its rise
# above 0 V.
columns = int(numpy.ceil(die_width / args.bin_um))
rows = int(numpy.ceil(die_height / args.bin_um))
drop = numpy.full((rows, columns), numpy.nan)
count = 0
with open(args.voltages) as file:
    for record in csv.DictReader(file):
        x = float(record["X location"])
        y = float(record["Y location"])
        voltage = float(record["Voltage"])
        value = args.supply - voltage if args.net != "VSS" else voltage
        column = min(int(x / args.bin_um), columns - 1)
        row = min(int(y / args.bin_um), rows - 1)
        if numpy.isnan(drop[row, column]) or value > drop[row, column]:
            drop[row, column] = value
        count += 1
if count == 0:
    print(f"no terminals in {args.voltages}")
    sys.exit(1)
worst = float(numpy.nanmax(drop))
top = max(worst, 1e-6)
print(f"{args.net}: {count} terminals, largest drop {worst * 1000:.1f} mV ({100 * worst / args.supply:.2f}% of "
      f"{args.supply} V), from {args.voltages}")

# RASTER
scale = args.width / die_width
height = int(round(die_height * scale))
pixel_x = (numpy.arange(args.width) + 0.5) / scale
pixel_y = die_height - (numpy.arange(height) + 0.5) / scale
grid = drop[numpy.minimum((pixel_y / args.bin_um).astype(int), rows - 1)[:, None],
            numpy.minimum((pixel_x / args.bin_um).astype(int), columns - 1)[None, :]]
image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)
covered = ~numpy.isnan(grid)
image[covered] = colour(grid[covered] / top)


def outline(box, thickness):
    x0 = int(box.xMin() / dbu * scale)
    x1 = min(int(box.xMax() / dbu * scale), args.width - 1)
    y0 = height - 1 - min(int(box.yMax() / dbu * scale), height - 1)
    y1 = height - 1 - int(box.yMin() / dbu * scale)
    image[y0:y0 + thickness, x0:x1 + 1] = 0
    image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = 0
    image[y0:y1 + 1, x0:x0 + thickness] = 0
    image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = 0


for box in macros:
    outline(box, 2)
image[0:2, :] = image[-2:, :] = image[:, 0:2] = image[:, -2:] = 0

# SCALE AND TITLE
bar_width = 30
bar = colour(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(bar_width, axis=1)
with tempfile.TemporaryDirectory() as folder:
    raw = Path(folder) / "map.ppm"
    scale_raw = Path(folder) / "scale.ppm"
    for path, data in ((raw, image), (scale_raw, bar)):
        with open(path, "wb") as file:
            file.write(f"P6 {data.shape[1]} {data.shape[0]} 255\n".encode())
            file.write(numpy.ascontiguousarray(data).tobytes())
    margin = 60
    side = "rise above 0 V" if args.net == "VSS" else f"below the {args.supply:.2f} V supply"
    total_width = args.width + 220
    total_height = height + 2 * margin
    bar_x = args.width + 50
    command = ["convert", "-size", f"{total_width}x{total_height}", "xc:white",
               str(raw), "-geometry", f"+10+{margin}", "-composite",
               str(scale_raw), "-geometry", f"+{bar_x}+{margin}", "-composite",
               "-font", "DejaVu-Sans", "-pointsize", "20", "-fill", "black",
               "-annotate", "+10+38",
               f"{args.net} static IR drop from sign-off, {side}, register files outlined"]
    for tick in range(6):
        fraction = tick / 5
        y = margin + int((1 - fraction) * (height - 1))
        value = fraction * top
        command += ["-stroke", "black", "-draw", f"line {bar_x + bar_width},{y} {bar_x + bar_width + 6},{y}",
                    "-stroke", "none", "-pointsize", "16", "-annotate", f"+{bar_x + bar_width + 10}+{y + 6}",
                    f"{value * 1000:.1f} mV  {100 * value / args.supply:.2f}%"]
    command.append(args.png)
    status = subprocess.run(command).returncode
if status != 0:
    print("convert failed")
    sys.exit(1)
print(f"wrote {args.png}")
