#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path

# LIBERTY

def read_liberty(paths):
    """Cell name -> {pin: (direction, function or None)}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
            start = cell_match.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            pins = {}
            for pin_match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("timing")[0])
                pins[pin_match.group(1)] = (direction.group(1) if direction else "input",
                                            function.group(1) if function else None)
            cells.setdefault(cell_match.group(1), pins)
    return cells


def function_to_python(function):
    """Liberty Boolean syntax as a Python expression over integers used as bit
    vectors: the pins are v['A'] and so on, and the result is masked later."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = token in ("(", "!") or re.match(r"\w", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"\w", previous)):
            out.append(" & ")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append(" & ")
        elif token == "+":
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "'":
            raise ValueError(f"postfix negation is not read: {function}")
        elif token in "01":
            out.append("-1" if token == "1" else "0")
        elif token in "()":
            out.append(token)
        else:
            out.append(f"v['{token}']")
        previous = token
    return "".join(out).strip()


class CellModel:
    """Pin directions and output functions of one master."""

    def __init__(self, name, pins):
        self.name = name
        self.inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        self.outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
        self.functions = {}
        self.texts = {}
        for pin in self.outputs:
            function = pins[pin][1]
            if function is None:
                continue
            names = set(re.findall(r"[A-Za-z_]\w*", function))
            if not names <= set(self.inputs):
                continue
            self.functions[pin] = (sorted(names), compile(function_to_python(function), name, "eval"))
            self.texts[pin] = function


# VERILOG

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def odb_name(token):
    """A Verilog identifier as OpenDB names it: escaped brackets in scalars."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        if "endmodule" in tokens:
            tokens = tokens[:tokens.index("endmodule")]
        self.cells = {}      # instance -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.aliases = []
        position = 0
        while position < len(tokens):
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "wire"):
                continue
            if head in ("input", "output"):
                self._ports(statement)
                continue
            if head == "assign":
                self.aliases.append((self._net(statement[1:statement.index("=")]),
                                     self._net(statement[statement.index("=") + 1:])))
                continue
            master = head
            instance = odb_name(statement[1])
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    close = index + 2
                    while True:
                        if statement[close] == "(":
                            depth += 1
                        elif statement[close] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        close += 1
                    expression = statement[index + 3:close]
                    if expression and expression[0] == "{":
                        # A bus pin of a macro, most significant bit first.
                        bits = self._concatenation(expression[1:-1])
                        for bit, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = net
                    else:
                        net = self._net(expression)
                        if net is not None:
                            pins[pin] = net
                    index = close + 1
                else:
                    index += 1
            self.cells[instance] = (master, pins)

    @classmethod
    def _concatenation(cls, tokens):
        bits = []
        current = []
        for token in tokens + [","]:
            if token == ",":
                bits.append(cls._net(current))
                current = []
            else:
                current.append(token)
        return bits

    @staticmethod
    def _net(tokens):
        if not tokens:
            return None
        if re.match(r"\d+'[bB][01]$", tokens[0]):
            return "1'b" + tokens[0][-1]
        name = odb_name(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            name += f"[{tokens[2]}]"
        return name

    def _ports(self, statement):
        width = None
        names = statement[1:]
        if names and names[0] == "[":
            close = names.index("]")
            msb, lsb = int(names[1]), int(names[3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            names = names[close + 1:]
        target = self.inputs if statement[0] == "input" else self.outputs
        for name in names:
            if name == ",":
                continue
            if width is None:
                target.append(odb_name(name))
            else:
                target.extend(f"{odb_name(name)}[{bit}]" for bit in width)


# SIMULATION
# Both netlists are simulated on the same random words: every port and every
# register or macro output of one name gets the same word in both. Nets with
# equal words are taken to carry the same function, and the equivalence
# check of the patched database is the proof. A net that depends on a
# register which only the ECO has is never matched, since random words
# would hardly ever switch the new logic on.
WIDTH = 16384
MASK = (1 << WIDTH) - 1
# A word with fewer ones or zeros than this says too little to match on.
INFORMATIVE = 24


def register_stem(instance):
    """A register's name without the Yosys cell suffix ($_SDFF_PN0_ and so on)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def pin_base(pin):
    return pin.split("[")[0]


def is_state(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeregfile", "fakeram"))


def is_buffer(master):
    return master.startswith(("BUF", "HB", "CKBUF"))


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


# Registers whose values the logic compares for equality get correlated
# words: in each sample such a register takes one of 64 shared values, so that
# two of them are equal in about one sample in 64. With independent words two
# 14-bit hashes are never equal in practice, no net behind their compares can
# be matched, and the whole lookup would be copied.
CORRELATED = []
SHARED_VALUES = 64


def free_word(key):
    name = key[1].replace("\\", "") if key[0] == "state" else ""
    width = next((w for pattern, w in CORRELATED if fnmatch.fnmatchcase(name, pattern)), None) if name else None
    if width is not None:
        bit = re.findall(r"\[(\d+)\]", name)
        index = int(bit[-1]) if bit else 0
        position = index % width
        register = (re.sub(r"\[\d+\]$", "", name), index // width)
        choice = [random.Random(repr(("choice", register, n))).getrandbits(WIDTH) for n in range(6)]
        word = 0
        for value in range(SHARED_VALUES):
            chosen = MASK
            for n in range(6):
                chosen &= choice[n] if value >> n & 1 else ~choice[n]
            word |= chosen & random.Random(repr(("shared", value, position))).getrandbits(WIDTH)
        return word
    return random.Random(repr(key)).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, models, tag, known=None, renamed=None, preset=None):
        self.netlist = netlist
        self.models = models
        self.renamed = renamed or {}
        self.tag = tag
        self.known = known
        self.free_keys = set()
        self.drivers = {}
        for instance, (master, pins) in netlist.cells.items():
            model = models.get(master)
            if model is None:
                continue
            for pin, net in pins.items():
                if pin_base(pin) in model.outputs:
                    self.drivers[net] = (instance, pin)
        for target, source in netlist.aliases:
            self.drivers.setdefault(target, ("=", source))
        self.values = {}
        self.novel = {}
        for name in netlist.inputs:
            self._free(name, ("port", name))
        for constant, value in (("1'b0", 0), ("1'b1", MASK)):
            self.values[constant] = value
            self.novel[constant] = False
        for net, (value, novel) in (preset or {}).items():
            self.values[net] = value
            self.novel[net] = novel
        for net in list(self.drivers) + netlist.outputs:
            self.value(net)

    def stem(self, instance):
        stem = register_stem(instance)
        return self.renamed.get(stem, stem)

    def _free(self, net, key):
        self.free_keys.add(key)
        self.values[net] = free_word(key)
        self.novel[net] = self.known is not None and key not in self.known

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self._free(current, ("undriven", self.tag, current))
                stack.pop()
                continue
            instance, pin = driver
            if instance == "=":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    self.novel[current] = self.novel[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.cells[instance]
            model = self.models[master]
            if is_state(master) or pin not in model.functions:
                self._free(current, ("state", self.stem(instance), pin))
                stack.pop()
                continue
            used, code = model.functions[pin]
            missing = [pins[p] for p in used if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p]] if p in pins else 0 for p in used}
            self.values[current] = eval(code, {}, {"v": inputs}) & MASK
            self.novel[current] = any(self.novel[pins[p]] for p in used if p in pins)
            stack.pop()
        return self.values[net]


def informative(word):
    ones = bin(word).count("1")
    return min(ones, WIDTH - ones) >= INFORMATIVE


def sinks(netlist, models):
    """Data inputs of registers, macros and clock gates, as (instance, pin, net)."""
    for instance, (master, pins) in netlist.cells.items():
        if not is_state(master):
            continue
        for pin, net in pins.items():
            if pin_base(pin) in models[master].inputs and pin not in ("CLK", "wclk", "rclk", "SE", "SI"):
                yield instance, pin, net


# LEAF PROOF
def function_to_verilog(function, wires):
    """Liberty Boolean syntax as a Verilog expression over the given wires."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = token in ("(", "!") or re.match(r"\w", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"\w", previous)):
            out.append(" & ")
        if token == "'":
            raise ValueError(f"postfix negation is not read: {function}")
        out.append({"!": "~", "*": " & ", "+": " | ", "^": " ^ ", "0": "1'b0", "1": "1'b1",
                    "(": "(", ")": ")"}.get(token) or wires[token])
        previous = token
    return "".join(out)


def cone_module(prefix, starts, netlist, sim, models, follow, inputs, inverted=()):
    """The logic behind the nets starts as a module whose outputs are o_0 and
    on, cut at register and macro outputs, ports and undriven nets. Each cut
    takes the input of its key in inputs (a dict shared by both modules);
    a net in follow is taken as the net it maps to."""
    wires = {}
    body = []

    def key_input(key):
        return inputs.setdefault(key, f"x_{len(inputs)}")

    def wire(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in wires:
            wires[net] = f"{prefix}_{len(wires)}"
            stack.append(net)
        return wires[net]

    stack = []
    outputs = [wire(net) for net in starts]
    while stack:
        net = stack.pop()
        name_here = wires[net]
        source = follow.get(net)
        if source is not None:
            body.append(f"  assign {name_here} = {wire(source)};")
            continue
        driver = sim.drivers.get(net)
        if driver is None:
            key = ("port", net) if net in netlist.inputs else ("undriven", sim.tag, net)
            body.append(f"  assign {name_here} = {key_input(key)};")
            continue
        instance, pin = driver
        if instance == "=":
            body.append(f"  assign {name_here} = {wire(pin)};")
            continue
        master, pins = netlist.cells[instance]
        model = models[master]
        if is_state(master) or pin not in model.functions:
            body.append(f"  assign {name_here} = {key_input(('state', sim.stem(instance), pin))};")
            continue
        used, _ = model.functions[pin]
        names = {p: wire(pins[p]) if p in pins else "1'b0" for p in used}
        body.append(f"  assign {name_here} = {function_to_verilog(model.texts[pin], names)};")
    assigns = [f"  assign o_{index} = {'~' if index in inverted else ''}{out};" for index, out in enumerate(outputs)]
    return wires, body + assigns


def prove_leaves(folder, pairs, eco, eco_sim, base, base_sim, models, inserts, yosys, timeout):
    """Proves each (ECO net, base net, inverted) pair equal with yosys and
    returns the pairs whose proof failed. Anything else than a proof or a
    failed proof of every pair stops the script."""
    import subprocess
    folder.mkdir(parents=True, exist_ok=True)
    if not pairs:
        return []
    inputs = {}
    eco_wires, eco_body = cone_module("e", [p[0] for p in pairs], eco, eco_sim, models, inserts, inputs)
    base_wires, base_body = cone_module("b", [p[1] for p in pairs], base, base_sim, models, {}, inputs,
                                        {index for index, p in enumerate(pairs) if p[2]})
    ports = sorted(inputs.values(), key=lambda n: int(n[2:]))
    outs = [f"o_{index}" for index in range(len(pairs))]
    text = ["// Generated by eco/cone_copy.py: the leaves of one round of the leaf proof."]
    for module, wires, body in (("eco_leaves", eco_wires, eco_body), ("base_leaves", base_wires, base_body)):
        text.append(f"module {module} ({', '.join(ports + outs)});")
        text += [f"  input {port};" for port in ports] + [f"  output {out};" for out in outs]
        text += [f"  wire {w};" for w in wires.values()] + body + ["endmodule", ""]
    (folder / "leaves.v").write_text("\n".join(text))
    (folder / "pairs.txt").write_text("".join(f"o_{i} {e} {b}{' inverted' if inv else ''}\n"
                                              for i, (e, b, inv) in enumerate(pairs)))
    (folder / "prove.ys").write_text("read_verilog leaves.v\nequiv_make eco_leaves base_leaves equiv\n"
                                     "hierarchy -top equiv\nequiv_simple\nequiv_status\n")
    try:
        result = subprocess.run([yosys, "-q", "-l", "prove.log", "-s", "prove.ys"], cwd=folder,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        sys.exit(f"leaf proof: {yosys} not found")
    except subprocess.TimeoutExpired:
        sys.exit(f"leaf proof: yosys did not finish in {timeout} s ({folder})")
    log = (folder / "prove.log").read_text() if (folder / "prove.log").exists() else ""
    if result.returncode != 0:
        sys.exit(f"leaf proof: yosys stopped ({folder}/prove.log): {(result.stderr or log).strip()[-300:]}")
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*Of those cells (\d+) are proven and (\d+) are unproven",
                        log)
    if summary is None:
        sys.exit(f"leaf proof: no equiv_status summary in {folder}/prove.log")
    found, proven, unproven = map(int, summary.groups())
    if found != len(pairs):
        sys.exit(f"leaf proof: {found} equivalence points for {len(pairs)} leaves ({folder}/prove.log)")
    failed = sorted({int(m) for m in re.findall(r"Unproven \$equiv [^\n]*?\\o_(\d+)", log)})
    if len(failed) != unproven or proven + unproven != found:
        sys.exit(f"leaf proof: {unproven} unproven leaves in the summary, {len(failed)} named ({folder}/prove.log)")
    return [pairs[index] for index in failed]


# TIE CELLS
# A constant that the RTL builds from its own tie cells keeps their names in
# both netlists, and a revision change moves a bit's loads from one tie cell
# to its twin of the other value. Each move is found here and applied to the
# base before the simulation, so that those loads are not taken as changed.
# The flow's own tie cells (synthesis names such as _87294_) are not paired.
def tie_output(netlist, instance, models):
    master, pins = netlist.cells[instance]
    for pin in models[master].outputs:
        if pin in pins:
            return pin, pins[pin]
    return models[master].outputs[0], None


def move_ties(base, eco, models):
    def read_nets(netlist):
        nets = set(netlist.outputs)
        for master, pins in netlist.cells.values():
            model = models.get(master)
            if model is not None:
                nets.update(net for pin, net in pins.items() if pin_base(pin) in model.inputs)
        return nets

    base_read = read_nets(base)
    eco_read = read_nets(eco)
    named = [i for i, (m, _) in eco.cells.items() if is_tie(m) and not re.match(r"^_\d+_$", i)]
    missing = [i for i in named if i not in base.cells]
    if missing:
        sys.exit(f"tie cells of the ECO synthesis missing from the base netlist: {sorted(missing)[:8]}")
    released = []
    taken = []
    for instance in named:
        in_base = tie_output(base, instance, models)[1] in base_read
        in_eco = tie_output(eco, instance, models)[1] in eco_read
        if in_base and not in_eco:
            released.append(instance)
        elif in_eco and not in_base:
            taken.append(instance)

    # The twins of one bit share the indices in their names.
    def key(instance):
        return tuple(re.findall(r"\d+", instance))

    moves = []
    for instance in released:
        twins = [t for t in taken if key(t) == key(instance) and base.cells[t][0][:5] != base.cells[instance][0][:5]]
        if len(twins) != 1:
            sys.exit(f"tie cell {instance} loses its loads, and {len(twins)} tie cells of the other value "
                     f"with the same indices gain loads")
        moves.append((instance, twins[0]))
    if len(moves) != len(taken) or len({t for _, t in moves}) != len(taken):
        sys.exit(f"{len(taken)} tie cells gain loads, {len(moves)} pair with one that loses them")
    for old, new in moves:
        old_pin, net = tie_output(base, old, models)
        new_pin, _ = tie_output(base, new, models)
        del base.cells[old][1][old_pin]
        base.cells[new][1][new_pin] = net
    return moves


def write_verilog(path, eco, models, arguments, changed, added, new_cells, inverted, leaves, new_nets):
    """The new logic as a module: base nets and new register outputs in,
    the changed and new register inputs out. The port of each is named in a
    comment, which eco/spare_map.py reads."""
    names = {}
    ports = []
    comments = []
    counts = {}

    def port(key, kind, label):
        if key not in names:
            names[key] = f"{kind}_{counts.setdefault(kind, 0)}"
            counts[kind] += 1
            ports.append((kind, names[key]))
            comments.append(f"// {kind} {names[key]} {label}")
        return names[key]

    for net, base_net in sorted(leaves.items(), key=lambda item: item[1]):
        names[net] = port(("base", base_net), "leaf", base_net)
    for net, base_net in sorted(inverted.items(), key=lambda item: item[1]):
        port(("base", base_net), "leaf", base_net)
    for instance in added:
        master, pins = eco.cells[instance]
        if pins.get("QN") in new_nets:
            names[pins["QN"]] = port(("state", instance), "state", f"{instance} QN")

    def wire(net):
        if net not in names:
            names[net] = f"n_{counts.setdefault('n', 0)}"
            counts["n"] += 1
        return names[net]

    lines = []
    assigns = []
    sinks = [(base_instance, pin, net) for instance, pin, net, base_instance in changed
             if base_instance is not None] + [(i, "D", eco.cells[i][1]["D"]) for i in added]
    for instance, pin, net in sinks:
        name = port(("sink", instance, pin), "sink", f"{instance} {pin}")
        assigns.append(f"  assign {name} = {wire(net)};")
    for index, instance in enumerate(new_cells):
        master, pins = eco.cells[instance]
        connections = ", ".join(f".{pin}({wire(pins[pin])})" for pin in models[master].inputs + models[master].outputs
                                if pin in pins)
        lines.append(f"  {master} g_{index} ({connections});")
    for index, (net, base_net) in enumerate(inverted.items()):
        lines.append(f"  {arguments.inverter} i_{index} (.A({names[('base', base_net)]}), .Y({wire(net)}));")

    declared = sorted({n for n in names.values() if n.startswith("n_")}, key=lambda n: int(n[2:]))
    text = ["// Generated by eco/cone_copy.py from the ECO synthesis and the base netlist.", *comments,
            f"module eco_cone ({', '.join(name for _, name in ports)});"]
    text += [f"  {'output' if kind == 'sink' else 'input'} {name};" for kind, name in ports]
    text += [f"  wire {name};" for name in declared]
    text += lines + assigns + ["endmodule", ""]
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Write the cone data of a netlist ECO for eco/netlist_patch.tcl "
                                     "and eco/spare_map.py.")
    parser.add_argument("--eco", required=True, help="netlist of the ECO synthesis")
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_dbid")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="outputs that the base netlist alone drives (scan)")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers whose inputs change only under a condition that random words miss")
    parser.add_argument("--insert", nargs="*", default=[],
                        help="NEW=OLD: an ECO net that takes over every load of the base's twin of the ECO net "
                             "OLD; NAME[*] on both pairs their bits")
    parser.add_argument("--correlated", nargs="*", default=[],
                        help="PATTERN=WIDTH: registers whose values of WIDTH bits are compared for equality")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys", help="yosys, for the leaf proof")
    parser.add_argument("--proof-rounds", type=int, default=8)
    parser.add_argument("--proof-timeout", type=int, default=3600, help="seconds for one round of the leaf proof")
    parser.add_argument("--verilog", help="also write the new logic as a module, for mapping onto spare cells")
    arguments = parser.parse_args()

    for item in arguments.correlated:
        pattern, _, width = item.rpartition("=")
        if not pattern or not width.isdigit():
            sys.exit(f"--correlated wants PATTERN=WIDTH, not {item}")
        CORRELATED.append((pattern, int(width)))
    models = {name: CellModel(name, pins) for name, pins in read_liberty([Path(p) for p in arguments.liberty]).items()}
    eco = Netlist(arguments.eco)
    base = Netlist(arguments.base)
    tie_moves = move_ties(base, eco, models)
    base_sim = Simulation(base, models, "base")

    # SPARE FLOPS
    # A base flop whose D is tied and whose output feeds only scan inputs,
    # through hold buffers or not, is a spare, kept for a register that only
    # the ECO has. It counts as new: its output word is no base function, so
    # that logic which reads it is never matched to a base net.
    readers = {}
    for instance, (master, pins) in base.cells.items():
        model = models.get(master)
        if model is None:
            continue
        for pin, net in pins.items():
            if pin_base(pin) in model.inputs:
                readers.setdefault(net, []).append((instance, pin))
    base_outputs = set(base.outputs)

    def scan_only(net, depth=0):
        if net in base_outputs or depth > 16:
            return False
        for instance, pin in readers.get(net, []):
            master, pins = base.cells[instance]
            if pin == "SI":
                continue
            if not is_buffer(master) or not all(scan_only(n, depth + 1) for p, n in pins.items()
                                                if p in models[master].outputs):
                return False
        return True

    spares = set()
    for instance, (master, pins) in base.cells.items():
        if not is_state(master) or pins.get("D") is None:
            continue
        if base_sim.values.get(pins["D"]) in (0, MASK) and all(
                scan_only(net) for pin, net in pins.items() if pin in models[master].outputs):
            spares.add(base_sim.stem(instance))
    base_sim.free_keys = {key for key in base_sim.free_keys if not (key[0] == "state" and key[1] in spares)}

    # Registers that Yosys left unnamed get their base names through the
    # words on their inputs.
    def unnamed(netlist):
        return {i: p for i, (m, p) in netlist.cells.items() if is_state(m) and re.match(r"^_\d+_$", i)}

    first = Simulation(eco, models, "eco", base_sim.free_keys)
    renamed = {}
    base_unnamed = {base_sim.values[p["D"]]: i for i, p in unnamed(base).items() if "D" in p}
    for instance, pins in unnamed(eco).items():
        match = base_unnamed.get(first.values.get(pins.get("D")))
        if match is not None:
            renamed[instance] = match
    eco_sim = Simulation(eco, models, "eco", base_sim.free_keys, renamed) if renamed else first

    # INSERTED NETS
    # A net that the ECO puts in front of every load of a base net is
    # simulated, for the logic behind it, as the net it replaces. That logic
    # then matches the base and stays, only the inserted cone is copied, and
    # the base net's loads move onto the new net.
    inserts = {}
    for item in arguments.insert:
        new, _, old = item.partition("=")
        if not new or not old:
            sys.exit(f"--insert wants NEW=OLD, not {item}")
        if new.endswith("[*]") != old.endswith("[*]"):
            sys.exit(f"--insert pairs a bus with a bit: {item}")
        if new.endswith("[*]"):
            # Bits of a kept bus are escaped names of their own, NAME\[N\].
            pattern = re.compile(re.escape(new[:-3]) + r"\\\[(\d+)\\\]$")
            bits = sorted(int(m.group(1)) for m in map(pattern.match, eco_sim.drivers) if m)
            pairs = [(f"{new[:-3]}\\[{b}\\]", f"{old[:-3]}\\[{b}\\]") for b in bits]
        else:
            pairs = [(new, old)]
        if not pairs:
            sys.exit(f"no ECO net {new}")
        for new_net, old_net in pairs:
            if new_net not in eco_sim.drivers or old_net not in eco_sim.values:
                sys.exit(f"ECO net {new_net} or {old_net} is missing")
            inserts[new_net] = old_net
    eco_real = eco_sim
    if inserts:
        eco_sim = Simulation(eco, models, "eco", base_sim.free_keys, renamed,
                             {new: (eco_real.values[old], eco_real.novel[old]) for new, old in inserts.items()})

    base_registers = {base_sim.stem(i): i for i, (m, _) in base.cells.items()
                      if is_state(m) and base_sim.stem(i) not in spares}

    # CHANGED INPUTS
    # A new register that nothing reads is left out, as the base flow left
    # out its own unread flit bits.
    read_nets = set()
    for instance, (master, pins) in eco.cells.items():
        model = models.get(master)
        for pin, net in pins.items():
            if model is not None and pin_base(pin) in model.inputs and pin != "SI":
                read_nets.add(net)
    read_nets.update(eco.outputs)
    forced = set(arguments.changed)
    changed = []
    added = []
    skipped = []
    for instance, pin, net in sinks(eco, models):
        stem = eco_sim.stem(instance)
        base_instance = base_registers.get(stem)
        if base_instance is None and not any(n in read_nets for p, n in eco.cells[instance][1].items()
                                             if p in models[eco.cells[instance][0]].outputs):
            skipped.append(instance)
            continue
        if base_instance is None:
            if instance not in added:
                added.append(instance)
            changed.append((instance, pin, net, None))
            continue
        base_net = base.cells[base_instance][1].get(pin)
        if base_net is None or eco_sim.novel[net] or base_sim.values[base_net] != eco_sim.values[net] \
                or stem in forced:
            changed.append((instance, pin, net, base_instance))
    unknown = forced - {eco_sim.stem(c[0]) for c in changed}
    if unknown:
        sys.exit(f"no register named {sorted(unknown)}")
    for port in eco.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if eco_sim.novel[port] or base_sim.values.get(port) != eco_sim.values[port]:
            sys.exit(f"output {port} changes outside a register, which this script does not handle")

    # LEAVES
    # A base net serves as a leaf if its word equals the ECO net's. The
    # logical source is preferred to a buffer or a hold cell after it.
    base_by_word = {}
    for port in base.inputs:
        base_by_word.setdefault(base_sim.values[port], ((False,) * 4 + ("",), port))
    for net, word in base_sim.values.items():
        if net.startswith("1'b") or net not in base_sim.drivers or not informative(word):
            continue
        instance, pin = base_sim.drivers[net]
        master = base.cells[instance][0] if instance != "=" else ""
        rank = (is_buffer(master), net.startswith("net"), net.startswith("_"), len(net), net)
        if word not in base_by_word or rank < base_by_word[word][0]:
            base_by_word[word] = (rank, net)

    base_nets = set(base_sim.values)

    # The cone of a named register is copied down to ports and register
    # outputs, because the words cannot tell which of its nets changed. A
    # net that another cone took as a leaf is then copied too, and both
    # cones use the copy. A refused net is never a leaf: its proof failed.
    def match(refused):
        new_cells = {}       # ECO instance -> None
        new_nets = {}        # ECO net -> name in the database
        leaves = {}          # ECO net -> base net
        inverted = {}        # ECO net -> base net it is the complement of
        visited = set()

        def name_for(net):
            if re.match(r"^_\d+_$", net) or net.startswith("1'b") or net in base_nets:
                return f"{arguments.prefix}_net_{len(new_nets)}"
            return net

        def resolve(net, strict=False):
            if (net, strict) in visited or (net, True) in visited:
                return
            visited.add((net, strict))
            word = eco_sim.values[net]
            driver = eco_sim.drivers.get(net)
            if net in inserts:
                new_nets.setdefault(net, name_for(net))
                instance, pin = driver
                master, pins = eco.cells[instance]
                new_cells[instance] = None
                for input_pin in models[master].inputs:
                    if input_pin in pins:
                        resolve(pins[input_pin])
                return
            if net in eco.inputs and word in base_by_word and net not in refused:
                leaves[net] = base_by_word[word][1]
                return
            if driver is None or driver[0] == "=":
                sys.exit(f"{net} has no driving cell in the ECO synthesis")
            instance, pin = driver
            master, pins = eco.cells[instance]
            constant = not models[master].inputs and not is_state(master)
            free = is_state(master) or pin not in models[master].functions
            if not eco_sim.novel[net] and not constant and net not in refused \
                    and (free or (informative(word) and not strict)):
                if word in base_by_word:
                    leaves[net] = base_by_word[word][1]
                    return
                if (~word & MASK) in base_by_word:
                    inverted[net] = base_by_word[~word & MASK][1]
                    new_nets.setdefault(net, name_for(net))
                    return
            leaves.pop(net, None)
            inverted.pop(net, None)
            new_nets.setdefault(net, name_for(net))
            if is_state(master):
                if eco_sim.stem(instance) in base_registers:
                    sys.exit(f"{net} comes from {instance}, which the base has, but differs")
                return
            new_cells[instance] = None
            for input_pin in models[master].inputs:
                if input_pin in pins:
                    resolve(pins[input_pin], strict)

        for instance, _, net, _ in changed:
            resolve(net, eco_sim.stem(instance) in forced)
        for net in inserts:
            resolve(net)
        return new_cells, new_nets, leaves, inverted

    # LEAF PROOF
    # Equal words do not prove a leaf: a net of the ECO that differs from its
    # base twin only under a condition that random words never reach (a
    # phase decode, an identifier compare) looks equal to it. Each leaf is
    # proved equal to its ECO net, over register outputs and ports of one
    # name, with the inserted nets taken as the nets they replace, as in the
    # matching. A leaf whose proof fails is refused and its cone matched
    # again, until every leaf is proved.
    proof_dir = Path(arguments.out).with_suffix(".proof")
    refused = set()
    for proof_round in range(1, arguments.proof_rounds + 1):
        new_cells, new_nets, leaves, inverted = match(refused)
        pairs = [(net, base_net, False) for net, base_net in leaves.items()] + \
                [(net, base_net, True) for net, base_net in inverted.items()]
        failed = prove_leaves(proof_dir / f"round{proof_round}", pairs, eco, eco_sim, base, base_sim, models,
                              inserts, arguments.yosys, arguments.proof_timeout)
        print(f"leaf proof, round {proof_round}: {len(pairs) - len(failed)} of {len(pairs)} leaves proved"
              + (f", refused: {' '.join(f'{n}={b}' for n, b, _ in failed)}" if failed else ""))
        if not failed:
            break
        refused.update(net for net, _, _ in failed)
    else:
        sys.exit(f"leaves still unproved after {arguments.proof_rounds} rounds of the leaf proof")

    # The replaced net may be read only inside the inserted cones, and its
    # base twin gives up every load.
    eco_readers = {}
    for instance, (master, pins) in eco.cells.items():
        model = models.get(master)
        for pin, net in pins.items():
            if model is not None and pin_base(pin) in model.inputs:
                eco_readers.setdefault(net, []).append(instance)
    base_readers = {}
    for instance, (master, pins) in base.cells.items():
        model = models.get(master)
        for pin, net in pins.items():
            if model is not None and pin_base(pin) in model.inputs:
                base_readers.setdefault(net, []).append((instance, pin))
    moves = []
    for new, old in inserts.items():
        outside = [i for i in eco_readers.get(old, []) if i not in new_cells]
        if outside:
            sys.exit(f"{old} is read outside the inserted cone of {new}, by {outside[:4]}")
        if old not in leaves:
            sys.exit(f"{old} has no twin in the base netlist")
        base_net = leaves[old]
        if base_net in base.outputs:
            sys.exit(f"base net {base_net} drives an output port")
        for instance, pin in base_readers.get(base_net, []):
            moves.append((instance, pin, new, base_net))

    # The moved loads must carry the inserted net to every register and
    # macro input that keeps its base logic. A base that computes the
    # replaced function a second time, on a net of its own, would keep the
    # old function there. The new function differs from the old only in
    # samples that random words seldom reach, so both netlists take a fresh
    # word on the inserted net and on the base net it replaces.
    if inserts:
        fresh = {new: free_word(("inserted", new)) for new in inserts}
        eco_check = Simulation(eco, models, "eco", None, renamed, {new: (fresh[new], False) for new in inserts})
        moved = Simulation(base, models, "base", None, None,
                           {leaves[old]: (fresh[new], False) for new, old in inserts.items()})
        copied = {instance for instance, _, _, _ in changed}
        missed = []
        for instance, pin, net in sinks(eco, models):
            base_instance = base_registers.get(eco_sim.stem(instance))
            if instance in copied or base_instance is None or pin not in base.cells[base_instance][1]:
                continue
            if moved.value(base.cells[base_instance][1][pin]) != eco_check.values[net]:
                missed.append(f"{base_instance}/{pin}")
        if missed:
            sys.exit(f"{len(missed)} inputs keep the replaced function after the loads move, "
                     f"for instance {sorted(missed)[:4]}")

    # DEAD BASE CELLS
    # Cells of the base whose every load was an input that the ECO rewires.
    loads = {}
    for instance, (master, pins) in base.cells.items():
        model = models.get(master)
        if model is None:
            continue
        for pin, net in pins.items():
            if pin_base(pin) in model.inputs:
                loads.setdefault(net, set()).add((instance, pin))
    for port in base.outputs:
        loads.setdefault(port, set()).add(("port", port))
    used_leaves = set(leaves.values()) | set(inverted.values())
    pending = []
    for _, pin, _, base_instance in changed:
        if base_instance is not None:
            net = base.cells[base_instance][1][pin]
            loads[net].discard((base_instance, pin))
            pending.append(net)
    for instance, pin, _, base_net in moves:
        loads[base_net].discard((instance, pin))
        pending.append(base_net)
    dead = set()
    while pending:
        net = pending.pop()
        if loads.get(net) or net in used_leaves or net not in base_sim.drivers:
            continue
        instance = base_sim.drivers[net][0]
        master, pins = base.cells[instance]
        if instance in dead or is_state(master):
            continue
        if any(loads.get(n) for p, n in pins.items() if p in models[master].outputs):
            continue
        dead.add(instance)
        for p, n in pins.items():
            if p in models[master].inputs:
                loads[n].discard((instance, p))
                pending.append(n)

    # TCL DATA
    def describe_leaf(net):
        instance, pin = base_sim.drivers.get(net, ("port", net))
        if instance == "=":
            instance, pin = "port", net
        return f"{{{net}}} {{{instance}}} {pin}"

    def reference(net):
        if net in leaves:
            return "{" + leaves[net] + "}"
        return "{" + new_nets[net] + "}"

    lines = [
        "# Generated by eco/cone_copy.py; make writes it again whenever the ECO",
        "# synthesis or the base database changes.",
        f"#   ECO synthesis: {arguments.eco}",
        f"#   base netlist: {arguments.base}",
        "",
        "# BASE NETS",
        "# Each leaf and the pin that drives it in the base database, which the",
        "# patch checks before it connects anything.",
        "set eco_cone_leaves {",
    ]
    for base_net in sorted(used_leaves):
        lines.append(f"  {describe_leaf(base_net)}")
    lines += ["}", "", "# NEW REGISTERS", "# name, master in the ECO synthesis, clock source (a port, or the clock gate)",
              "set eco_cone_registers {"]
    for instance in added:
        master, pins = eco.cells[instance]
        clock = pins.get("CLK")
        driver = eco_sim.drivers.get(clock)
        source = clock if driver is None else driver[0]
        lines.append(f"  {{{instance}}} {master} {{{source}}}")
    lines += ["}", "", "# NEW NETS", "set eco_cone_nets {"]
    for net in new_nets.values():
        lines.append(f"  {{{net}}}")
    lines += ["}", "", "# NEW CELLS", "# name, master, connections", "set eco_cone_cells {"]
    index = 0
    for instance in new_cells:
        master, pins = eco.cells[instance]
        connections = [f"{pin} {reference(pins[pin])}" for pin in models[master].inputs + models[master].outputs
                       if pin in pins]
        lines.append(f"  {arguments.prefix}_{index} {master} {{{' '.join(connections)}}}")
        index += 1
    for net, base_net in inverted.items():
        lines.append(f"  {arguments.prefix}_{index} {arguments.inverter} {{A {{{base_net}}} Y {{{new_nets[net]}}}}}")
        index += 1
    for instance in added:
        master, pins = eco.cells[instance]
        output = pins.get("QN")
        connections = f"D {reference(pins['D'])}" + (f" QN {reference(output)}" if output in new_nets else "")
        lines.append(f"  {{{instance}}} {master} {{{connections}}}")
    lines += ["}", "", "# REWIRED INPUTS", "# base register, pin, new source", "set eco_cone_inputs {"]
    for instance, pin, net, base_instance in changed:
        if base_instance is not None:
            lines.append(f"  {{{base_instance}}} {pin} {reference(net)}")
    lines += ["}", "", "# MOVED LOADS", "# base cell, pin, new source, base net it leaves", "set eco_cone_moves {"]
    for instance, pin, new, base_net in moves:
        lines.append(f"  {{{instance}}} {pin} {reference(new)} {{{base_net}}}")
    lines += ["}", "", "# DEAD BASE CELLS", "# expected from the base netlist; the patch finds them itself",
              f"set eco_cone_dead {len(dead)}", "", "# TIE MOVES", "# tie cell whose loads move, tie cell that takes them",
              "set eco_cone_ties {"]
    for old, new in tie_moves:
        lines.append(f"  {{{old}}} {{{new}}}")
    lines += ["}", ""]
    Path(arguments.out).write_text("\n".join(lines))
    if arguments.verilog:
        write_verilog(arguments.verilog, eco, models, arguments, changed, added, new_cells, inverted, leaves, new_nets)

    print(f"unnamed ECO registers matched by their inputs: {len(renamed)}")
    print(f"new registers that nothing reads, left out: {len(skipped)}")
    print(f"registers: {len(added)} new, {len({c[3] for c in changed if c[3]})} with changed inputs")
    for instance, pin, net, base_instance in changed:
        print(f"  {'new' if base_instance is None else 'changed'} {base_instance or instance} {pin}")
    print(f"cells: {len(new_cells)} copied, {len(inverted)} inverters on base nets, {len(added)} registers, "
          f"{len(dead)} base cells dead; nets: {len(new_nets)} new, {len(used_leaves)} base leaves")
    print(f"tie cells whose loads move: {len(tie_moves)}; spare flops in the base: {len(spares)}")
    print(f"inserted nets: {len(inserts)}, taking {len(moves)} loads of base nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
