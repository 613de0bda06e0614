#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files, by the ECO stage's class.

The ECO stage lists the nets that it routed again in 5_5_eco_routed.tsv, each
with its cause (changed, no access point, verification, without wire,
released). This script reads the NETS section of the stage's start and of the
final layout, takes a net as routed again when its set of routing statements
(the paths between ROUTED and NEW, and its non-default rule) differs, and sets
that list against the stage's, class by class. Nets that are only in one of
the two files count apart, and a net that only changed its name, with the same
routing, is listed as renamed.
"""
import argparse
import collections
import re
import sys


def nets(path):
    """Each net's routing statements, as a sorted tuple of strings."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"FAIL {path}: no NETS section")
    found = {}
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        paths = []
        rule = ""
        current = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    current = []
                    paths.append(current)
                elif keyword == "NONDEFAULTRULE" and index + 2 < len(tokens):
                    rule = tokens[index + 2]
                    current = None
                else:
                    current = None
                index += 2
                continue
            if current is not None:
                if token == "NEW":
                    current = []
                    paths.append(current)
                else:
                    current.append(token)
            index += 1
        found[name] = (tuple(sorted(" ".join(path) for path in paths if path)), rule)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the database that the ECO stage started from")
    parser.add_argument("--final", required=True, help="DEF of the final database")
    parser.add_argument("--routed", required=True, help="the stage's 5_5_eco_routed.tsv")
    parser.add_argument("--out", help="TSV of every net routed again by either count")
    arguments = parser.parse_args()

    start = nets(arguments.start)
    final = nets(arguments.final)
    stage = {}
    for line in open(arguments.routed):
        if line.strip():
            name, reason = line.rstrip("\n").split("\t")
            stage[name.replace("\\", "")] = reason
    if not start or not final or not stage:
        raise SystemExit("FAIL an input holds no net")

    differ = {name for name in start.keys() & final.keys() if start[name] != final[name]}
    only_start = start.keys() - final.keys()
    only_final = final.keys() - start.keys()
    # A net that only changed its name keeps its routing: the finishing
    # stage renames a net that bears the name of a cell.
    renamed = {}
    by_routing = {}
    for name in only_final:
        by_routing.setdefault(final[name], []).append(name)
    for name in sorted(only_start):
        matches = by_routing.get(start[name], [])
        if start[name][0] and len(matches) == 1:
            renamed[name] = matches[0]
    only_start -= renamed.keys()
    only_final -= set(renamed.values())
    print(f"FIGURE def_nets_start {len(start)}")
    print(f"FIGURE def_nets_final {len(final)}")
    print(f"FIGURE def_routing_differs {len(differ)}")
    print(f"FIGURE def_only_start {len(only_start)}")
    print(f"FIGURE def_only_final {len(only_final)}")
    print(f"FIGURE def_renamed {len(renamed)}")
    for name, other in sorted(renamed.items()):
        print(f"RENAMED {name} {other}")
    print(f"FIGURE stage_routed {len(stage)}")

    classes = collections.Counter()
    rows = []
    for name in sorted(differ | stage.keys()):
        reason = stage.get(name, "not routed again by the stage")
        if name in differ:
            where = "both"
        elif name in only_start:
            where = "stage, net gone from the final DEF"
        elif name in only_final:
            where = "stage, net new in the final DEF"
        else:
            where = "stage only, same routing in the DEF"
        classes[(reason, where)] += 1
        rows.append((name, reason, where))
    for (reason, where), count in sorted(classes.items()):
        print(f"CLASS {reason}\t{where}\t{count}")
    if arguments.out:
        with open(arguments.out, "w") as out:
            for row in rows:
                out.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
