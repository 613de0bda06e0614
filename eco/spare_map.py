#!/usr/bin/env python3

import argparse
import gzip
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone_copy import Netlist  # noqa: E402

CELL = re.compile(r"^(?P<function>[A-Z]+\d*)x(?P<drive>\d+(?:p\d+)?)_ASAP7_75t_(?P<flavour>L|SL|R)$")
# The kinds that the spare plan names, for a mapping without a database.
PLANNED = "INV BUF NAND2 NOR2 AND2 OR2 AND3 OR3 AOI21 OAI21 AO21 OA21 AO22 XOR2"


def kind(master):
    match = CELL.match(master)
    if match is None:
        return None
    return match["function"], float(match["drive"].replace("p", ".")), match["flavour"]


def matches(name, pattern):
    """A name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def master_name(function, drive, flavour):
    text = f"{drive:g}".replace(".", "p")
    return f"{function}x{text}_ASAP7_75t_{flavour}"


# MAPPING
# The new logic is mapped by ABC onto the smallest drive of each spare kind,
# SLVT for the delays; drive and flavour are chosen when a spare is assigned.
def map_cone(cone, liberty, functions, work):
    logic = [p for p in liberty if re.search(r"_(SIMPLE|INVBUF|AO|OA)_", Path(p).name)]
    mapping = [p for p in logic if "_SLVT_" in Path(p).name]
    if not mapping:
        sys.exit("no SLVT view of the logic cells among the Liberty files")
    cells = []
    for path in mapping:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells += re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', handle.read())
    # The smallest whole drive of each kind in the SLVT views; the flow bars
    # the x1p5 and xp cells, and some kinds start at x2 (AND2, OA211).
    allowed = set()
    for function in functions:
        drives = [kind(cell)[1] for cell in cells
                  if kind(cell) and kind(cell)[0] == function and kind(cell)[2] == "SL" and kind(cell)[1].is_integer()]
        if not drives:
            sys.exit(f"no SLVT cell of kind {function} in the Liberty files")
        allowed.add(master_name(function, min(drives), "SL"))
    script = [f"read_liberty -wb -ignore_miss_func {path}" for path in logic]
    script += [f"read_verilog {cone}", "hierarchy -top eco_cone", "flatten -wb", "opt", "techmap", "opt",
               "abc " + " ".join(f"-liberty {path}" for path in mapping) + " "
               + " ".join(f"-dont_use {cell}" for cell in cells if cell not in allowed),
               "opt_clean -purge", f"write_verilog -noattr {work}/cone_mapped.v"]
    (work / "cone_mapped.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "cone_mapped.log"), "-s", str(work / "cone_mapped.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {work / 'cone_mapped.log'}")
    prove(cone, work / "cone_mapped.v", logic, work)
    return Netlist(work / "cone_mapped.v")


# The mapped module must equal the cone module for every input.
def prove(cone, mapped, logic, work):
    script = [f"read_liberty -wb -ignore_miss_func {path}" for path in logic]
    script += [f"read_verilog {cone}", "rename eco_cone gold", f"read_verilog {mapped}", "rename eco_cone gate",
               "flatten -wb", "miter -equiv -flatten -make_assert gold gate miter", "hierarchy -top miter",
               "sat -verify -prove-asserts miter"]
    (work / "cone_proof.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "cone_proof.log"), "-s", str(work / "cone_proof.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0 or "SUCCESS" not in (work / "cone_proof.log").read_text():
        sys.exit(f"the mapped logic differs from the cone, see {work / 'cone_proof.log'}")


# CONE PORTS
def read_ports(cone):
    ports = {}
    for line in Path(cone).read_text().splitlines():
        match = re.match(r"^// (leaf|state|sink) (\w+) (.+)$", line)
        if match:
            ports[match[2]] = (match[1], match[3].split())
    return ports


class Logic:
    """The mapped gates and their nets, with the cone's ports."""

    def __init__(self, netlist, ports):
        parent = dict(netlist.aliases)

        def canonical(net):
            seen = set()
            while net in parent and net not in seen:
                seen.add(net)
                net = parent[net]
            return net

        self.ports = ports
        self.gates = {}
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            found = kind(master)
            if found is None:
                sys.exit(f"mapped cell {name} is a {master}, which is no spare kind")
            output = "Y" if "Y" in pins else None
            if output is None:
                sys.exit(f"mapped cell {name} ({master}) has no output Y")
            inputs = {pin: canonical(net) for pin, net in pins.items() if pin != output}
            self.gates[name] = {"master": master, "function": found[0], "inputs": inputs,
                                "output": canonical(pins[output])}
            self.driver[canonical(pins[output])] = name
        for net in list(self.driver) + [canonical(n) for g in self.gates.values() for n in g["inputs"].values()]:
            if net.startswith("1'b"):
                sys.exit("the mapped logic has a constant, which no spare can give")
        self.sinks = {}
        for port, (kind_name, label) in ports.items():
            if kind_name == "sink":
                self.sinks[port] = canonical(port)
        for gate in self.gates.values():
            for net in gate["inputs"].values():
                if net not in self.driver and net not in ports:
                    sys.exit(f"net {net} of the mapped logic has no driver")

    def depths(self, late):
        """Stages from the cone's inputs to each net; a late input counts as deeper than any path in the cone."""
        found = {}

        def depth(net):
            if net not in found:
                name = self.driver.get(net)
                if name is None:
                    label = self.ports.get(net, ("", [""]))[1][0]
                    found[net] = len(self.gates) if label in late else 0
                else:
                    found[net] = 1 + max(depth(n) for n in self.gates[name]["inputs"].values())
            return found[net]

        for net in list(self.driver) + [n for g in self.gates.values() for n in g["inputs"].values()]:
            depth(net)
        return found

    def chain(self, nets, late):
        """The deepest paths into the given nets, as each gate's deepest inputs."""
        depth = self.depths(late)
        deepest = {}
        pending = [self.driver[net] for net in nets if net in self.driver]
        while pending:
            name = pending.pop()
            if name in deepest:
                continue
            inputs = self.gates[name]["inputs"].values()
            deepest[name] = {net for net in inputs if depth[net] == max(depth[n] for n in inputs)}
            pending.extend(self.driver[net] for net in deepest[name] if net in self.driver)
        return deepest

    def fan_in(self, nets):
        found = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            name = self.driver.get(net)
            if name is None or name in found:
                continue
            found.add(name)
            pending.extend(self.gates[name]["inputs"].values())
        return found


def count_report(logic, critical, chain):
    counts = Counter(gate["function"] for gate in logic.gates.values())
    on_path = Counter(logic.gates[name]["function"] for name in critical)
    on_chain = Counter(logic.gates[name]["function"] for name in chain)
    lines = ["kind      needed  on the rule-vector paths  of them on the deepest"]
    for function in sorted(counts):
        lines.append(f"{function:<9} {counts[function]:>6}  {on_path.get(function, 0):>24}  "
                     f"{on_chain.get(function, 0):>15}")
    lines.append(f"{'total':<9} {sum(counts.values()):>6}  {sum(on_path.values()):>24}  {sum(on_chain.values()):>15}")
    return lines


# ASSIGNMENT
# A gate may take a spare of its own kind with at least its drive. On the
# rule-vector paths an SLVT x2 spare is preferred; elsewhere the smallest
# drive, so that the stronger spares stay free. The penalties are in um of
# distance, and for the stages of the deepest paths in um of path wire.
PENALTY_SLOW = 40.0
PENALTY_WEAK = 8.0
PENALTY_WEAK_CHAIN = 25.0
PENALTY_STRONG = 3.0
PENALTY_FAST = 1.0
CHAIN_WEIGHT = 2.0
SIDE_SHARE = 0.1


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def stage_penalty(gate, spare):
    function, drive, flavour = spare["kind"]
    return (PENALTY_SLOW if flavour != "SL" else 0.0) + (PENALTY_WEAK_CHAIN if drive < gate["best_drive"] else 0.0)


def place_tree(order, parent, candidates, own_cost):
    """Spares for a tree of stages, each after its parent in order, for the least total of own costs and legs."""
    children = {name: [] for name in order}
    for name in order:
        if parent[name] is not None:
            children[parent[name][0]].append(name)
    subtree = {}
    for name in reversed(order):
        costs = []
        for spare in candidates[name]:
            total = own_cost(name, spare)
            for child in children[name]:
                weight = parent[child][1]
                total += min(weight * manhattan((spare["x"], spare["y"]), (other["x"], other["y"])) + cost
                             for other, cost in zip(candidates[child], subtree[child]))
            costs.append(total)
        subtree[name] = costs
    choice = {}
    for name in order:
        taken = {spare["name"] for spare in choice.values()}
        options = []
        for spare, cost in zip(candidates[name], subtree[name]):
            if spare["name"] in taken:
                continue
            if parent[name] is not None:
                above = choice[parent[name][0]]
                cost += parent[name][1] * manhattan((spare["x"], spare["y"]), (above["x"], above["y"]))
            options.append((cost, spare["name"], spare))
        if not options:
            sys.exit(f"not enough spare cells: none of its kind left for {name} on the deepest paths")
        choice[name] = min(options)[2]
    return choice


def improve(candidates, total, choice):
    """Move one stage to a free spare, or swap two stages of a kind, while the total falls."""
    moves = 0
    while moves < 1000:
        best = None
        before = total(choice)
        owners = {spare["name"]: name for name, spare in choice.items()}
        for name, spares in candidates.items():
            for spare in spares:
                owner = owners.get(spare["name"])
                if owner is None:
                    trial = dict(choice, **{name: spare})
                elif owner != name and choice[name] in candidates[owner]:
                    trial = dict(choice, **{name: spare, owner: choice[name]})
                else:
                    continue
                gain = before - total(trial)
                if gain > 1e-6 and (best is None or gain > best[0]):
                    best = (gain, trial)
        if best is None:
            return moves
        choice.update(best[1])
        moves += 1
    return moves


def cost(gate, spare, position):
    function, drive, flavour = spare["kind"]
    distance = manhattan(position, (spare["x"], spare["y"]))
    if gate["role"] == "path":
        penalty = (PENALTY_SLOW if flavour != "SL" else 0.0) + (PENALTY_WEAK if drive < gate["best_drive"] else 0.0)
    else:
        penalty = (PENALTY_STRONG if drive > gate["drive"] else 0.0) + (PENALTY_FAST if flavour == "SL" else 0.0)
    return distance + penalty, distance


def hungarian(costs):
    """Minimum-cost assignment of every row to a distinct column (rows <= columns)."""
    rows = len(costs)
    columns = len(costs[0])
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = owner[column0]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                current = costs[row0 - 1][column - 1] - u[row0] - v[column]
                if current < least[column]:
                    least[column] = current
                    way[column] = column0
                if least[column] < delta:
                    delta = least[column]
                    column1 = column
            if delta == infinity:
                return None
            for column in range(columns + 1):
                if used[column]:
                    u[owner[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if owner[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            owner[column0] = owner[column1]
            column0 = column1
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def has_matching(allowed, columns):
    match = [-1] * columns

    def augment(row, seen):
        for column in allowed[row]:
            if column in seen:
                continue
            seen.add(column)
            if match[column] < 0 or augment(match[column], seen):
                match[column] = row
                return True
        return False

    return all(augment(row, set()) for row in range(len(allowed)))


def assign(gates, spares, positions):
    """Bottleneck first, then the least total cost under that bound."""
    table = [[cost(gate, spare, positions[gate["name"]])[0]
              if spare["kind"][1] >= gate["drive"] else float("inf") for spare in spares] for gate in gates]
    bounds = sorted({value for row in table for value in row if value < float("inf")})
    low, high = 0, len(bounds) - 1
    if not has_matching([[c for c, v in enumerate(row) if v < float("inf")] for row in table], len(spares)):
        return None
    while low < high:
        middle = (low + high) // 2
        allowed = [[c for c, v in enumerate(row) if v <= bounds[middle]] for row in table]
        if has_matching(allowed, len(spares)):
            high = middle
        else:
            low = middle + 1
    bound = bounds[low]
    limited = [[v if v <= bound else 1e9 for v in row] for row in table]
    return hungarian(limited)


def assign_greedy(gates, spares, positions):
    taken = set()
    worst = 0.0
    for gate in sorted(gates, key=lambda g: g["name"]):
        options = [(cost(gate, s, positions[gate["name"]]), index)
                   for index, s in enumerate(spares) if index not in taken and s["kind"][1] >= gate["drive"]]
        if not options:
            return None
        (_, distance), index = min(options)
        taken.add(index)
        worst = max(worst, distance)
    return worst


def read_sites(path):
    sites = {"leaf": {}, "unread": {}, "sink": {}, "flop": {}, "spare": []}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "leaf":
            sites["leaf"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "unread":
            sites["unread"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "sink":
            sites["sink"][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "flop":
            sites["flop"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
        elif fields[0] == "spare":
            found = kind(fields[2])
            if found is not None:
                sites["spare"].append({"name": fields[1], "master": fields[2], "kind": found,
                                       "x": float(fields[3]), "y": float(fields[4])})
    return sites


def main():
    parser = argparse.ArgumentParser(description="Map the new logic of an ECO onto the base's spare cells.")
    parser.add_argument("--cone", required=True, help="the cone module that eco/cone_copy.py wrote")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kinds", default=PLANNED, help="spare kinds to map onto when no sites are given")
    parser.add_argument("--sites", help="the spare sites that eco/spare_sites.tcl wrote")
    parser.add_argument("--critical", nargs="*", default=[], help="registers whose paths prefer SLVT x2 spares")
    parser.add_argument("--late", nargs="*", default=[], help="base nets that start the worst paths into them")
    parser.add_argument("--prefix", default="eco_dbid")
    parser.add_argument("--out", help="patch data for eco/spare_patch.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.sites and not arguments.out:
        sys.exit("--sites needs --out for the patch data")
    work = Path(arguments.report).resolve().parent
    work.mkdir(parents=True, exist_ok=True)
    sites = read_sites(arguments.sites) if arguments.sites else None
    # Only kinds with SLVT spares, which stand at the collision logic, so
    # that no gate has to take a kind that stands only on the grid.
    if sites is not None:
        functions = sorted({spare["kind"][0] for spare in sites["spare"] if spare["kind"][2] == "SL"})
    else:
        functions = arguments.kinds.split()
    ports = read_ports(arguments.cone)

    # A kind that the mapping uses more often than the base has free spares
    # of it is left out and the logic mapped again; the two-input gates and
    # the inverter always stay.
    mapped_functions = sorted(set(functions) | {"INV", "BUF"})
    left_out = []
    while True:
        logic = Logic(map_cone(arguments.cone, arguments.liberty, mapped_functions, work), ports)
        if sites is None:
            break
        needed = Counter(gate["function"] for gate in logic.gates.values())
        free = Counter(spare["kind"][0] for spare in sites["spare"])
        short = [function for function, count in needed.items()
                 if count > free[function] and function not in ("INV", "NAND2", "NOR2")]
        if not short:
            break
        left_out += short
        mapped_functions = [function for function in mapped_functions if function not in short]
    if left_out:
        print(f"mapped again without {' '.join(sorted(left_out))}, which had too few free spares")
    critical_sinks = [port for port, (kind_name, label) in ports.items() if kind_name == "sink"
                      and any(matches(label[0], pattern) for pattern in arguments.critical)]
    if arguments.critical and not critical_sinks:
        sys.exit(f"no changed register matches {arguments.critical}")
    critical = logic.fan_in(logic.sinks[port] for port in critical_sinks)
    leaves = {label[0] for kind_name, label in ports.values() if kind_name == "leaf"}
    for net in arguments.late:
        if net not in leaves:
            sys.exit(f"the cone reads no base net {net}")
    chain = logic.chain([logic.sinks[port] for port in critical_sinks], set(arguments.late))
    depth = logic.depths(set(arguments.late))
    report = [f"cone: {arguments.cone}", f"spare kinds: {' '.join(functions)}",
              f"late base nets: {' '.join(arguments.late) or 'none'}", ""] + count_report(logic, critical, chain)
    if sites is None:
        Path(arguments.report).write_text("\n".join(report) + "\n")
        print("\n".join(report))
        return 0

    # DATABASE NETS
    # Base leaves by their database net; new register outputs are the spare
    # flops' QN nets; every net that a mapped gate drives is new.
    net_names = {}
    new_nets = []
    port_buffers = []

    def new_net():
        name = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    fixed = {}
    for port, (kind_name, label) in ports.items():
        if kind_name == "leaf":
            if label[0] in sites["leaf"]:
                net, x, y = sites["leaf"][label[0]]
                net_names[port] = net
                fixed[port] = (x, y)
            elif label[0] in sites["unread"]:
                port_net, x, y = sites["unread"][label[0]]
                net_names[port] = new_net()
                port_buffers.append({"name": f"port:{label[0]}", "port": label[0], "input": port_net,
                                     "output_port": port, "point": (x, y)})
            else:
                sys.exit(f"the spare sites have no base net {label[0]}")
        elif kind_name == "state":
            if label[0] not in sites["flop"]:
                sys.exit(f"the spare sites have no spare flop {label[0]}")
            master, x, y, output = sites["flop"][label[0]]
            net_names[port] = output if output != "-" else new_net()
            fixed[port] = (x, y)
    for name, gate in sorted(logic.gates.items()):
        net_names[gate["output"]] = new_net()

    sink_points = {}
    for port, (kind_name, label) in ports.items():
        if kind_name != "sink":
            continue
        if (label[0], label[1]) in sites["sink"]:
            sink_points[port] = sites["sink"][(label[0], label[1])]
        elif label[0] in sites["flop"]:
            sink_points[port] = sites["flop"][label[0]][1:3]
        else:
            sys.exit(f"the spare sites have no register {label[0]}")

    # IDEAL PLACES
    # As the all-layer patch placed its new cells: at the mean of what each
    # joins, the driver of a base net or every other pin of a new net, in
    # passes until the cells have settled. A stage of the deepest paths
    # weighs its deepest inputs as much as all its side inputs together, and
    # its loads on those paths as much again, so that the stages line up
    # between the late base net and the register instead of being drawn to
    # the side inputs.
    members = {}
    for name, gate in logic.gates.items():
        for pin, net in gate["inputs"].items():
            members.setdefault(net, []).append(("gate", name))
        members.setdefault(gate["output"], []).append(("gate", name))
    for port, net in logic.sinks.items():
        members.setdefault(net, []).append(("sink", port))
    for buffer in port_buffers:
        members.setdefault(buffer["output_port"], []).append(("buffer", buffer["name"]))

    positions = {buffer["name"]: buffer["point"] for buffer in port_buffers}

    def point_of(member):
        what, name = member
        if what == "sink":
            return sink_points[name]
        return positions.get(name)

    def is_new(net):
        return net in logic.driver or any(b["output_port"] == net for b in port_buffers)

    def is_driver(member, net):
        return member[0] == "buffer" or logic.driver.get(net) == member[1]

    def on_chain(member, net):
        what, name = member
        if what == "sink":
            return name in critical_sinks
        return what == "gate" and net in chain.get(name, ())

    def connections(name, gate):
        """Points that a gate joins: side inputs, deepest inputs and loads on the deepest paths."""
        deepest = chain.get(name, set())
        sides, inputs, loads = [], [], []
        for net in gate["inputs"].values():
            if not is_new(net):
                (inputs if net in deepest else sides).append(fixed[net])
                continue
            for member in members[net]:
                if member != ("gate", name):
                    (inputs if net in deepest and is_driver(member, net) else sides).append(point_of(member))
        for member in members[gate["output"]]:
            if member != ("gate", name):
                (loads if name in chain and on_chain(member, gate["output"]) else sides).append(point_of(member))
        return tuple([point for point in group if point is not None] for group in (sides, inputs, loads))

    def relax(pinned):
        for name, place in pinned.items():
            positions[name] = place
        for _ in range(200):
            moved = 0.0
            for name, gate in sorted(logic.gates.items()):
                if name in pinned:
                    continue
                sides, inputs, loads = connections(name, gate)
                weight = CHAIN_WEIGHT * max(len(sides), 1) if name in chain else 1.0
                points = [(point, 1.0) for point in sides] + [(point, weight / len(inputs)) for point in inputs]
                points += [(point, weight / len(loads)) for point in loads]
                if not points:
                    continue
                total = sum(weight for point, weight in points)
                place = (sum(point[0] * weight for point, weight in points) / total,
                         sum(point[1] * weight for point, weight in points) / total)
                moved = max(moved, manhattan(place, positions[name]) if name in positions else float("inf"))
                positions[name] = place
            if moved < 0.01:
                break

    relax({})
    for name in logic.gates:
        if name not in positions:
            sys.exit(f"mapped gate {name} joins nothing that is placed")

    # SPARES
    items = []
    for name, gate in sorted(logic.gates.items()):
        function = gate["function"]
        drive = kind(gate["master"])[1]
        drives = [s["kind"][1] for s in sites["spare"] if s["kind"][0] == function and s["kind"][2] == "SL"]
        best = max([d for d in drives if d <= 2] or [drive])
        role = "chain" if name in chain else "path" if name in critical else None
        items.append({"name": name, "function": function, "drive": drive, "best_drive": best, "role": role})
    for buffer in port_buffers:
        drives = [s["kind"][1] for s in sites["spare"] if s["kind"][0] == "BUF"]
        items.append({"name": buffer["name"], "function": "BUF", "drive": min(drives or [2.0]), "best_drive": 0,
                      "role": None})

    # DEEPEST PATHS
    # Their stages take spares first, by the wire along the paths and not by
    # the distance from an ideal place, so that a stage anywhere in the box
    # between its neighbours adds nothing and the path runs one way. A leg
    # counts once for every changed register behind it. Side inputs arrive
    # earlier and count a tenth; at a quarter they drew a trunk stage back
    # west onto an x1 spare.
    stages = sorted((item for item in items if item["role"] == "chain"),
                    key=lambda item: depth[logic.gates[item["name"]]["output"]])
    reach = {}

    def registers_behind(name):
        if name not in reach:
            output = logic.gates[name]["output"]
            found = {m[1] for m in members[output] if m[0] == "sink" and m[1] in critical_sinks}
            for member in members[output]:
                if member[0] == "gate" and on_chain(member, output):
                    found |= registers_behind(member[1])
            reach[name] = found
        return reach[name]

    by_name = {item["name"]: item for item in stages}
    point_legs = {name: [] for name in by_name}
    stage_legs = []
    side_points = {}
    for name in by_name:
        gate = logic.gates[name]
        side_points[name] = connections(name, gate)[0]
        weight = len(registers_behind(name))
        for net in sorted(chain[name]):
            if net in logic.driver:
                stage_legs.append((logic.driver[net], name, weight))
            elif is_new(net):
                point_legs[name] += [(point_of(m), weight) for m in members[net] if is_driver(m, net)]
            else:
                point_legs[name].append((fixed[net], weight))
        for port in registers_behind(name):
            if logic.sinks[port] == gate["output"]:
                point_legs[name].append((sink_points[port], 1))

    def own_cost(name, spare):
        place = (spare["x"], spare["y"])
        total = stage_penalty(by_name[name], spare)
        total += sum(weight * manhattan(place, point) for point, weight in point_legs[name])
        return total + SIDE_SHARE * sum(manhattan(place, point) for point in side_points[name])

    def stage_total(choice):
        total = sum(own_cost(name, spare) for name, spare in choice.items())
        for driver, load, weight in stage_legs:
            start = choice[driver]
            end = choice[load]
            total += weight * manhattan((start["x"], start["y"]), (end["x"], end["y"]))
        return total

    # Each stage hangs from the stage that drives its first deepest input,
    # so the stages form a tree from the late nets, which is solved exactly.
    # Other legs between stages and a spare taken twice are left to the
    # moves that follow.
    parent = {name: None for name in by_name}
    for driver, load, weight in stage_legs:
        if parent[load] is None:
            parent[load] = (driver, weight)
    candidates = {name: [s for s in sites["spare"] if s["kind"][0] == item["function"]
                         and s["kind"][1] >= item["drive"]] for name, item in by_name.items()}
    stage_choice = place_tree([item["name"] for item in stages], parent, candidates, own_cost)
    stage_moves = improve(candidates, stage_total, stage_choice)

    # The other gates' ideal places follow the stages to their spares.
    ideal_stages = {item["name"]: positions[item["name"]] for item in stages}
    relax({name: (spare["x"], spare["y"]) for name, spare in stage_choice.items()})
    positions.update(ideal_stages)

    # OTHER GATES
    choice = dict(stage_choice)
    taken = {spare["name"] for spare in stage_choice.values()}
    greedy_worst = 0.0
    shortages = []
    rest = [item for item in items if item["role"] != "chain"]
    for function in sorted({item["function"] for item in rest}):
        group = [item for item in rest if item["function"] == function]
        spares = [s for s in sites["spare"] if s["kind"][0] == function and s["name"] not in taken]
        if len(spares) < len(group):
            shortages.append(f"{function}: {len(group)} needed, {len(spares)} free")
            continue
        result = assign(group, spares, positions)
        if result is None:
            shortages.append(f"{function}: {len(group)} needed, no spare of enough drive for every one")
            continue
        greedy = assign_greedy(group, spares, positions)
        greedy_worst = max(greedy_worst, greedy if greedy is not None else float("inf"))
        for item, index in zip(group, result):
            choice[item["name"]] = spares[index]
    if shortages:
        sys.exit("not enough spare cells: " + "; ".join(shortages))

    # PATCH DATA
    def net_of(net):
        return net_names[net]

    lines = ["# Generated by eco/spare_map.py from the cone module of eco/cone_copy.py and the",
             "# spare sites of the base; make writes it again whenever either changes.",
             f"#   cone: {arguments.cone}", f"#   sites: {arguments.sites}", "",
             "# NEW NETS", "set spare_nets {"]
    lines += [f"  {{{name}}}" for name in new_nets]
    lines += ["}", "", "# SPARE GATES", "# spare, master, connections", "set spare_gates {"]
    table = []
    for name, gate in sorted(logic.gates.items()):
        spare = choice[name]
        connections = [f"{pin} {{{net_of(net)}}}" for pin, net in sorted(gate["inputs"].items())]
        connections.append(f"Y {{{net_of(gate['output'])}}}")
        lines.append(f"  {{{spare['name']}}} {spare['master']} {{{' '.join(connections)}}}")
        ideal = positions[name]
        distance = abs(ideal[0] - spare["x"]) + abs(ideal[1] - spare["y"])
        role = "chain" if name in chain else "yes" if name in critical else ""
        table.append((name, gate["function"], spare["master"], spare["name"], distance, role, ideal))
    for buffer in port_buffers:
        spare = choice[buffer["name"]]
        lines.append(f"  {{{spare['name']}}} {spare['master']} "
                     f"{{A {{{buffer['input']}}} Y {{{net_names[buffer['output_port']]}}}}}")
        ideal = buffer["point"]
        distance = abs(ideal[0] - spare["x"]) + abs(ideal[1] - spare["y"])
        table.append((buffer["name"], "BUF", spare["master"], spare["name"], distance, "", ideal))
    lines += ["}", "", "# SPARE FLOPS", "# flop, pin, net", "set spare_flops {"]
    sink_lines = []
    for port, net in sorted(logic.sinks.items(), key=lambda item: int(item[0].split("_")[1])):
        register, pin = ports[port][1]
        source = net_of(net)
        if register in sites["flop"]:
            lines.append(f"  {{{register}}} {pin} {{{source}}}")
        else:
            sink_lines.append(f"  {{{register}}} {pin} {{{source}}}")
    for port, (kind_name, label) in ports.items():
        if kind_name == "state" and sites["flop"][label[0]][3] == "-":
            lines.append(f"  {{{label[0]}}} QN {{{net_names[port]}}}")
    lines += ["}", "", "# REWIRED INPUTS", "# base register, pin, new source", "set spare_sinks {", *sink_lines, "}", ""]
    Path(arguments.out).write_text("\n".join(lines))

    # REPORT
    by_master = Counter(row[2] for row in table)
    report += ["", "spares used by master:"] + [f"  {master:<24} {count}" for master, count in sorted(by_master.items())]
    report += ["", f"{'gate':<10} {'kind':<6} {'spare':<34} {'master':<24} {'distance':>8}  path  ideal (um)"]
    for name, function, master, spare, distance, on_path, ideal in table:
        report.append(f"{name:<10} {function:<6} {spare:<34} {master:<24} {distance:8.2f}  "
                      f"{on_path:<5} {ideal[0]:.2f} {ideal[1]:.2f}")
    # NEW NETS
    # Half the perimeter of each new net's pins, on the spares' places.
    placed = {name: (spare["x"], spare["y"]) for name, spare in choice.items()}
    lengths = []
    for net, net_members in members.items():
        if not is_new(net):
            continue
        points = [sink_points[name] if what == "sink" else placed[name] for what, name in net_members]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        lengths.append((max(xs) - min(xs) + max(ys) - min(ys), net_names[net], len(points)))
    lengths.sort(reverse=True)
    report += ["", "longest new nets (half perimeter, um):"]
    report += [f"  {name:<18} {length:7.2f}  {pins} pins" for length, name, pins in lengths[:8]]
    report += [f"  total over {len(lengths)} new nets: {sum(item[0] for item in lengths):.1f} um"]

    distances = [row[4] for row in table]
    report += ["", f"distance from the ideal place (Manhattan): worst {max(distances):.2f} um, "
               f"mean {sum(distances) / len(distances):.2f} um over {len(distances)} gates; "
               f"a greedy assignment would give a worst of {greedy_worst:.2f} um",
               f"deepest paths: {len(stages)} stages, {stage_total(stage_choice):.1f} um of path wire and "
               f"penalties after {stage_moves} moves"]
    others = [row[4] for row in table if row[5] != "chain"]
    report += [f"gates off the deepest paths: worst {max(others):.2f} um, mean {sum(others) / len(others):.2f} um "
               f"from the ideal place over {len(others)} gates"]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(count_report(logic, critical, chain)))
    print("\n".join(report[-3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
