import re

from checklib import CheckError, require_file

HEADER = ["region", "master", "count", "clock", "name", "beside"]
CLOCKS = ("hn_clk", "cfg_clk")
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\w+?)_(\d+)$")


class Entry:
    def __init__(self, region, master, count, clock, name, beside):
        self.region = region
        self.master = master
        self.count = count
        self.clock = clock
        self.name = name
        self.beside = beside

    @property
    def is_flop(self):
        return self.master.startswith("SDFH")


def read_plan(path):
    """The spare plan as a list of entries; a line that does not parse raises."""
    require_file(path, "spare plan")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path} does not start with the header {' '.join(HEADER)}")
    entries = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[2].isdigit() or int(fields[2]) < 1:
            raise CheckError(f"{path} line {number} is unparsed: '{line}'")
        entry = Entry(fields[0], fields[1], int(fields[2]), fields[3], fields[4], fields[5])
        if not re.fullmatch(r"[a-z]+", entry.region) or not re.fullmatch(r"\w+_ASAP7_75t_(L|SL)", entry.master):
            raise CheckError(f"{path} line {number} has no region or master: '{line}'")
        if (entry.clock in CLOCKS) != entry.is_flop:
            raise CheckError(f"{path} line {number}: a flop needs hn_clk or cfg_clk and a gate '-': '{line}'")
        if entry.name != "-" and entry.count != 1:
            raise CheckError(f"{path} line {number}: a named spare has a count of 1: '{line}'")
        entries.append(entry)
    if not entries:
        raise CheckError(f"{path} plans no spares")
    return entries


def named_spares(entries):
    return {entry.name: entry for entry in entries if entry.name != "-"}


def region_of(name, named):
    """The plan region of a spare instance, or None for a cell that is no spare."""
    if name in named:
        return named[name].region
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None
