#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

EDGES = ("south", "east", "north", "west")
SUPPLY_USES = ("power", "ground")
COLUMNS = ["pin", "direction", "use", "edge", "layer", "x_um", "y_um", "order"]


class PinMapError(Exception):
    pass


# LEF READING
def read_macro(path, cell):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = text.replace(";", " ; ").split()

    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro = tokens[index + 1]
            index += 2
            continue
        if macro != cell:
            index += 1
            continue
        if word == "SIZE" and pin is None:
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
        elif word == "PIN":
            pin = {"name": tokens[index + 1], "direction": "", "use": "signal", "shapes": []}
            pins[pin["name"]] = pin
            layer = None
            index += 2
        elif word == "END" and pin is not None and index + 1 < len(tokens) and tokens[index + 1] == pin["name"]:
            pin = None
            index += 2
        elif word == "END" and pin is None and index + 1 < len(tokens) and tokens[index + 1] == cell:
            break
        elif pin is not None and word == "DIRECTION":
            pin["direction"] = tokens[index + 1].lower()
            index += 2
        elif pin is not None and word == "USE":
            pin["use"] = tokens[index + 1].lower()
            index += 2
        elif pin is not None and word == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif pin is not None and word == "RECT":
            index += 1
            if tokens[index] == "MASK":
                index += 2
            box = tuple(float(value) for value in tokens[index:index + 4])
            pin["shapes"].append((layer, box))
            index += 4
        elif pin is not None and word == "POLYGON":
            raise PinMapError(f"pin {pin['name']} has a polygon, which this map does not read")
        else:
            index += 1

    if size is None:
        raise PinMapError(f"no macro {cell} with a SIZE in {path}")
    return size, list(pins.values())


# EDGES
# A signal pin must touch exactly one side of the outline. Supply pins are
# straps over the core and are listed as area pins at the centre of their
# shapes.
def place(pin, width, height):
    if not pin["shapes"]:
        raise PinMapError(f"pin {pin['name']} has no shape")
    layers = sorted({layer for layer, _ in pin["shapes"]})
    low_x = min(box[0] for _, box in pin["shapes"])
    low_y = min(box[1] for _, box in pin["shapes"])
    high_x = max(box[2] for _, box in pin["shapes"])
    high_y = max(box[3] for _, box in pin["shapes"])
    centre = ((low_x + high_x) / 2, (low_y + high_y) / 2)

    if pin["use"] in SUPPLY_USES:
        return "area", layers, centre

    tolerance = 0.0005
    touches = []
    if abs(low_y) < tolerance:
        touches.append("south")
    if abs(high_x - width) < tolerance:
        touches.append("east")
    if abs(high_y - height) < tolerance:
        touches.append("north")
    if abs(low_x) < tolerance:
        touches.append("west")
    if len(touches) != 1:
        where = "no edge" if not touches else "the corner of " + " and ".join(touches)
        raise PinMapError(f"pin {pin['name']} at ({centre[0]:.3f}, {centre[1]:.3f}) um touches {where} "
                          f"of the {width:.3f} x {height:.3f} um outline")
    return touches[0], layers, centre


# ORDER ALONG EACH EDGE
# South and north run west to east, east and west run north to south.
def along(edge, centre):
    if edge == "area":
        return 0.0
    return centre[0] if edge in ("south", "north") else -centre[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--cell", default="gaillac_txc")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.lef):
            raise PinMapError(f"no abstract at {arguments.lef}")
        (width, height), pins = read_macro(arguments.lef, arguments.cell)
        if not pins:
            raise PinMapError(f"macro {arguments.cell} in {arguments.lef} has no pins")

        rows = []
        for pin in pins:
            edge, layers, centre = place(pin, width, height)
            rows.append({"pin": pin["name"], "direction": pin["direction"], "use": pin["use"], "edge": edge,
                         "layer": "+".join(layers), "x_um": f"{centre[0]:.3f}", "y_um": f"{centre[1]:.3f}",
                         "position": along(edge, centre)})
    except PinMapError as error:
        print(f"PIN MAP FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (ValueError, IndexError) as error:
        print(f"PIN MAP FAIL: {arguments.lef} is not a readable abstract ({error})", file=sys.stderr)
        sys.exit(1)

    rows.sort(key=lambda row: ((EDGES + ("area",)).index(row["edge"]), row["position"], row["pin"]))
    counts = {}
    for row in rows:
        if row["edge"] == "area":
            row["order"] = ""
        else:
            counts[row["edge"]] = counts.get(row["edge"], 0) + 1
            row["order"] = counts[row["edge"]]

    # The file is written only once every pin has its place.
    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/views/pin_map.py (make pin-map) from the abstract "
                     f"{os.path.basename(arguments.lef)}; do not edit.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if edge in counts)
    area = sum(1 for row in rows if row["edge"] == "area")
    print(f"PIN MAP PASS {len(rows)} pins: {summary}, {area} supply")


if __name__ == "__main__":
    main()
