#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import CheckError, figure, figures, main_guard, require_file, run, verdict
from spare_plan import named_spares, read_plan, region_of

TIE_FANOUT_LIMIT = 8
TIE_DISTANCE_LIMIT_UM = 10.0


def read_facts(arguments, odb, label, named):
    """The facts that spare_cells.tcl prints about every spare of a database."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_cells.tcl")
    log = run(["openroad", "-no_init", "-exit", "-threads", "1", script],
              os.path.join(arguments.out, f"{label}.log"), arguments.timeout,
              dict(os.environ, CHECK_ODB=odb, CHECK_SPARE_NAMES="\n".join(named)))
    found = figures(log)
    if "done" not in found:
        raise CheckError(f"the {label} session stopped early, see {label}.log")
    facts = {"INST": {}, "PIN": collections.defaultdict(dict), "NET": {}, "CLOCK": {}, "ENABLE": {},
             "LOADS": {}, "SCAN": {}, "BRANCH": [], "chains": figure(found, "chains", int)}
    widths = {"INST": 11, "PIN": 5, "NET": 10, "CLOCK": 5, "ENABLE": 3, "LOADS": 3, "SCAN": 8, "BRANCH": 4}
    for line in log.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind not in widths:
            continue
        if len(fields) != widths[kind]:
            raise CheckError(f"the {label} session printed an unparsed line: '{line}'")
        if kind == "PIN":
            facts["PIN"][fields[1]][fields[2]] = (fields[3], fields[4])
        elif kind == "BRANCH":
            facts["BRANCH"].append(fields[1:])
        else:
            facts[kind][fields[1]] = fields[2:]
    if len(facts["INST"]) != figure(found, "spares", int):
        raise CheckError(f"the {label} session listed {len(facts['INST'])} of {found['spares']} spares")
    return facts


def read_used(path):
    """The used spare pins: instance, pin and net on each line, tab separated."""
    require_file(path, "list of used spares")
    used = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(fields):
                raise CheckError(f"{path} line {number} is unparsed: '{line}'")
            instance, pin, net = fields
            if pin in used[instance]:
                raise CheckError(f"{path} line {number} lists {instance}/{pin} a second time")
            used[instance][pin] = net
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", help="used spare pins of a metal-only change")
    parser.add_argument("--start", help="the database that the change started from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    def body():
        plan = read_plan(arguments.plan)
        named = named_spares(plan)
        require_file(arguments.odb, "database")
        if bool(arguments.used) != bool(arguments.start):
            raise CheckError("a list of used spares needs its start database, and the other way round")
        used = read_used(arguments.used) if arguments.used else {}
        if arguments.start:
            require_file(arguments.start, "start database")
        os.makedirs(arguments.out, exist_ok=True)
        facts = read_facts(arguments, arguments.odb, "final", named)
        start = read_facts(arguments, arguments.start, "start", named) if arguments.start else None
        failures = []

        # COUNTS BY REGION AND KIND
        planned = collections.Counter()
        for entry in plan:
            planned[entry.region, entry.master] += entry.count
        placed = collections.Counter()
        ties = []
        for name, (master, *_rest) in facts["INST"].items():
            region = region_of(name, named)
            if master.startswith("TIE"):
                ties.append(name)
            elif region is None or not any(key[0] == region for key in planned):
                failures.append(f"{name} ({master}) is named as a spare of no planned region")
            else:
                placed[region, master] += 1
        for key in sorted(set(planned) | set(placed)):
            if placed[key] < planned[key]:
                failures.append(f"missing spare: {placed[key]} of {planned[key]} {key[1]} in region {key[0]}")
            elif placed[key] > planned[key]:
                failures.append(f"{placed[key]} {key[1]} in region {key[0]}, more than the {planned[key]} planned")
        for name in named:
            if name not in facts["INST"]:
                failures.append(f"missing spare: {name}")
        clock_of = {name: entry.clock for name, entry in named.items()}
        for entry in plan:
            if entry.is_flop and entry.name == "-":
                clock_of[entry.region] = entry.clock

        # USED SPARES
        for instance, pins in sorted(used.items()):
            if instance not in facts["INST"] or instance in ties:
                failures.append(f"used spare {instance} is no spare gate or flop of the database")
                continue
            for pin, net in sorted(pins.items()):
                if pin not in facts["PIN"][instance]:
                    failures.append(f"used spare pin {instance}/{pin} does not exist")
                elif facts["PIN"][instance][pin][1] != net:
                    failures.append(f"listed connection {instance}/{pin} to {net} is not in the database, "
                                    f"the pin is on {facts['PIN'][instance][pin][1]}")

        # RULES FOR EACH SPARE
        unlisted = " and is not in the used list" if arguments.used else ""
        tie_fanout = {}
        worst_distance = 0.0
        for name, (master, x, y, _lx, _ly, _orient, dont_touch, status, supplies) in sorted(facts["INST"].items()):
            if supplies != "1":
                failures.append(f"spare {name} has no supply connection")
            if status not in ("PLACED", "LOCKED", "FIRM"):
                failures.append(f"spare {name} is {status}, not placed")
            if name in ties:
                continue
            listed = used.get(name, {})
            flop = master.startswith("SDFH")
            if not flop and dont_touch != "1":
                failures.append(f"spare {name} has no dont_touch")
            for pin, (direction, net) in sorted(facts["PIN"][name].items()):
                if pin in listed or (flop and pin in ("CLK", "SE", "SI", "QN")):
                    continue
                if direction == "out":
                    if net != "-":
                        count, *_source, loads, _spare_loads, ports = facts["NET"][net]
                        if int(loads) or int(ports):
                            failures.append(f"spare output {name}/{pin} drives net {net}{unlisted}")
                    continue
                source = facts["NET"].get(net)
                if source is None or source[0] != "1" or not source[1].startswith("spare_") \
                        or not source[2].startswith("TIE"):
                    failures.append(f"spare input {name}/{pin} is not on a spare tie (net {net}){unlisted}")
                    continue
                distance = abs(float(source[3]) - float(x)) + abs(float(source[4]) - float(y))
                worst_distance = max(worst_distance, distance)
                if distance > TIE_DISTANCE_LIMIT_UM:
                    failures.append(f"tie {source[1]} of {name}/{pin} is {distance:.1f} um away, "
                                    f"over {TIE_DISTANCE_LIMIT_UM:.0f} um")
                tie_fanout[net] = int(source[5])
            if not flop:
                continue

            # Spare flops
            domain = clock_of.get(name) or clock_of.get(region_of(name, named))
            root, gated, leaf = facts["CLOCK"][name]
            if root != domain or gated != "0" or leaf == "port":
                failures.append(f"spare flop {name} is clocked from {root}"
                                f"{' through a clock gate' if gated == '1' else ''}"
                                f"{' without a tree' if leaf == 'port' else ''}, not by a leaf of the {domain} tree")
            if facts["ENABLE"][name][0] != "scan_en":
                failures.append(f"spare flop {name} has its scan enable from {facts['ENABLE'][name][0]}")
            if "QN" not in listed and facts["LOADS"][name][0] != "0":
                failures.append(f"spare flop {name} drives {facts['LOADS'][name][0]} loads beside its scan "
                                f"path{unlisted}")
            chain, position, length, last, complete, domains = facts["SCAN"][name]
            if chain == "-" or complete != "1":
                failures.append(f"spare flop {name} is on no complete scan chain")
            elif domains != domain:
                failures.append(f"spare flop {name} is on scan chain {chain} of {domains}, not of {domain}")
            elif last == name and "first_stage" in name:
                failures.append(f"scan chain {chain} ends on the spare synchronizer first stage {name}")
        for net, loads in sorted(tie_fanout.items()):
            if loads > TIE_FANOUT_LIMIT:
                failures.append(f"tie net {net} feeds {loads} inputs, over {TIE_FANOUT_LIMIT}")
        for branch in facts["BRANCH"]:
            failures.append(f"scan chain {branch[0]} branches after {branch[1]} into {branch[2]}")

        # UNCHANGED SINCE THE START
        if start:
            for name, (master, *_centre, lx, ly, orient, _dt, _status, _supplies) in sorted(start["INST"].items()):
                if name not in facts["INST"]:
                    failures.append(f"spare {name} of the start database is missing")
                    continue
                now = facts["INST"][name]
                if now[0] != master:
                    failures.append(f"spare {name} changed from {master} to {now[0]}")
                if (now[3], now[4], now[5]) != (lx, ly, orient):
                    failures.append(f"spare {name} moved from ({lx}, {ly}) {orient} to ({now[3]}, {now[4]}) {now[5]}")
            for name in facts["INST"]:
                if name not in start["INST"]:
                    failures.append(f"spare {name} is not in the start database")

        # SUMMARY
        by_region = collections.Counter()
        for (region, _master), count in placed.items():
            by_region[region] += count
        print("spares by region: " + ", ".join(f"{region} {count}" for region, count in sorted(by_region.items())))
        print(f"tie cells {len(ties)}, largest tie fanout {max(tie_fanout.values(), default=0)}, "
              f"farthest tie {worst_distance:.1f} um")
        chained = [facts["SCAN"][name] for name in facts["SCAN"] if facts["SCAN"][name][0] != "-"]
        print(f"spare flops {len(facts['SCAN'])}, on chains {len(chained)}: "
              + ", ".join(sorted({f'chain {c[0]} ({c[5]})' for c in chained})))
        if arguments.used:
            print(f"used spares listed: {len(used)}, pins {sum(len(pins) for pins in used.values())}")
        verdict("spares", failures, f"{sum(placed.values())} spares in {len(by_region)} regions against the plan's "
                f"{sum(planned.values())}, {len(ties)} ties" + (f", {len(used)} used" if arguments.used else ""))

    main_guard("spares", body)


if __name__ == "__main__":
    main()
