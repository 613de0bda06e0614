# Gaillac-TXC

Gaillac-TXC is a CHI transaction checker that sits beside one home node of a
server mesh. It watches six flit header taps (REQ in, SNP out, RSP in and
out, DAT in and out), tracks up to 96 live transactions by the home node's
TxnID, checks every flit against the stored request and the transaction's
phase, and logs each violation as a 128-bit record. Records drain in two
beats on a 64-bit valid/ready stream to the RAS controller, with a level
interrupt, and configuration and counters sit behind a 32-bit AHB-Lite port
on the fabric clock. The checker never stalls a tap: it takes six flits in
every cycle at 900 MHz. It is one flat block in ASAP7 with twelve register
file macros.

![Placed design at 96 entries](runs/placed.png)

The placed design (run `place-96`): the ten 128-deep macros stand along the
north edge above their taps, and the two log macros in the north-east
corner.

## Targets

Figures come from commit 7cb3307 for the flow (RTL frozen at 7b594d8).
They use placement parasitics unless they say otherwise, and every figure
that involves the register-file macros rests on their typical-only Liberty
view, so it is an estimate. No figure below comes from a routed database:
detailed routing has not converged yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| `hn_clk` setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | +0.2 ps after the clock tree and repair | `cts-96` |
| hold at FF and SS | no violation | +10.0 ps (the flow's 10 ps margin) | `cts-96` |
| `cfg_clk` | 4.0 ns | met | `cts-96` |
| throughput | 6 flits a cycle | 6.0 | bench `workload` |
| tap to flag | at most 6 cycles | 5 | bench `rules` |
| placed cells | about 50,000 | 50,794 and 3,168 taps after the clock tree | `cts-96` |
| starting utilization, outline | 48%, 2:1 | 48.20%, die 200.514 x 100.257 um | `make check-utilization` |
| SLVT share | at most 35% | 14.6% | `make check-vt` on `cts-96` |
| `hn_clk` insertion, skew at SS | 350 ps, 80 ps | 279.0 ps, 75.6 ps (placement parasitics) | `make checks-trial` on `cts-96` |
| macro clocks | about 50 ps ahead of the registers | 1.2 to 86.4 ps ahead at SS | `make checks-trial` on `cts-96` |
| signal layers | M1 to M7 | M7 is the top routing layer; not routed yet | |
| global route overflow | none | 65 (M2 23, M4 29, M5 2, M6 11) | `route-96` |
| setup at global route, no repair in the stage | 1.111 ns | -119.9 ps, TNS -1,385 ps | `route-96` |
| detailed routing | no violation | 36,368 after three iterations, not converging; stopped | `route-96` |
| static IR drop | 3% a rail | not run | |
| coverage | 90% lines and branches | 100%, 99.4% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff --only mutants` |

`runs/runs.rst` has the table of runs and a record of each deciding run.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`, `doc/specification.rst`), review table
  (`doc/design_review.rst`) and verification notes (`doc/verification.rst`).
- Murphi models of the messages and of the LOOK pipeline (`make model`).
- Full RTL of every unit with all twelve macros, `ENTRIES` at 96. The RTL
  is frozen at 7b594d8, and the outline (die 200.514 x 100.257 um, core
  2.052, 1.080 to 198.504, 99.090 um) is fixed and checked by
  `scripts/check_floorplan.tcl` (specification, RTL freeze).
- Self-checking testbench against the reference model, coverage and mutants,
  all in CI.
- Flow through the clock tree: scan chains stitched by location and clock
  leaf, macro clock pins hung on the register tree through their own
  buffers, the SDC read again after the tree, setup and hold repaired at both
  corners.
- Sign-off configuration with both modes, the macros' own models, scan as
  inserted, every crossing listed (PASS on the clock-tree database), unread
  inputs and the constant OKAY response listed, and IR-drop feed points
  under the bumps generated from the floorplan.
- Our own checks: scan shift simulation through all eight chains,
  `hn_clk` insertion and skew per corner, SLVT share and utilization, each
  seen to fail on its bad inputs (`make check-faults`).

Open:

- Detailed routing does not converge: 48,495, 31,855 and 36,368 violations
  after its first three iterations at about half an hour each, spread over
  M2 to M5 (`runs/route_96.rst`). A trial with a more even placement and
  the platform's reserve did no better, and more reserve on M2 and M3
  overflowed the horizontal layers, so the horizontal tracks across the
  middle of the die are short: fewer nets must cross it, or the macro row
  must leave more of M2 and M4 free. So the ECO stage, fill and GDS have
  not run, there is no whole sign-off run and no `signoff/pending` list
  yet, and the design is not signed off.
- The macro clocks land 1 to 86 ps ahead of the registers instead of about
  50 ps, because the tree's steps are coarse and the correction does not
  converge for every macro.
- Register skew at SS is 75.6 ps before routing, close to the 80 ps limit.
- The early DBID release ECO (the review's R8 and R15 give its scope) and
  the hand-off views.
- A clean rebuild of every stage by `make signoff` has not been run; the
  stages so far were built one after another from the committed files.

## Using it

| command | does |
| --- | --- |
| `make bench` | design checks and the twelve bench runs |
| `make mutants` | the same with mutants |
| `make coverage` | the same with coverage |
| `make xprop` | four-state Icarus check after reset |
| `make model` | both Murphi models (not run in CI; about six minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | ORFS stages into `build/flow/`, up to GDS; a stage reruns only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our floorplan and scan check on the placed database |
| `make picture` | the layout picture in `runs/` |
| `make checks` | our scan, clock, SLVT and utilization checks on the final database (`make checks-trial` on the clock-tree database) |
| `make check-faults` | each of those checks on its bad inputs, which must fail |
| `make power-sources` | the IR-drop feed points for sign-off (`signoff/power_sources.toml` is its committed output) |
| `make signoff` | every stage to GDS, the whole `signoff run`, our checks and `make xprop` |
| `make ci` | what CI runs: mutants, coverage, xprop, place, early, check-floorplan |
| `python3 scripts/design_json.py` | writes `design.json` (generated; edit the script, not the file) |

CI runs `.ci/run`, which checks the tools and runs `make ci`.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, and
Debian's `rumur` for `make model`.
