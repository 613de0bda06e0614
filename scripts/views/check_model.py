import argparse
import bisect
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="Liberty timing model of the block")
parser.add_argument("--corner", required=True)
parser.add_argument("--liberty", required=True, help="the corner's kit and macro Liberty files")
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tolerance-ps", type=float, default=1.0)
parser.add_argument("--threads", default="4")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# A driving cell on the clock port would count into every arc of the model.
drives = [line for line in Path(args.sdc).read_text().splitlines()
          if re.match(r"\s*(set_driving_cell|set_drive)\b", line)]
if drives:
    print(f"MODEL FAIL the model's SDC sets a drive on its inputs: {drives[0]}")
    sys.exit(1)


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_group(stream):
    """Attributes and subgroups up to the closing brace, as (name, arguments, body) entries."""
    entries = []
    pending = []
    for token in stream:
        if token == "}":
            return entries
        if token == "(":
            arguments = []
            for inner in stream:
                if inner == ")":
                    break
                if inner != ",":
                    arguments.append(inner.strip('"'))
            name = pending.pop() if pending else ""
            following = next(stream)
            if following == "{":
                entries.append((name, arguments, parse_group(stream)))
            else:
                entries.append((name, arguments, None))
            pending = []
        elif token == ":":
            name = pending.pop()
            value = []
            for inner in stream:
                if inner == ";":
                    break
                value.append(inner.strip('"'))
            entries.append((name, " ".join(value), None))
            pending = []
        elif token != ";":
            pending.append(token)
    return entries


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def table_value(body, load):
    axis = None
    values = None
    for name, arguments, _ in body:
        if name == "index_1":
            axis = numbers(arguments)
        elif name == "values":
            values = numbers(arguments)
    if axis is None:
        return values[0]
    # Linear between the two nearest points, and beyond the ends along the
    # first or last segment, as the timer does.
    position = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[position - 1], axis[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


text = Path(args.model).read_text()
library = parse_group(iter(tokens(text)))
cell = None
for name, arguments, body in library[0][2]:
    if name == "cell":
        cell = body
if cell is None:
    print("MODEL FAIL no cell in the model")
    sys.exit(1)

# {port: {"clock": pin, "setup": {rise, fall}, "hold": ..., "output": ...}}
arcs = {}
skipped = []
pins = []
for name, arguments, body in cell:
    if name == "bus" and body is not None:
        pins.extend(entry for entry in body if entry[0] == "pin")
    elif name == "pin":
        pins.append((name, arguments, body))
for _, arguments, body in pins:
    port = arguments[0]
    attributes = {entry[0]: entry[1] for entry in body if entry[2] is None}
    found = {}
    clocks = set()
    for name, _, timing in body:
        if name != "timing":
            continue
        fields = {entry[0]: entry[1] for entry in timing if entry[2] is None}
        kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(fields.get("timing_type"))
        if kind is None:
            continue
        clocks.add(fields["related_pin"])
        load = float(attributes.get("capacitance", 0))
        for group, _, table in timing:
            if group in ("rise_constraint", "cell_rise"):
                found.setdefault(kind, {})["rise"] = table_value(table, load)
            elif group in ("fall_constraint", "cell_fall"):
                found.setdefault(kind, {})["fall"] = table_value(table, load)
    if not found:
        continue
    # A port bounded by set_max_delay gets a setup arc to each clock and no
    # hold arc. Its figure is a path delay, not a check against one clock.
    if len(clocks) != 1 or ("setup" in found and "hold" not in found):
        skipped.append(port)
        continue
    arcs[port] = {"clock": clocks.pop(), **found}

if not arcs:
    print("MODEL FAIL no clocked arcs in the model")
    sys.exit(1)

# REFERENCE
ports_file = out / "ports.txt"
reference_file = out / "reference.tsv"
ports_file.write_text("".join(f"{{{port}}} {arc['clock']}\n" for port, arc in sorted(arcs.items())))
reference_file.unlink(missing_ok=True)
environment = dict(os.environ, VIEWS_LIBERTY=args.liberty, VIEWS_ODB=args.odb, VIEWS_SPEF=args.spef,
                   VIEWS_SDC=args.sdc, VIEWS_PORTS=str(ports_file), VIEWS_REFERENCE=str(reference_file))
script = Path(__file__).with_name("model_reference.tcl")
with open(out / "reference.log", "w") as log:
    status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", args.threads, str(script)],
                            env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0 or not reference_file.exists():
    print(f"MODEL FAIL the reference session stopped (status {status}), see {out / 'reference.log'}")
    sys.exit(1)

reference = {}
for line in reference_file.read_text().splitlines():
    port, period, max_rise, max_fall, min_rise, min_fall = line.split("\t")
    reference[port] = (float(period), max_rise, max_fall, min_rise, min_fall)


def slack(value):
    return None if value in ("", "INF", "-INF") or "e+" in value else float(value)


# COMPARISON
# Setup and clock-to-output are the period less the setup slack; hold is the
# negative hold slack.
rows = []
for port, arc in sorted(arcs.items()):
    if port not in reference:
        rows.append((port, "missing", "", None, None))
        continue
    period, max_rise, max_fall, min_rise, min_fall = reference[port]
    for kind in ("setup", "hold", "output"):
        for edge, setup_slack, hold_slack in (("rise", max_rise, min_rise), ("fall", max_fall, min_fall)):
            if edge not in arc.get(kind, {}):
                continue
            measured = slack(hold_slack if kind == "hold" else setup_slack)
            if measured is not None:
                measured = -measured if kind == "hold" else period - measured
            rows.append((port, kind, edge, arc[kind][edge], measured))

mismatches = [row for row in rows if row[4] is None or abs(row[3] - row[4]) > args.tolerance_ps]
with open(out / "comparison.tsv", "w") as table:
    table.write("port\tcheck\tedge\tmodel_ps\treference_ps\n")
    for port, kind, edge, model, measured in rows:
        model_text = "" if model is None else f"{model:.2f}"
        measured_text = "" if measured is None else f"{measured:.2f}"
        table.write(f"{port}\t{kind}\t{edge}\t{model_text}\t{measured_text}\n")

# SUMMARY
# One row for each interface and check, with the largest model figure.
names = {"setup": "setup", "hold": "hold", "output": "clock-to-output"}
interfaces = {"tap": "taps", "ras": "record stream", "irq": "interrupt", "ahb": "AHB-Lite", "scan": "scan"}
print(f"corner {args.corner}, tolerance {args.tolerance_ps} ps")
print(f"{'interface':14} {'check':16} {'arcs':>5} {'largest model ps':>17} {'reference ps':>13} "
      f"{'at port':24} {'largest difference ps':>22}")
for interface, label in interfaces.items():
    for kind in ("setup", "hold", "output"):
        selected = [row for row in rows if row[1] == kind and row[4] is not None
                    and re.split(r"[_\[]", row[0])[0] == interface]
        if not selected:
            continue
        worst = max(selected, key=lambda row: row[3])
        difference = max(abs(row[3] - row[4]) for row in selected)
        print(f"{label:14} {names[kind]:16} {len(selected):5d} {worst[3]:17.2f} {worst[4]:13.2f} "
              f"{worst[0] + ' ' + worst[2]:24} {difference:22.2f}")
if skipped:
    print(f"not compared (set_max_delay, no clock check): {' '.join(sorted(skipped))}")
for port, kind, edge, model, measured in mismatches[:20]:
    print(f"MISMATCH {port} {kind} {edge} model {model} reference {measured}")
if mismatches:
    print(f"MODEL FAIL {args.corner}: {len(mismatches)} of {len(rows)} arcs differ by more than {args.tolerance_ps} ps")
    sys.exit(1)
print(f"MODEL PASS {args.corner}: {len(rows)} arcs within {args.tolerance_ps} ps")
