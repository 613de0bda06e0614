import odb

STARTS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def decode(wire):
    """The wire as a list of paths, each a dictionary with its steps.

    The decoder gives no values for a patch in Python, so they are read from
    the wire's own steps: a patch step (14) is followed by three operands.
    """
    paths = []
    patches = [tuple(wire.getData(index + offset) for offset in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return paths
        if step in STARTS:
            path = {"kind": step, "layer": decoder.getLayer(), "type": decoder.getWireType(),
                    "junction": decoder.getJunctionValue() if step != odb.dbWireDecoder.PATH else None,
                    "rule": None, "steps": []}
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                path["rule"] = decoder.getRule()
            paths.append(path)
        elif step == odb.dbWireDecoder.POINT:
            paths[-1]["steps"].append(("point", decoder.getJunctionId(), decoder.getPoint()))
        elif step == odb.dbWireDecoder.POINT_EXT:
            paths[-1]["steps"].append(("point_ext", decoder.getJunctionId(), decoder.getPoint_ext()))
        elif step == odb.dbWireDecoder.VIA:
            paths[-1]["steps"].append(("via", decoder.getJunctionId(), decoder.getVia()))
        elif step == odb.dbWireDecoder.TECH_VIA:
            paths[-1]["steps"].append(("tech_via", decoder.getJunctionId(), decoder.getTechVia()))
        elif step == odb.dbWireDecoder.RECT:
            paths[-1]["steps"].append(("rect", None, patches.pop(0)))
        elif step == odb.dbWireDecoder.ITERM:
            paths[-1]["steps"].append(("iterm", None, decoder.getITerm()))
        elif step == odb.dbWireDecoder.BTERM:
            paths[-1]["steps"].append(("bterm", None, decoder.getBTerm()))
        else:
            raise RuntimeError(f"wire step {step} is not handled")


def encode(wire, paths, drop_rules=False):
    """Writes the paths back into the wire; junctions are numbered anew."""
    junctions = {}
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        rule = None if drop_rules else path["rule"]
        arguments = [path["type"]] + ([rule] if rule is not None else [])
        if path["kind"] == odb.dbWireDecoder.PATH:
            encoder.newPath(path["layer"], *arguments)
        elif path["kind"] == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[path["junction"]], *arguments)
        elif path["kind"] == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[path["junction"]], path["layer"], *arguments)
        else:
            encoder.newPathVirtualWire(junctions[path["junction"]], path["layer"], *arguments)
        for kind, junction, value in path["steps"]:
            if kind in ("point", "point_ext"):
                junctions[junction] = encoder.addPoint(*value)
            elif kind == "via":
                junctions[junction] = encoder.addVia(value)
            elif kind == "tech_via":
                junctions[junction] = encoder.addTechVia(value)
            elif kind == "rect":
                encoder.addRect(*value)
            elif kind == "iterm":
                encoder.addITerm(value)
            else:
                encoder.addBTerm(value)
    encoder.end()
