#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def read_sites(path):
    places = {}
    registers = {}
    spares = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("leaf", "unread"):
            places[fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "sink":
            registers[fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "flop":
            registers[fields[1]] = (float(fields[3]), float(fields[4]))
            if fields[5] != "-":
                places[fields[5]] = registers[fields[1]]
        elif fields[0] == "spare":
            spares[fields[1]] = (float(fields[3]), float(fields[4]))
    return places, registers, spares


def read_patch(path):
    """Spare gates and register inputs from the patch data of eco/spare_map.py."""
    gates = {}
    register_inputs = {}
    section = None
    for line in Path(path).read_text().splitlines():
        opening = re.match(r"^set (\w+) \{$", line)
        if opening:
            section = opening[1]
            continue
        if line == "}":
            section = None
            continue
        if section == "spare_gates":
            match = re.match(r"^\s*\{(\S+)\} (\S+) \{(.*)\}$", line)
            pins = dict(re.findall(r"(\w+) \{([^}]*)\}", match[3]))
            output = pins.pop("Y")
            gates[match[1]] = {"master": match[2], "inputs": pins, "output": output}
        elif section in ("spare_flops", "spare_sinks"):
            match = re.match(r"^\s*\{(\S+)\} (\w+) \{(\S+)\}$", line)
            if match and match[2] != "QN":
                register_inputs[match[1]] = match[3]
    return gates, register_inputs


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def main():
    parser = argparse.ArgumentParser(description="Wire of the spare mapping along the paths into given registers.")
    parser.add_argument("--sites", required=True, help="the spare sites that eco/spare_sites.tcl wrote")
    parser.add_argument("--patch", required=True, help="the patch data that eco/spare_map.py wrote")
    parser.add_argument("--source", required=True, help="base net at which each chain starts")
    parser.add_argument("--registers", nargs="+", required=True)
    arguments = parser.parse_args()

    places, registers, spares = read_sites(arguments.sites)
    gates, register_inputs = read_patch(arguments.patch)
    driver = {gate["output"]: name for name, gate in gates.items()}
    loads = {}
    for name, gate in gates.items():
        for net in gate["inputs"].values():
            loads.setdefault(net, []).append(name)
    for name, gate in gates.items():
        places[gate["output"]] = spares[name]

    # NEW WIRE
    # Half perimeter of each net that a spare gate drives.
    def length(net):
        points = [spares[driver[net]]] + [spares[load] for load in loads.get(net, [])]
        points += [registers[register] for register, source in register_inputs.items() if source == net]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    chosen = [register for register in register_inputs
              if any(matches(register, pattern) for pattern in arguments.registers)]
    if not chosen:
        sys.exit(f"no register of the patch matches {arguments.registers}")
    fan_in = set()
    pending = [register_inputs[register] for register in chosen]
    while pending:
        name = driver.get(pending.pop())
        if name is not None and name not in fan_in:
            fan_in.add(name)
            pending.extend(gates[name]["inputs"].values())
    total = sum(length(net) for net in driver)
    on_paths = sum(length(gates[name]["output"]) for name in fan_in)
    print(f"new wire: {total:.1f} um over {len(driver)} nets, {on_paths:.1f} um on the paths into "
          f"{len(chosen)} registers ({len(fan_in)} gates)")

    # CHAINS
    # Every path from the source net to the register; the one with the most
    # stages is reported, and of those the longest.
    def paths(net, register):
        if register_inputs[register] == net:
            yield []
        for name in loads.get(net, []):
            for rest in paths(gates[name]["output"], register):
                yield [name] + rest

    if arguments.source not in places:
        sys.exit(f"the spare sites have no base net {arguments.source}")
    for register in sorted(chosen):
        found = list(paths(arguments.source, register))
        if not found:
            print(f"chain {register}: no path from {arguments.source}")
            continue

        def wire(chain):
            points = [places[arguments.source]] + [spares[name] for name in chain] + [registers[register]]
            return sum(manhattan(a, b) for a, b in zip(points, points[1:]))

        chain = max(found, key=lambda candidate: (len(candidate), wire(candidate)))
        straight = manhattan(places[arguments.source], registers[register])
        print(f"chain {register}: {wire(chain):.1f} um against {straight:.1f} um straight, {len(chain)} stages")
        previous = places[arguments.source]
        for name in chain:
            master = gates[name]["master"].replace("_ASAP7_75t_", " ")
            place = spares[name]
            print(f"  {name:<30} {master:<15} ({place[0]:6.1f}, {place[1]:5.1f})  {manhattan(previous, place):5.1f}")
            previous = place
        end = registers[register]
        print(f"  {'register':<30} {'':<15} ({end[0]:6.1f}, {end[1]:5.1f})  {manhattan(previous, end):5.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
