import argparse
import re
import sys

import klayout.db as kdb

# The kit's boundary layer, which covers the whole block by definition.
BOUNDARY = (235, 0)


def fail(message):
    print(f"EDGE STRIP FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    if not obs:
        fail(f"no OBS in {path}")
    rects = [tuple(float(v) for v in m.groups())
             for m in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", obs.group(1))]
    if not rects:
        fail(f"no RECT under OBS in {path}")
    span = (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))
    return float(size.group(1)), float(size.group(2)), span


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    width, height, (x0, y0, x1, y1) = read_lef(args.lef)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # The top may route in a strip that the obstructions leave open, so it
    # must hold no shape but the boundary.
    strips = {
        "south": (0.0, 0.0, width, y0),
        "north": (0.0, y1, width, height),
        "west": (0.0, 0.0, x0, height),
        "east": (x1, 0.0, width, height),
    }
    status = 0
    for edge, (left, bottom, right, top_y) in strips.items():
        depth = (right - left) if edge in ("west", "east") else (top_y - bottom)
        if depth <= 0:
            print(f"{edge}: obstructions reach the edge")
            continue
        box = kdb.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top_y / dbu))
        found = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == BOUNDARY:
                continue
            region = kdb.Region(top.begin_shapes_rec_overlapping(index, box)) & kdb.Region(box)
            if not region.is_empty():
                found.append(f"{info.layer}/{info.datatype} ({region.count()} shapes)")
        if found:
            status = 1
            print(f"{edge}: strip of {depth:.3f} um holds {', '.join(found)}")
        else:
            print(f"{edge}: strip of {depth:.3f} um holds no shape but the boundary")
    if status:
        print("EDGE STRIP FAIL: shapes outside the abstract's obstructions")
    else:
        print("EDGE STRIP PASS")
    sys.exit(status)


if __name__ == "__main__":
    main()
