import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy
import odb

parser = argparse.ArgumentParser()
pictures = parser.add_subparsers(dest="picture", required=True)
routed = pictures.add_parser("routed", help="signal wiring by layer pair, clock tree on top")
routed.add_argument("--odb", required=True)
routed.add_argument("--png", required=True)
routed.add_argument("--width", type=int, default=1000)
routed.add_argument("--full", type=float, default=0.5, help="track use drawn in full colour")
eco = pictures.add_parser("eco", help="cells and wiring that revision 2 changed")
eco.add_argument("--base", required=True)
eco.add_argument("--revision", required=True)
eco.add_argument("--png", required=True)
eco.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

BLACK = (0, 0, 0)
HORIZONTAL = (0, 114, 178)
VERTICAL = (230, 159, 0)
TRUNK = (200, 0, 0)
LEAF = (240, 140, 140)
BOTH = numpy.array((90, 90, 90))
CELL = (222, 222, 222)
ADDED = (213, 94, 0)
REMOVED = (0, 114, 178)
SWAPPED = (204, 121, 167)
CHANGED_NET = (40, 40, 40)
LAYER_PAIRS = [("M2", "M3"), ("M4", "M5"), ("M6", "M7")]
FONT = ["-font", "DejaVu-Sans", "-fill", "black"]


# DATABASE
def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def physical_only(inst):
    return inst.getMaster().getType().startswith(("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"))


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = "via " + via.getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


# RASTER
class Raster:
    def __init__(self, block, width):
        self.die = block.getDieArea()
        self.scale = width / self.die.dx()
        self.width = width
        self.height = int(round(self.die.dy() * self.scale))
        self.image = numpy.full((self.height, width, 3), 255, dtype=numpy.uint8)

    def pixels(self, boxes):
        boxes = numpy.asarray(boxes, dtype=float).reshape(-1, 4)
        x0 = (boxes[:, 0] - self.die.xMin()) * self.scale
        x1 = (boxes[:, 2] - self.die.xMin()) * self.scale
        y0 = (self.die.yMax() - boxes[:, 3]) * self.scale
        y1 = (self.die.yMax() - boxes[:, 1]) * self.scale
        return x0, y0, x1, y1

    # Boxes are drawn at least least pixels wide and high, so that a single
    # cell still shows at this scale.
    def fill(self, boxes, colour, least=1):
        for x0, y0, x1, y1 in zip(*self.pixels(boxes)):
            left = int(round((x0 + x1 - max(x1 - x0, least)) / 2))
            top = int(round((y0 + y1 - max(y1 - y0, least)) / 2))
            right = max(int(round((x0 + x1 + max(x1 - x0, least)) / 2)), left + 1)
            bottom = max(int(round((y0 + y1 + max(y1 - y0, least)) / 2)), top + 1)
            self.image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour

    def outline(self, boxes, colour=BLACK, thickness=2):
        for x0, y0, x1, y1 in zip(*self.pixels(boxes)):
            left, top = int(x0), int(y0)
            right = min(int(x1), self.width - 1)
            bottom = min(int(y1), self.height - 1)
            self.image[top:top + thickness, left:right + 1] = colour
            self.image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
            self.image[top:bottom + 1, left:left + thickness] = colour
            self.image[top:bottom + 1, right - thickness + 1:right + 1] = colour

    def frame(self):
        self.image[0, :] = self.image[-1, :] = self.image[:, 0] = self.image[:, -1] = BLACK

    # Wire length in pixels that the segments lay in each pixel, split
    # exactly at pixel edges.
    def length(self, boxes):
        total = numpy.zeros((self.height, self.width))
        x0, y0, x1, y1 = self.pixels(boxes)
        across = (x1 - x0) >= (y1 - y0)
        add_lengths(total, x0[across], x1[across], (y0[across] + y1[across]) / 2)
        add_lengths(total.T, y0[~across], y1[~across], (x0[~across] + x1[~across]) / 2)
        return total


def add_lengths(grid, start, end, middle):
    rows, columns = grid.shape
    line = numpy.clip(middle.astype(int), 0, rows - 1)
    start = numpy.clip(start, 0, columns)
    end = numpy.clip(end, 0, columns)
    first = numpy.minimum(start.astype(int), columns - 1)
    last = end.astype(int)
    inside = first == last
    numpy.add.at(grid, (line[inside], first[inside]), (end - start)[inside])
    line, start, end, first, last = (value[~inside] for value in (line, start, end, first, last))
    numpy.add.at(grid, (line, first), first + 1 - start)
    tail = last < columns
    numpy.add.at(grid, (line[tail], last[tail]), (end - last)[tail])
    steps = numpy.zeros((rows, columns + 1))
    numpy.add.at(steps, (line, first + 1), 1)
    numpy.add.at(steps, (line, last), -1)
    grid += numpy.cumsum(steps, axis=1)[:, :columns]


# The hue gives the share of the horizontal layer and the strength the
# track use of the pair.
def shade(horizontal, vertical, full):
    strength = numpy.clip((horizontal + vertical) / (2 * full), 0.0, 1.0)[..., None]
    share = (horizontal / numpy.maximum(horizontal + vertical, 1e-9))[..., None]
    hue = numpy.where(share > 0.5,
                      BOTH + (share - 0.5) * 2 * (numpy.array(HORIZONTAL) - BOTH),
                      BOTH + (0.5 - share) * 2 * (numpy.array(VERTICAL) - BOTH))
    return (255 - strength * (255 - hue)).astype(numpy.uint8)


def write_png(image, png, annotations):
    with tempfile.TemporaryDirectory() as folder:
        raw = Path(folder) / "picture.ppm"
        with open(raw, "wb") as file:
            file.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
            file.write(numpy.ascontiguousarray(image).tobytes())
        command = ["convert", str(raw), "-gravity", "northwest"] + FONT + annotations
        command += ["-colors", "128", "PNG8:" + png]
        status = subprocess.run(command).returncode
    if status != 0:
        print("convert failed")
        sys.exit(1)
    print(f"wrote {png}")


def legend(entries, left, top, step, pointsize=15):
    command = ["-pointsize", str(pointsize)]
    for position, (name, colour) in enumerate(entries):
        x = left + position * step
        command += ["-fill", "#%02x%02x%02x" % colour, "-stroke", "black", "-draw",
                    f"rectangle {x},{top} {x + 16},{top + 14}", "-stroke", "none", "-fill", "black",
                    "-annotate", f"+{x + 22}+{top - 1}", name]
    return command


# CLOCK NETS
# Followed from the clock ports through buffers, inverters and clock gates
# (CLK to GCLK) to the register and macro clock pins.
def clock_nets(block):
    found = set()
    queue = [block.findBTerm(name).getNet() for name in ("hn_clk", "cfg_clk")]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isSequential():
                if iterm.getMTerm().getName() == "CLK" and master.findMTerm("GCLK"):
                    queue.append(inst.findITerm("GCLK").getNet())
                continue
            terms = [term for term in inst.getITerms() if term.isInputSignal() or term.isOutputSignal()]
            if sum(term.isInputSignal() for term in terms) == 1:
                queue += [term.getNet() for term in terms if term.isOutputSignal()]
    return found


# ROUTED BLOCK
def draw_routed():
    block = read_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    tech = block.getTech()
    gap = 10
    band = 30
    panel_width = (args.width - 3 * gap) // 2
    macro_boxes = [box_of(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]

    clocks = clock_nets(block)
    marked = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    if clocks != marked:
        print(f"clock nets: {len(clocks)} by traversal, {len(marked)} marked CLOCK, "
              f"{len(clocks ^ marked)} differ")

    # Wire boxes by layer
    signal = {}
    trunks = []
    leaves = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for shape in wire_shapes(net) if not shape[0].startswith("via")]
        if net.getName() in clocks:
            (trunks if net.getNonDefaultRule() else leaves).extend(shape[1:] for shape in shapes)
            continue
        for shape in shapes:
            signal.setdefault(shape[0], []).append(shape[1:])
    trunk_count = sum(1 for name in clocks if block.findNet(name).getNonDefaultRule())

    # Track use per pixel
    panels = []
    use = {}
    for pair in LAYER_PAIRS:
        raster = Raster(block, panel_width)
        fractions = []
        for name in pair:
            tracks = 1.0 / raster.scale / tech.findLayer(name).getPitch()
            fractions.append(raster.length(signal.get(name, [])) / tracks)
            use[name] = fractions[-1].mean()
        raster.image = shade(*fractions, args.full)
        raster.outline(macro_boxes, thickness=1)
        raster.frame()
        panels.append(raster)

    # Clock over all signal wiring
    raster = Raster(block, panel_width)
    everything = sum(raster.length(boxes) * tech.findLayer(name).getPitch() * raster.scale
                     for name, boxes in signal.items())
    grey = numpy.clip(everything / (2 * len(LAYER_PAIRS) * args.full), 0, 1)
    raster.image = (255 - 90 * grey[..., None].repeat(3, axis=2)).astype(numpy.uint8)
    raster.outline(macro_boxes, thickness=1)
    raster.fill(leaves, LEAF)
    raster.fill(trunks, TRUNK, least=3)
    raster.frame()
    panels.append(raster)

    # Assembly
    panel_height = panels[0].height
    height = 2 * (band + panel_height) + gap + 60
    image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)
    titles = [f"{low} and {high}" for low, high in LAYER_PAIRS] + [
        f"Clock nets, {trunk_count} trunks and {len(clocks) - trunk_count} leaves"]
    annotations = ["-pointsize", "17"]
    for index, (raster, title) in enumerate(zip(panels, titles)):
        left = gap + (index % 2) * (panel_width + gap)
        top = band + (index // 2) * (band + panel_height + gap // 2)
        image[top:top + panel_height, left:left + panel_width] = raster.image
        annotations += ["-annotate", f"+{left}+{top - 24}", title]
    entries = [("mostly M2, M4, M6", HORIZONTAL), ("mostly M3, M5, M7", VERTICAL),
               ("both", tuple(BOTH)), ("clock trunk (NDR)", TRUNK), ("clock leaf", LEAF)]
    bottom = height - 52
    annotations += legend(entries, gap, bottom, (args.width - gap) // 5)
    caption = (f"Colour strength is the track use of the layer pair in each pixel, full at {args.full:.0%}. "
               "Supply nets are left out and the register files outlined.")
    annotations += ["-pointsize", "14", "-annotate", f"+{gap}+{bottom + 22}", caption]

    for low, high in LAYER_PAIRS:
        for name in (low, high):
            length = sum(max(x1 - x0, y1 - y0) for x0, y0, x1, y1 in signal.get(name, [])) / dbu / 1000
            print(f"{name}: {length:7.1f} mm of signal wire, {use[name]:.1%} of the tracks")
    print(f"clock nets: {len(clocks)}, {trunk_count} with a non-default rule")
    print(caption)
    write_png(image, args.png, annotations)


# REVISION 2 OVER THE BASE
def draw_eco():
    base = read_block(args.base)
    revision = read_block(args.revision)

    # Cells by instance name
    def logic_cells(block):
        return {inst.getName(): inst for inst in block.getInsts()
                if not physical_only(inst) and not inst.getMaster().isBlock()}

    base_cells = logic_cells(base)
    revision_cells = logic_cells(revision)
    added = [revision_cells[name] for name in revision_cells.keys() - base_cells.keys()]
    removed = [base_cells[name] for name in base_cells.keys() - revision_cells.keys()]
    swapped = [revision_cells[name] for name in revision_cells.keys() & base_cells.keys()
               if revision_cells[name].getMaster().getName() != base_cells[name].getMaster().getName()]

    # Wiring by net name
    base_wires = {net.getName(): sorted(wire_shapes(net)) for net in base.getNets()}
    changed = 0
    new_nets = 0
    wires = []
    for net in revision.getNets():
        shapes = sorted(wire_shapes(net))
        if net.getName() not in base_wires:
            new_nets += 1
        if base_wires.pop(net.getName(), None) != shapes:
            changed += 1
            wires += [shape[1:] for shape in shapes if not shape[0].startswith("via")]
    gone_nets = len(base_wires)
    for shapes in base_wires.values():
        changed += 1
        wires += [shape[1:] for shape in shapes if not shape[0].startswith("via")]

    # Drawing
    raster = Raster(base, args.width)
    raster.fill([box_of(inst) for inst in base_cells.values()], CELL)
    raster.outline([box_of(inst) for inst in base.getInsts() if inst.getMaster().isBlock()], thickness=1)
    raster.fill(wires, CHANGED_NET)
    raster.fill([box_of(inst) for inst in swapped], SWAPPED, least=5)
    raster.fill([box_of(inst) for inst in removed], REMOVED, least=5)
    raster.fill([box_of(inst) for inst in added], ADDED, least=5)
    raster.frame()

    band = 80
    image = numpy.full((raster.height + band, args.width, 3), 255, dtype=numpy.uint8)
    image[:raster.height] = raster.image
    caption = [f"Revision 2 over the base: {len(added)} cells added, {len(removed)} removed and "
               f"{len(swapped)} given another master.",
               f"{changed} nets with changed wiring, {new_nets} of them only in revision 2 and "
               f"{gone_nets} only in the base."]
    entries = [("added", ADDED), ("removed", REMOVED), ("other master", SWAPPED),
               ("changed net", CHANGED_NET), ("base cell", CELL)]
    annotations = legend(entries, 10, raster.height + 10, (args.width - 10) // 5)
    annotations += ["-pointsize", "14"]
    for line, text in enumerate(caption):
        annotations += ["-annotate", f"+10+{raster.height + 34 + 20 * line}", text]
        print(text)
    write_png(image, args.png, annotations)


if args.picture == "routed":
    draw_routed()
else:
    draw_eco()
