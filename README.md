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

![Routed design at 96 entries](runs/routed.png)

The routed design (run `route-96c`, the first grid): the ten 128-deep macros
stand along the north edge above their taps, the two log macros in the
north-east corner, and the logic fills the band below them.
`runs/units.png` shows the placement of the closing run `signoff-96e`
coloured by unit.

## Targets

The closing run `signoff-96e` started with `make route` from a fresh clone
with an empty `build/` at commit f4337bf. Its figures up to the ECO stage
are below; its ECO stage, finish stage and sign-off were still running at
this commit, so the sign-off figures are those of the previous pass
(`signoff-96c`, on the first grid, flow at 2a5ea02) and are marked so. The
RTL was frozen at 7b594d8, with one change after the freeze at 6adb465,
recorded in the specification. Every figure that involves the
register-file macros rests on their typical-only Liberty view, so it is an
estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| `hn_clk` setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | -31.5 ps on the routed database before the ECO stage, +2.3 ps after its 21 Vt swaps (flow's estimate); sign-off not yet read | `signoff-96e` |
| hold at SS, TT and FF | no violation | +1.2 ps (sign-off's timing on the routed database before the ECO stage) | `signoff-96e` |
| slew | 0.32 ns | 11 pins over at FF on the routed database (worst 0.330 ns), one buffer added by the ECO stage | `signoff-96e` |
| static IR drop | 3% a rail | VDD 2.03%, VSS 2.25% (flow's analysis with sign-off's instance power); sign-off: VDD 8.70%, VSS 3.28% on the first grid | `ir-grid`, `signoff-96c` |
| throughput | 6 flits a cycle | 6.0 | bench `workload` |
| tap to flag | at most 6 cycles | 5 | bench `rules` |
| placed cells | about 50,000 | 49,866 after global route | `signoff-96e` |
| starting utilization, outline | 48%, 2:1 | 48.20%, die 200.514 x 100.257 um | `make check-utilization` |
| `hn_clk` insertion, skew at SS | 350 ps, 80 ps | 267.1 ps, 61.0 ps (tree database, estimated) | `signoff-96e` |
| macro clocks | about 50 ps ahead of the registers | 10.5 to 69.1 ps ahead at SS (tree database, estimated) | `signoff-96e` |
| signal layers | M1 to M7 | M2 to M7, 510,418 um of wire, no router violation | `signoff-96e` |
| global route | no overflow | 0 at 31.82% of the tracks | `signoff-96e` |
| coverage | 90% lines and branches | 100%, 99.4% | `signoff-96c` |
| mutants | 85% of 30, 70% of 20 | 93.3%, 100% | `signoff-96c` |

`runs/runs.rst` has the table of runs and a record of each deciding run;
`runs/closure_96.rst` is the record of this pass.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`, `doc/specification.rst`), integration
  notes (`doc/integration.rst`), review table (`doc/design_review.rst`) and
  verification notes (`doc/verification.rst`).
- Murphi models of the messages and of the LOOK pipeline (`make model`).
- Full RTL of every unit with all twelve macros, `ENTRIES` at 96, frozen at
  7b594d8, with one change after the freeze (6adb465). The outline is fixed
  and checked by `scripts/check_floorplan.tcl` and the locked die-area goal.
- Self-checking testbench against the reference model, coverage and mutants,
  all in CI.
- The power grid, redesigned where the drop lay, with the bump rows
  staggered (interface specification, Power analysis).
- The flow to routing from an empty `build/`: slew repaired after scan
  stitching, after the tree and after global route; setup and hold repaired
  after the tree and after global route with stated margins; global route
  stops on overflow; detailed routing with no violation.
- An ECO stage that adds, resizes and moves cells on the routed database
  and routes again only the changed nets (`runs/eco_stage.rst`).
- Revision 2 (early DBID release): specification, RTL, model and bench
  patches in `eco/`, its own sign-off configuration; bench, coverage and
  mutants pass on it, and its netlist patch passes sign-off's equivalence
  and frozen checks on the routed base of `signoff-96c`
  (`runs/eco_revision.rst`).
- Hand-off views with their own checks (`make views`, `runs/views.rst`,
  built on the database of `signoff-96c`).

Open:

- The sign-off of the closing run `signoff-96e` (see above). Until it
  reads SIGNOFF PASS the design is not signed off.
- Revision 2's database (`make eco-db`) has not been built, so its
  routing, timing and views are not done; its `[frozen]` exceptions name
  the cells of the `signoff-96c` base.
- The macro clocks still lead the registers by 10 to 70 ps instead of
  about 50 ps, and the tap capture registers' clocks were not moved nearer
  the mean (`runs/closure_96.rst`); hold at those inputs rests on the
  repair margins.
- The write-mask fanout has no planned buffer tree; its slew is repaired
  at every stage instead.
- The macro clock's delay stages name a cell and its net alike; the finish
  stage renames the net, and the source is to be mended with the next full
  run.
- CI took 25 to 30 minutes in two lanes on a loaded machine, against the
  aim of 20.
- Known weaknesses, R17 among them, are listed in `doc/verification.rst`.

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
| `make picture`, `make picture-routed` | the layout pictures in `runs/` |
| `make picture-units`, `make picture-ir` | placement coloured by unit, and the IR-drop map of each rail from the last sign-off, into `build/pictures/` |
| `make checks` | our scan, clock, SLVT and utilization checks on the final database (`make checks-trial` on the clock-tree database) |
| `make check-faults` | each of those checks on its bad inputs, which must fail |
| `make power-sources` | the IR-drop feed points for sign-off (`signoff/power_sources.toml` is its committed output) |
| `make signoff` | every stage to GDS, the whole `signoff run`, our checks and `make xprop` |
| `make views` | the hand-off views into `build/views/base` and their checks (`make views-faults`: the checks on bad views) |
| `make eco-src`, `eco-bench`, `eco-mutants`, `eco-coverage`, `eco-synth` | revision 2 (early DBID release): the patched copy in `build/eco/src`, its function checks and its synthesis |
| `make eco-db` | revision 2's database: the netlist patch on the base's routed database through the ECO stage (not run yet) |
| `make ci` | mutants, coverage, xprop, place, early, check-floorplan |
| `python3 scripts/design_json.py` | writes `design.json` (generated; edit the script, not the file) |

CI runs `.ci/run`, which checks the tools and runs the targets of `make ci`
in two lanes: synthesis to placement and then the placed-database checks in
one, the function checks beside it.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
ImageMagick's `convert` for the pictures, and Debian's `rumur` for
`make model`.
