#!/usr/bin/env python3
"""Bad input for the leaf proof of eco/cone_copy.py: two small netlists in
which a net of the ECO differs from a base port only when two 20-bit ports
are equal, which random words never reach. The words match that net to the
port; the proof must refuse the leaf, and the cone must then copy the
compare. A proof that cannot run (no yosys) must stop the script."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True, help="folder for the netlists and the logs")
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
BITS = 20


def netlist(eco):
    """Base: r takes the port a. ECO: r takes (a and not x == y) or c, where c
    is a register that only the ECO has."""
    ports = ["clk", "a", "d", "x", "y", "q"]
    lines = [f"module top ({', '.join(ports)});", "  input clk;", "  input a;", "  input d;",
             f"  input [{BITS - 1}:0] x;", f"  input [{BITS - 1}:0] y;", "  output q;",
             "  wire r_qn;", "  wire r_d;"]
    cells = []
    if eco:
        lines += [f"  wire s{bit};" for bit in range(BITS)] + [f"  wire t{bit};" for bit in range(BITS)]
        lines += ["  wire ne;", "  wire m;", "  wire c_qn;", "  wire c_q;"]
        for bit in range(BITS):
            cells.append(f"  XNOR2xp5_ASAP7_75t_L u_same{bit} (.A(x[{bit}]), .B(y[{bit}]), .Y(s{bit}));")
        cells.append("  BUFx2_ASAP7_75t_L u_t0 (.A(s0), .Y(t0));")
        for bit in range(1, BITS):
            cells.append(f"  AND2x2_ASAP7_75t_L u_and{bit} (.A(t{bit - 1}), .B(s{bit}), .Y(t{bit}));")
        cells += [f"  INVx1_ASAP7_75t_L u_ne (.A(t{BITS - 1}), .Y(ne));",
                  "  AND2x2_ASAP7_75t_L u_m (.A(a), .B(ne), .Y(m));",
                  "  DFFHQNx1_ASAP7_75t_L c (.CLK(clk), .D(d), .QN(c_qn));",
                  "  INVx1_ASAP7_75t_L u_c (.A(c_qn), .Y(c_q));",
                  "  OR2x2_ASAP7_75t_L u_r (.A(m), .B(c_q), .Y(r_d));"]
    else:
        cells.append("  BUFx2_ASAP7_75t_L u_r (.A(a), .Y(r_d));")
    cells += ["  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(r_d), .QN(r_qn));",
              "  INVx1_ASAP7_75t_L u_q (.A(r_qn), .Y(q));"]
    return "\n".join(lines + cells + ["endmodule", ""])


(out / "base.v").write_text(netlist(False))
(out / "eco.v").write_text(netlist(True))
script = Path(__file__).resolve().parents[3] / "eco" / "cone_copy.py"


def cone_copy(name, *extra):
    command = [sys.executable, str(script), "--eco", str(out / "eco.v"), "--base", str(out / "base.v"),
               "--liberty", *arguments.liberty, "--out", str(out / f"{name}.tcl"), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


# THE LEAF MUST BE REFUSED
status, log = cone_copy("cone")
if status != 0:
    sys.exit(f"leaf-fault: cone_copy.py stopped: {log.strip()[-300:]}")
first = re.search(r"leaf proof, round 1: (\d+) of (\d+) leaves proved, refused: (.*)", log)
if first is None or not re.search(r"(^| )m=a( |$)", first.group(3)):
    sys.exit(f"leaf-fault: round 1 of the leaf proof did not refuse m as the port a ({out}/cone.log)")
last = re.findall(r"leaf proof, round (\d+): (\d+) of (\d+) leaves proved\s*$", log, re.M)
if not last or last[-1][1] != last[-1][2]:
    sys.exit(f"leaf-fault: the leaf proof did not end with every leaf proved ({out}/cone.log)")
copied = (out / "cone.tcl").read_text()
if copied.count("XNOR2xp5_ASAP7_75t_L") != BITS:
    sys.exit(f"leaf-fault: the cone does not copy the {BITS}-bit compare ({out}/cone.tcl)")

# A PROOF THAT CANNOT RUN STOPS THE SCRIPT
status, log = cone_copy("no_yosys", "--yosys", str(out / "no_such_yosys"))
if status == 0 or "leaf proof" not in log:
    sys.exit(f"leaf-fault: cone_copy.py without yosys did not stop at the leaf proof ({out}/no_yosys.log)")
print(f"leaf-fault: the false leaf m=a was refused in round 1 and the compare copied; "
      f"{last[-1][1]} of {last[-1][2]} leaves proved in round {last[-1][0]}; without yosys the script stopped")
