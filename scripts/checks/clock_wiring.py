import math
import os
import time

import odb

CLOCK_PORTS = ("hn_clk", "cfg_clk")
CLEARANCE_LAYERS = ("M2", "M3", "M4", "M5")
BIN = 2000  # dbu, trunk index
LISTED = 12


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def signal_inputs(master):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "INPUT"]


def is_gate(master):
    return master.getName().startswith("ICG")


def is_clock_pin(mterm):
    return mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "clk")


def stop_pin(iterm):
    """Register or macro clock pin, where the clock network ends."""
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return is_clock_pin(iterm.getMTerm())
    return master.isSequential() and not is_gate(master) and is_clock_pin(iterm.getMTerm())


# CLOCK NETWORK
# ICG masters report isSequential() true, so clock gates are recognised by
# name before the register test.
def clock_nets(block):
    found = {}
    queue = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {port} has no net")
        queue.append(bterm.getNet())
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        found[net.getName()] = net
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if is_gate(master):
                if iterm.getMTerm().getName() == "CLK":
                    output = inst.findITerm("GCLK")
                    if output is not None and output.getNet() is not None:
                        queue.append(output.getNet())
                continue
            if master.isSequential() or len(signal_inputs(master)) != 1:
                continue
            for output in inst.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    queue.append(output.getNet())
    return found


def pins(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    names += [f"PIN/{bterm.getName()}" for bterm in net.getBTerms()]
    return sorted(names)


def dummy_load(iterm):
    """A balancing load of the clock tree (clkload*), whose output drives nothing."""
    inst = iterm.getInst()
    if inst.getMaster().isSequential() or len(signal_inputs(inst.getMaster())) != 1:
        return False
    for output in inst.getITerms():
        net = output.getNet()
        if output.getIoType() == "OUTPUT" and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
            return False
    return True


def is_leaf(net):
    if any(bterm.getIoType() != "INPUT" for bterm in net.getBTerms()):
        return False
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    return any(stop_pin(iterm) for iterm in loads) and all(stop_pin(iterm) or dummy_load(iterm) for iterm in loads)


def driver(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
             if iterm.getIoType() == "OUTPUT"]
    names += [f"PIN/{bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return " ".join(sorted(names))


# WIRE DECODING
VIA_METAL = {}


def via_boxes(via, x, y):
    key = (via.getObjectType(), via.getName())
    if key not in VIA_METAL:
        VIA_METAL[key] = []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                VIA_METAL[key].append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return [(layer, (left + x, bottom + y, right + x, top + y)) for layer, left, bottom, right, top in VIA_METAL[key]]


# The wire path iterator leaves out the router's patches, and the decoder
# gives no values for them in Python. They are read from the wire's own
# steps instead: a patch step (14) is followed by three operands, and each
# is relative to the last point.
PATCH = 14


def patches(wire):
    steps = wire.length()
    values = [tuple(wire.getData(index + offset) for offset in range(4))
              for index in range(steps) if wire.getOpcode(index) & 0x1F == PATCH]
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    layer = None
    point = None
    rule = ""
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            rule = ""
            if step != odb.dbWireDecoder.PATH:
                point = points.get(decoder.getJunctionValue())
        elif step == odb.dbWireDecoder.RULE:
            rule = decoder.getRule().getNonDefaultRule().getName()
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint())
            points[decoder.getJunctionId()] = point
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if step == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            points[decoder.getJunctionId()] = point
        elif step == odb.dbWireDecoder.RECT:
            if len(found) >= len(values) or point is None:
                raise RuntimeError("a patch that cannot be placed")
            left, bottom_edge, right, top_edge = values[len(found)]
            found.append((layer.getName(), rule,
                          (point[0] + left, point[1] + bottom_edge, point[0] + right, point[1] + top_edge)))
    if len(found) != len(values):
        raise RuntimeError(f"{len(values)} patch steps but {len(found)} patches decoded")
    return found


def decode(net):
    """Segments and patches (layer, rule, rect), vias (name, x, y, rule) and via metal."""
    segments = []
    vias = []
    metal = []
    wire = net.getWire()
    if wire is None:
        return segments, vias, metal
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        rule = path.rule.getName() if path.rule is not None else ""
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if via is None:
                    raise RuntimeError("a via shape without a via")
                x, y = shape.point.getX(), shape.point.getY()
                vias.append((via.getName(), x, y, rule))
                metal += via_boxes(via, x, y)
            else:
                layer = item.getTechLayer()
                if layer is None:
                    raise RuntimeError("a segment without a layer")
                box = item.getBox()
                segments.append((layer.getName(), rule, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    segments += patches(wire)
    return segments, vias, metal


def region(rects):
    """Canonical form of a union of rectangles: maximal horizontal slabs."""
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        merged = []
        for left, right in spans:
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        merged = tuple(tuple(span) for span in merged)
        if slabs and slabs[-1][1] == low and slabs[-1][2] == merged:
            slabs[-1] = (slabs[-1][0], high, merged)
        elif merged:
            slabs.append((low, high, merged))
    return tuple(slabs)


def geometry(segments, with_rule):
    groups = {}
    for layer, rule, rect in segments:
        groups.setdefault((layer, rule if with_rule else ""), []).append(rect)
    return {key: region(rects) for key, rects in groups.items()}


def wiring(net):
    segments, vias, _ = decode(net)
    rule = net.getNonDefaultRule()
    return {
        "raw": (sorted(segments), sorted(vias)),
        "segments": geometry(segments, False),
        "segments_rule": geometry(segments, True),
        "vias": sorted({via[:3] for via in vias}),
        "vias_rule": sorted(set(vias)),
        "rule": rule.getName() if rule is not None else "",
        "count": (len(segments), len(vias)),
    }


def differences(start, final):
    kinds = []
    if start["segments"] != final["segments"]:
        kinds.append("segments")
    if start["vias"] != final["vias"]:
        kinds.append("vias")
    if (start["rule"] != final["rule"]
            or (start["segments"] == final["segments"] and start["segments_rule"] != final["segments_rule"])
            or (start["vias"] == final["vias"] and start["vias_rule"] != final["vias_rule"])):
        kinds.append("rule")
    return kinds


# CLEARANCE
def gap(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    if dx and dy:
        return math.hypot(dx, dy)
    return max(dx, dy)


def parallel_run(first, second):
    return max(0, min(first[2], second[2]) - max(first[0], second[0]),
               min(first[3], second[3]) - max(first[1], second[1]))


def bins(rect, margin):
    for bx in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
        for by in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
            yield bx, by


class TrunkIndex:
    def __init__(self, block, spacing, aliases):
        self.spacing = {aliases.get(name, name): layers for name, layers in spacing.items()}
        self.shapes = []
        self.grid = {}
        for name, rule_spacing in self.spacing.items():
            net = block.findNet(name)
            if net is None:
                continue
            segments, _, metal = decode(net)
            for layer, rect in [(layer, rect) for layer, _, rect in segments] + metal:
                if layer not in rule_spacing:
                    continue
                index = len(self.shapes)
                self.shapes.append((name, layer, rect))
                for key in bins(rect, rule_spacing[layer]):
                    self.grid.setdefault((layer, key), []).append(index)

    def violations(self, owner, shapes, found):
        """Adds the shapes' violations to found, and tells whether any shape came near a trunk."""
        near = False
        for layer, rect in shapes:
            candidates = set()
            for key in bins(rect, 0):
                candidates.update(self.grid.get((layer, key), ()))
            near = near or bool(candidates)
            for index in candidates:
                trunk, _, trunk_rect = self.shapes[index]
                if trunk == owner or (owner in self.spacing and owner < trunk):
                    continue
                distance = gap(trunk_rect, rect)
                if distance < self.spacing[trunk][layer]:
                    found.add((trunk, owner, layer, trunk_rect, rect, distance, parallel_run(trunk_rect, rect)))
        return near


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes += via_boxes(via, x, y)
            elif box.getTechLayer() is not None:
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def clearance(block, index):
    """Violations of signal wiring and of special wiring against the trunks."""
    signal = set()
    power = set()
    near = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            shapes = special_shapes(net)
            if net.getWire() is not None:
                segments, _, metal = decode(net)
                shapes += [(layer, rect) for layer, _, rect in segments] + metal
            index.violations(net.getName(), [shape for shape in shapes if shape[0] in CLEARANCE_LAYERS], power)
            continue
        if net.getWire() is None:
            continue
        segments, _, metal = decode(net)
        shapes = [(layer, rect) for layer, _, rect in segments] + metal
        near += index.violations(net.getName(), [shape for shape in shapes if shape[0] in CLEARANCE_LAYERS], signal)
    return signal, power, near


def main():
    began = time.time()
    start_db, start = read(os.environ["CHECK_START"])
    final_db, final = read(os.environ["CHECK_ODB"])
    report = open(os.environ["CHECK_REPORT"], "w")

    # CLOCK NETS
    start_clocks = clock_nets(start)
    final_clocks = clock_nets(final)
    typed = {net.getName() for net in start.getNets() if net.getSigType() == "CLOCK"}
    print(f"FIGURE clock_nets {len(start_clocks)}")
    print(f"FIGURE clock_nets_final {len(final_clocks)}")
    print(f"FIGURE clock_type_mismatch {len(typed ^ set(start_clocks))}")

    # WIRING
    kinds = {"segments": [], "vias": [], "rule": []}
    excepted = []
    nonleaf = []
    undecodable = []
    reencoded = 0

    # The finishing stage renames a net that bears the name of a cell, so a
    # net missing by name is looked up by its driver.
    pairs = {name: (net, final_clocks[name]) for name, net in start_clocks.items() if name in final_clocks}
    spare = {driver(net): net for name, net in final_clocks.items() if name not in start_clocks}
    renamed = []
    for name, net in start_clocks.items():
        if name not in pairs and driver(net) in spare:
            pairs[name] = (net, spare.pop(driver(net)))
            renamed.append(f"{name}->{pairs[name][1].getName()}")
    missing = sorted(set(start_clocks) - set(pairs))
    added = sorted(net.getName() for net in spare.values())
    for name in sorted(pairs):
        before, after = pairs[name]
        if pins(before) != pins(after):
            if is_leaf(after):
                excepted.append(name)
                joined = len(set(pins(after)) - set(pins(before)))
                left = len(set(pins(before)) - set(pins(after)))
                report.write(f"excepted\t{name}\t+{joined}\t-{left}\n")
            else:
                nonleaf.append(name)
            continue
        try:
            first = wiring(before)
            second = wiring(after)
        except Exception as error:
            undecodable.append(name)
            report.write(f"undecodable\t{name}\t{error}\n")
            continue
        found = differences(first, second)
        for kind in found:
            kinds[kind].append(name)
        if found:
            report.write(f"differ\t{name}\t{','.join(found)}\tsegments {first['count'][0]}->{second['count'][0]}"
                         f"\tvias {first['count'][1]}->{second['count'][1]}"
                         f"\trule '{first['rule']}'->'{second['rule']}'\n")
        elif first["raw"] != second["raw"]:
            reencoded += 1
    differing = sorted(set(kinds["segments"] + kinds["vias"] + kinds["rule"]))
    print(f"FIGURE differ {len(differing)}")
    for kind, names in kinds.items():
        print(f"FIGURE differ_{kind} {len(names)}")
        print(f"NAMES differ_{kind} {' '.join(names[:LISTED])}")
    print(f"FIGURE reencoded {reencoded}")
    for label, names in (("excepted", excepted), ("nonleaf", nonleaf), ("renamed", renamed), ("missing", missing),
                         ("added", added), ("undecodable", undecodable)):
        print(f"FIGURE {label} {len(names)}")
        print(f"NAMES {label} {' '.join(names)}")

    # CLEARANCE
    # Trunks and their spacings come from the start, their shapes from the
    # database measured, so a trunk that lost its rule is still a trunk.
    spacing = {}
    for net in start.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        spacing[net.getName()] = {}
        for layer in CLEARANCE_LAYERS:
            layer_rule = rule.getLayerRule(start_db.getTech().findLayer(layer))
            if layer_rule is not None:
                spacing[net.getName()][layer] = layer_rule.getSpacing()
    nm = 1000.0 / start_db.getTech().getDbUnitsPerMicron()
    print(f"FIGURE trunks {len(spacing)}")
    if spacing:
        rules = sorted({tuple(sorted(layers.items())) for layers in spacing.values()})
        print("FIGURE rules " + "; ".join(" ".join(f"{layer} {value * nm:.0f} nm" for layer, value in layers)
                                          for layers in rules))

    results = {}
    aliases = {name: after.getName() for name, (_, after) in pairs.items()}
    for label, block, names in (("start", start, {}), ("final", final, aliases)):
        index = TrunkIndex(block, spacing, names)
        results[label] = clearance(block, index)
        print(f"FIGURE trunk_shapes_{label} {len(index.shapes)}")
    signal, power, near = results["final"]
    original = {after: name for name, after in aliases.items()}
    new = set()
    for found, before in ((signal, results["start"][0]), (power, results["start"][1])):
        known = {violation[:5] for violation in before}
        new |= {violation for violation in found
                if (original.get(violation[0], violation[0]), original.get(violation[1], violation[1]),
                    *violation[2:5]) not in known}
    print(f"FIGURE nets_near_trunks {near}")
    print(f"FIGURE clearance_signal {len(signal)}")
    print(f"FIGURE clearance_signal_nets {len({violation[1] for violation in signal})}")
    print(f"FIGURE clearance_signal_new {len(new & signal)}")
    print(f"FIGURE clearance_signal_start {len(results['start'][0])}")
    print(f"FIGURE clearance_power {len(power)}")
    print(f"FIGURE clearance_power_start {len(results['start'][1])}")
    for label, found in (("signal", signal), ("power", power)):
        ordered = sorted(found, key=lambda violation: (violation not in new, violation[5], violation[:5]))
        for violation in ordered:
            trunk, other, layer, trunk_rect, rect, distance, run = violation
            state = "new" if violation in new else "old"
            report.write(f"clearance_{label}\t{trunk}\t{other}\t{layer}\t{distance * nm:.1f}\t{run * nm:.0f}\t"
                         f"{' '.join(map(str, trunk_rect))}\t{' '.join(map(str, rect))}\t{state}\n")
        if label == "signal":
            for violation in ordered[:LISTED]:
                trunk, other, layer, _, _, distance, run = violation
                state = "new" if violation in new else "old"
                print(f"CLEARANCE {trunk} {other} {layer} {distance * nm:.1f} {run * nm:.0f} {state}")
    report.close()
    print(f"FIGURE seconds {time.time() - began:.0f}")
    print("FIGURE done 1")


main()
