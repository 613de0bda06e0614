#!/usr/bin/env python3
import re
import sys

# Copies a SPEF without the parasitics of the clock tree nets (clknet_*).
good, bad = sys.argv[1], sys.argv[2]
names = {}
dropped = 0
keep = True
with open(good) as source, open(bad, "w") as target:
    section = ""
    for line in source:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            section = ""
        if section == "map":
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2)
        if line.startswith("*D_NET"):
            net = line.split()[1]
            keep = "clknet" not in names.get(net, net)
            dropped += not keep
        if keep:
            target.write(line)
        if line.startswith("*END"):
            keep = True
if not dropped:
    sys.exit("no clock tree net found in the SPEF")
print(f"{dropped} clock tree nets dropped")
