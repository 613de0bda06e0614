#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, main_guard, require_file, run, verdict

CHAINS = 8
CHAIN_CLOCK = {chain: "hn_clk" for chain in range(7)} | {7: "cfg_clk"}
KIT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(L|SL|R|SRAM)$")


# NETLIST READER
# Reads the flat structural Verilog that OpenROAD writes. Every net bit gets
# one name: 'bus[3]' for a bit of a declared bus, the bare text for an
# escaped identifier.

TOKEN = re.compile(r"\\(\S+)|(//[^\n]*|/\*.*?\*/)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, word, number, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        self.ports = {}         # port name -> (direction, bits)
        self.buses = {}         # declared name -> list of bit names
        self.cells = {}         # instance -> master
        self.pins = {}          # instance -> {pin: [bit, ...]}
        self.aliases = {}       # assigned bit -> source bit
        self.order = []         # instances in netlist order
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.parse()

    def next(self):
        if self.position >= len(self.stream):
            raise CheckError("netlist ends early")
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise CheckError(f"netlist: expected '{value}', found '{token[1]}'")

    def parse(self):
        while self.peek()[1] != "module":
            self.next()
        self.next()
        self.top = self.next()[1]
        self.expect("(")
        while self.next()[1] != ")":
            pass
        self.expect(";")
        while True:
            kind, value = self.next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind == "name":
                self.instance(value)
            else:
                raise CheckError(f"netlist: unexpected '{value}'")

    def declaration(self, kind):
        bits = None
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            self.expect(":")
            low = int(self.next()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.next()[1]
            members = [f"{name}[{index}]" for index in bits] if bits is not None else [name]
            if bits is not None:
                self.buses[name] = members
            if kind != "wire":
                self.ports[name] = (kind, members)
            if self.next()[1] == ";":
                break

    def expression(self):
        kind, value = self.next()
        if value == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next()[1] == "}":
                    return bits
        if kind == "number":
            if "'" not in value:
                raise CheckError(f"netlist: bare number {value} in a connection")
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            if self.peek()[1] == ":":
                self.next()
                low = int(self.next()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.buses.get(value, [value])

    def instance(self, master):
        name = self.next()[1]
        self.expect("(")
        connections = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.cells:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.cells[name] = master
        self.pins[name] = connections
        self.order.append(name)


# CELL VIEWS
def read_lef_pins(path, pins):
    """Fills pins[master][pin] = (direction, use) from one LEF file."""
    master = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[master][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None


def base_name(master):
    match = KIT_SUFFIX.match(master)
    return match.group(1) if match else master


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", base_name(master)) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINVDC)", base_name(master)) is not None


def is_scan_flop(master):
    return base_name(master).startswith("SDFH")


def is_reset_flop(master):
    return base_name(master).startswith("DFFASRHQN")


def is_sequential(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", base_name(master)) is not None


# TRACING
class Tracer:
    def __init__(self, netlist, lef_pins):
        self.netlist = netlist
        self.driver = {}
        for name, (direction, bits) in netlist.ports.items():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit)
        for name in netlist.order:
            master = netlist.cells[name]
            if master not in lef_pins:
                raise CheckError(f"no LEF view of {master} ({name})")
            for pin, bits in netlist.pins[name].items():
                # A macro's bus pins are single bits in its LEF.
                view = lef_pins[master].get(pin) or lef_pins[master].get(f"{pin}[0]")
                if view is None:
                    raise CheckError(f"{master} has no pin {pin} ({name})")
                if view[0] == "OUTPUT":
                    for bit in bits:
                        if bit in self.driver:
                            raise CheckError(f"net {bit} has two drivers")
                        self.driver[bit] = (name, pin)

    def net(self, instance, pin):
        bits = self.netlist.pins[instance].get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"{instance}/{pin} is not connected")
        return bits[0]

    def source(self, net, through_gates=False):
        """Walks back from a net through buffers, inverters and, for clocks,
        clock gates. Returns the first other driver, its inversions and the
        cells passed."""
        inverted = 0
        passed = []
        for _ in range(10000):
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net in ("1'b0", "1'b1"):
                return ("constant", net), inverted, passed
            if net not in self.driver:
                return None, inverted, passed
            instance, pin = self.driver[net]
            if instance == "port":
                return ("port", pin), inverted, passed
            master = self.netlist.cells[instance]
            if pin == "Y" and (is_buffer(master) or is_inverter(master)):
                inverted ^= is_inverter(master)
                passed.append(instance)
                net = self.net(instance, "A")
            elif through_gates and pin == "GCLK" and base_name(master).startswith("ICG"):
                passed.append(instance)
                net = self.net(instance, "CLK")
            else:
                return (instance, pin), inverted, passed
        raise CheckError(f"no end found behind net {net}")


def trace_chains(netlist, tracer, failures):
    chains = []
    chain_of = {}
    reset_reached = set()
    for chain in range(CHAINS):
        members = []
        inverters = 0
        net = f"scan_out[{chain}]"
        while True:
            found, inverted, _ = tracer.source(net)
            inverters += inverted
            if found is None:
                failures.append(f"chain {chain}: net {net} has no driver")
                break
            if found[0] == "port":
                if found[1] != f"scan_in[{chain}]":
                    failures.append(f"chain {chain} starts at port {found[1]}, not scan_in[{chain}]")
                break
            if found[0] == "constant":
                failures.append(f"chain {chain} is tied to {found[1]} behind {net}")
                break
            instance, pin = found
            master = netlist.cells[instance]
            if is_reset_flop(master):
                reset_reached.add(instance)
                failures.append(f"chain {chain} passes through reset synchronizer flop {instance}")
                break
            if not (is_scan_flop(master) and pin == "QN"):
                failures.append(f"chain {chain} is broken at {instance} ({master}/{pin})")
                break
            if instance in chain_of:
                failures.append(f"{instance} is reached twice, by chains {chain_of[instance]} and {chain}")
                break
            chain_of[instance] = chain
            members.append(instance)
            scan_input = netlist.pins[instance].get("SI", [])
            if len(scan_input) != 1:
                failures.append(f"chain {chain}: {instance}/SI is not connected")
                break
            net = scan_input[0]
        members.reverse()
        chains.append((members, inverters))
    return chains, chain_of, reset_reached


def check_structure(netlist, tracer, chains, chain_of, failures):
    scan_flops = [name for name in netlist.order if is_scan_flop(netlist.cells[name])]
    reset_flops = [name for name in netlist.order if is_reset_flop(netlist.cells[name])]
    other_flops = [name for name in netlist.order if is_sequential(netlist.cells[name])
                   and not is_scan_flop(netlist.cells[name]) and not is_reset_flop(netlist.cells[name])]

    off_chain = [name for name in scan_flops if name not in chain_of]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    if other_flops:
        failures.append(f"{len(other_flops)} flops are neither scan flops nor reset synchronizers, "
                        f"first {other_flops[0]} ({netlist.cells[other_flops[0]]})")

    clocks = {}
    for chain, (members, _) in enumerate(chains):
        domains = {}
        for flop in members:
            clock = netlist.pins[flop].get("CLK", [])
            found, inverted, _ = tracer.source(clock[0], through_gates=True) if len(clock) == 1 else (None, 0, [])
            root = found[1] if found and found[0] == "port" else "untraced"
            if inverted:
                root += " inverted"
            domains.setdefault(root, flop)
        clocks[chain] = sorted(domains)
        if len(domains) > 1:
            detail = ", ".join(f"{root} ({flop})" for root, flop in sorted(domains.items()))
            failures.append(f"chain {chain} mixes clock domains: {detail}")
        elif members and clocks[chain] != [CHAIN_CLOCK[chain]]:
            failures.append(f"chain {chain} is clocked from {clocks[chain][0]}, not {CHAIN_CLOCK[chain]}")
        if not members:
            failures.append(f"chain {chain} holds no flop")
        elif "first_stage" in members[-1]:
            failures.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
    return scan_flops, reset_flops, clocks


# CELL MODELS
# The kit ships Verilog for its RVT cells only; the L and SL cells of the
# netlist have the same function, so the RVT models are renamed. Timing
# checks go, and their delayed copies of the inputs are joined to the
# inputs. Flop and latch outputs get 1 ps of delay: the clock tree is zero
# delay in this simulation, so a flop on a short branch would otherwise
# change its output before a flop on a longer branch had sampled it.
def write_models(netlist, lef_pins, kit_dir, own_models, path):
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not kit_files:
        raise CheckError(f"no kit cell models in {kit_dir}")
    kit_text = "".join(open(name).read() for name in kit_files)
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule", kit_text, re.M | re.S)}
    primitives = {}
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive", kit_text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))

    parts = ["`timescale 1ps/1ps\n"]
    for master in sorted(set(netlist.cells.values())):
        if master in own_models:
            continue
        signals = [pin for pin, (_, use) in lef_pins[master].items() if use not in ("POWER", "GROUND")]
        if not signals:
            parts.append(f"module {master};\nendmodule\n")
            continue
        kit_name = base_name(master) + "_ASAP7_75t_R"
        if master not in modules and kit_name not in modules:
            raise CheckError(f"the kit has no model for {master}")
        text = modules.get(master) or modules[kit_name]
        text = re.sub(r"(//\s*Timing\b.*)?specify.*?endspecify", "", text, flags=re.S)
        ports = re.match(r"module \S+\s*\(([^)]*)\)", text).group(1).replace(" ", "").split(",")
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", text)) & set(ports))
        joins = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        text = re.sub(r"^endmodule", joins + "endmodule", text, flags=re.M)
        text = re.sub(r"^module \S+", f"module {master}", text)
        if is_sequential(master):
            text, count = re.subn(r"^(\s*)buf \(", r"\1buf #1 (", text, flags=re.M)
            if not count:
                raise CheckError(f"no output buffer found to delay in the model of {master}")
        parts.append(text + "\n")
    parts += [text + "\n" for text in primitives.values()]
    with open(path, "w") as handle:
        handle.write("".join(parts))


# SIMULATION
def simulate(arguments, chains, models, own_models, failures):
    work = arguments.out
    image = os.path.join(work, "scan.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", models, arguments.netlist,
         *own_models, arguments.testbench], os.path.join(work, "iverilog.log"), arguments.timeout)

    plusargs = [f"+bits={arguments.bits}", f"+seed={arguments.seed}"]
    for chain, (members, inverters) in enumerate(chains):
        plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={(len(members) + inverters) % 2}"]
    log = run(["vvp", "-n", image, *plusargs], os.path.join(work, "vvp.log"), arguments.timeout)

    if "SCAN SHIFT DONE" not in log:
        raise CheckError("the shift simulation stopped before its end, see vvp.log")
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)"
                             r" first (-?\d+)", log, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for chain in range(CHAINS):
        if chain not in results:
            raise CheckError(f"the shift simulation reported nothing for chain {chain}")
        length, compared, mismatches, unknown, first = results[chain]
        if compared != arguments.bits:
            failures.append(f"chain {chain}: {compared} bits compared, not {arguments.bits}")
        if mismatches or unknown:
            failures.append(f"chain {chain}: {mismatches} of {compared} bits wrong and {unknown} unknown "
                            f"after {length} shifts, first at cycle {first}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--macro-models", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--bits", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    def body():
        require_file(arguments.netlist, "netlist")
        require_file(arguments.testbench, "testbench")
        os.makedirs(arguments.out, exist_ok=True)
        netlist = Netlist(arguments.netlist)
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in netlist.ports:
                raise CheckError(f"the netlist has no port {port}")
        width = len(netlist.ports["scan_in"][1])
        if width != CHAINS or len(netlist.ports["scan_out"][1]) != CHAINS:
            raise CheckError(f"scan_in and scan_out are {width} bits wide, not {CHAINS}")

        platform = os.path.join(arguments.flow_home, "platforms", "asap7")
        lef_pins = {}
        lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
        if not lefs:
            raise CheckError(f"no standard-cell LEF in {platform}/lef")
        for master in set(netlist.cells.values()):
            lef = os.path.join(platform, "lef", f"{master}.lef")
            if os.path.isfile(lef):
                lefs.append(lef)
        for lef in lefs:
            read_lef_pins(lef, lef_pins)

        failures = []
        tracer = Tracer(netlist, lef_pins)
        chains, chain_of, reset_reached = trace_chains(netlist, tracer, failures)
        scan_flops, reset_flops, clocks = check_structure(netlist, tracer, chains, chain_of, failures)

        with open(os.path.join(arguments.out, "chains.tsv"), "w") as table:
            table.write("chain\tposition\tflop\n")
            for chain, (members, _) in enumerate(chains):
                for position, flop in enumerate(members):
                    table.write(f"{chain}\t{position}\t{flop}\n")
        for chain, (members, inverters) in enumerate(chains):
            ending = members[-1] if members else "-"
            print(f"chain {chain}: {len(members)} flops, {inverters} inverters, "
                  f"{' '.join(clocks.get(chain, []))}, ends on {ending}")
        lengths = [len(members) for members, _ in chains]
        shape = (f"{CHAINS} chains, {sum(lengths)} of {len(scan_flops)} scan flops, "
                 f"lengths {min(lengths)} to {max(lengths)}, {len(reset_flops) - len(reset_reached)} of "
                 f"{len(reset_flops)} reset synchronizer flops off chain")
        if failures:
            verdict("scan", failures, shape + ", not simulated")

        own_models = sorted(glob.glob(os.path.join(arguments.macro_models, "*.v")))
        if not own_models:
            raise CheckError(f"no macro models in {arguments.macro_models}")
        models = os.path.join(arguments.out, "cells.v")
        write_models(netlist, lef_pins, os.path.join(platform, "verilog", "stdcell"),
                     {os.path.basename(name)[:-2] for name in own_models}, models)
        simulate(arguments, chains, models, own_models, failures)
        if failures:
            verdict("scan", failures, f"{shape}, shift simulation failed")
        verdict("scan", failures, f"{shape}, {arguments.bits} bits per chain returned after exactly "
                f"the traced length")

    main_guard("scan", body)


if __name__ == "__main__":
    main()
