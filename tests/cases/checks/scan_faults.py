#!/usr/bin/env python3
import os
import re
import sys

repository = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(repository, "scripts", "checks"))
from check_scan import CHAINS, Netlist, Tracer, base_name, read_lef_pins, trace_chains

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def written(netlist, name):
    """A net or instance name as the netlist text spells it."""
    if name.startswith("1'b") or SIMPLE.match(name):
        return name
    bus = re.match(r"(.*)\[\d+\]$", name)
    if bus and bus.group(1) in netlist.buses and SIMPLE.match(bus.group(1)):
        return name
    return f"\\{name} "


def rewire(text, netlist, instance, pin, net):
    """Connects one pin of one instance to another net, in the netlist text."""
    # OpenROAD escapes some simple names too (irq$_SDFF_PN0_), so the
    # escaped spelling is tried as well.
    start = None
    for spelling in (written(netlist, instance), f"\\{instance} "):
        head = re.compile(r"^\s*\S+\s+" + re.escape(spelling) + r"\s*\(", re.M)
        start = head.search(text)
        if start is not None:
            break
    if start is None:
        raise SystemExit(f"instance {instance} not found in the netlist text")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.(" + re.escape(pin) + r")\((.*?)\)(?=\s*[,)])",
                             lambda match: f".{pin}({written(netlist, net)})", statement, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return text[:start.start()] + changed + text[end:]


def main():
    good, out = sys.argv[1], sys.argv[2]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(out, exist_ok=True)
    text = open(good).read()
    netlist = Netlist(good)
    lef_pins = {}
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    for lef in sorted(os.listdir(lef_dir)):
        if lef.startswith("asap7sc7p5t_28_") or lef.startswith("fakeregfile_"):
            read_lef_pins(os.path.join(lef_dir, lef), lef_pins)
    tracer = Tracer(netlist, lef_pins)
    failures = []
    chains, _, _ = trace_chains(netlist, tracer, failures)
    if failures:
        raise SystemExit("the good netlist does not trace: " + "; ".join(failures))
    members = [chain for chain, _ in chains]
    pin_net = tracer.net

    def save(name, changed):
        with open(os.path.join(out, f"{name}.v"), "w") as handle:
            handle.write(changed)
        print(f"wrote {name}.v")

    # Chain 3 skips one flop, which is then on no chain.
    chain = members[3]
    save("skip_flop", rewire(text, netlist, chain[101], "SI", pin_net(chain[99], "QN")))

    # A synchronizer first stage is moved to the end of its chain.
    for number, chain in enumerate(members):
        stages = [index for index, flop in enumerate(chain) if "first_stage" in flop]
        if stages and stages[0] < len(chain) - 1:
            break
    else:
        raise SystemExit("no chain holds a synchronizer first stage")
    index = stages[0]
    flop = chain[index]
    changed = rewire(text, netlist, chain[index + 1], "SI", pin_net(flop, "SI"))
    changed = rewire(changed, netlist, flop, "SI", pin_net(chain[-1], "QN"))
    out_buffer = tracer.driver[f"scan_out[{number}]"][0]
    changed = rewire(changed, netlist, out_buffer, "A", pin_net(flop, "QN"))
    save("first_stage_last", changed)

    # A reset synchronizer flop feeds the middle of chain 2.
    reset_flop = next(name for name in netlist.order if base_name(netlist.cells[name]).startswith("DFFASRHQN"))
    save("reset_flop_on_chain", rewire(text, netlist, members[2][50], "SI", pin_net(reset_flop, "QN")))

    # One flop of chain 3 is clocked from a cfg_clk leaf.
    save("mixed_domain", rewire(text, netlist, members[3][200], "CLK", pin_net(members[7][0], "CLK")))

    # Faults that only the shift simulation sees: a flop whose scan enable
    # is tied low, and a clock gate whose test enable is tied low.
    save("flop_enable_low", rewire(text, netlist, members[2][300], "SE", "1'b0"))
    gated = {}
    for flop in members[4]:
        found, _, _ = tracer.source(pin_net(flop, "CLK"))
        if found and base_name(netlist.cells.get(found[0], "")).startswith("ICG"):
            gated[found[0]] = gated.get(found[0], 0) + 1
    if not gated:
        raise SystemExit("no flop of chain 4 sits right behind a clock gate")
    gate = max(gated, key=gated.get)
    save("gate_enable_low", rewire(text, netlist, gate, "SE", "1'b0"))


if __name__ == "__main__":
    main()
