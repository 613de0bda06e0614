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

The routed design of the closing run `signoff-96e` (release 1.0), drawn by
`make picture-routed` without the supply nets: the wire use of each pair of
signal layers, and the clock nets with the 33 trunks that carry the
non-default rule. The ten 128-deep macros stand along the north edge above
their taps, the two log macros in the north-east corner, and the logic
fills the band below them. `runs/eco.png` (`make picture-eco`) shows the
cells and nets that revision 2 of release 1.0 (run `eco-96g`) changed over
the base; its changed nets include the clock trunks that its route took
the rule off.
`runs/units.png` shows its placement coloured by unit, and
`runs/ir_VDD.png` and `runs/ir_VSS.png` its static IR drop.

## Targets

Both revisions are signed off, and release 1.0 is commit 64f304f. In a new
clone at that commit, with an empty `build/`, one `make -j2 signoff` (run
`release-1.0`, 4 h 58 min) built both revisions from the RTL to GDS and gave
SIGNOFF PASS for the base (29 checks) and for revision 2 (30 checks), and
our checks passed on both final databases. The base's databases from
placement to the final one, and revision 2's final database, are byte for
byte those of the closing run `signoff-96e` and of the ECO run `eco-96g`,
so the figures below, measured on those runs, are the release's. `signoff
run --release` in that clone at 64f304f gave SIGNOFF PASS for the base (29
checks) and for revision 2 (30 checks, the record 18 of 18), as
`runs/release_1.rst` records. The commits after 64f304f add records,
revision 2's four-state check (`make eco-xprop`) and the views' edge-strip
check, and change no input of the flow's stages.

Release 1.1 is not cut. Since 64f304f both ECO stages hold every clock
net's wiring and its non-default rule through their route, verify each
route on the written database, time each corner and mode with the
project's SDC as sign-off does, and the base's stage repairs hold to 8 ps
against a new goal of 6 ps at every corner and mode
(`runs/release_1_1.rst`). In the working build at commit eca90b3, on
release 1.0's routed base, the base's stage added 35 hold buffers, 1 slew
buffer and 21 SLVT swaps and held all 378 clock nets unchanged (runs
`hold-96h`, `hold-96i`; its route ran in sessions started by hand), and
revision 2 was built on it by `make eco-db` (run `eco-96i`). Both gave
SIGNOFF PASS without `--record` (runs `signoff-96i`, 30 checks, and
`eco-signoff-96i`, 31 checks), with hold +18.9/+13.4/+7.5 ps (base) and
+19.4/+13.4/+7.5 ps (revision 2) at SS/TT/FF in `func` and setup +2.3 and
+1.2 ps at SS, and our checks passed on both, the clock-wiring check with
no clock net changed and no new clearance violation. Those are working-build
figures: the release run from an empty `build/` is not done, and the tables
below are release 1.0's.

The closing run `signoff-96e` ended
SIGNOFF PASS (28 checks passed), and our own checks passed on the same
database. The run started with `make route` from a fresh clone with an
empty `build/` at commit f4337bf and went on with `make finish` and `make
signoff SIGNOFF_FLAGS=--record` at commit 2290299, after the ECO and finish
stages had been mended (97f26ca, 4b38369). The stages up to routing kept
their stamps, since none of their inputs changed. In the same clone at
commit 2beb132, with every base stage still keeping its stamp, `signoff run
--release` on the base gave SIGNOFF PASS with 29 checks passed, the record
among them (`runs/release_1.rst`). The RTL was frozen at 7b594d8, with one
change after the freeze at 6adb465, recorded in the specification. Every
figure that involves the register-file macros rests on their typical-only
Liberty view, so it is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| `hn_clk` setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | +2.5 ps (func), +269 ps (shift) | `signoff-96e` |
| setup at TT, FF (func) | met | +194 ps, +273 ps | `signoff-96e` |
| hold at SS, TT and FF | no violation | func +14.0, +9.2, +1.5 ps; shift +27.7, +19.5, +10.6 ps | `signoff-96e` |
| `cfg_clk` | 4.0 ns | met | `signoff-96e` |
| throughput | 6 flits a cycle | 6.0 | bench `workload` |
| tap to flag | at most 6 cycles | 5 | bench `rules` |
| placed cells | about 50,000 | 49,867 and 3,168 taps | `signoff-96e` |
| starting utilization, outline | 48%, 2:1 | 48.20%, die 200.514 x 100.257 um (20,102.9 um2); final 52.51% | `make check-utilization` |
| SLVT share | at most 35% | 12.8% | `make check-vt` |
| `hn_clk` insertion, skew at SS | 350 ps, 80 ps | 275.8 ps, 71.1 ps (FF 184.9, 66.1; TT 216.0, 66.1) | `make check-clock` |
| macro clocks | about 50 ps ahead of the registers | 22.8 to 74.9 ps ahead at SS | `make check-clock` |
| signal layers | M1 to M7 | M2 to M7, 510,436 um of wire, no router violation | `signoff-96e` |
| DRC, LVS | clean | clean (no marker beyond the stock block's; metal traced to every pin) | `signoff-96e` |
| slew | 0.32 ns | 0 pins over, worst 0.297 ns at SS | `signoff-96e` |
| static IR drop | 3% a rail | VDD 1.95%, VSS 2.24% | `signoff-96e` |
| power | | 112.5 mW on the workload (95.8 mW of it in the macros) | `signoff-96e` |
| coverage | 90% lines and branches | 100%, 99.4% | `signoff-96e` |
| mutants | 85% of 30, 70% of 20 | 93.3%, 100% | `signoff-96e` |

`runs/runs.rst` has the table of runs and a record of each deciding run;
`runs/closure_96.rst` is the record of this pass.

Revision 2 (early DBID release, interface specification, Revision 2) was
built on the routed base of `signoff-96e` by `make eco-db` at commit
8ae25cb (run `eco-96g`, `runs/release_1.rst`). `make eco-signoff SIGNOFF_FLAGS=--record` on it gave SIGNOFF PASS with 29 checks passed, and our scan, clock, SLVT and utilization checks passed on its final database. `signoff run signoff/gaillac_txc_eco.toml --release` at commit e76b768 gave SIGNOFF PASS with 30 checks passed, the record among them (`runs/release_1.rst`).

| target (revision 2) | specification | measured | run |
| --- | --- | --- | --- |
| cells added or moved | at most 300 | 122 added (3 flops, 1 input buffer), 19 removed, 0 moved, 6 swapped to SLVT in place | `eco-96g` |
| nets routed again | only the changed nets | 247 by the stage; 372 by sign-off's count | `eco-96g` |
| rule engine setup at SS, before and after | met | changed registers +218.1 ps before, +5.4 ps after; rule engine +56.4, then +5.4 ps | `make eco-path` |
| `hn_clk` setup at SS | 1.111 ns | +1.4 ps (func), +269 ps (shift) | `eco-96g` |
| hold at SS, TT and FF | no violation | func +14.0, +9.3, +1.1 ps; shift +28.1, +19.3, +10.6 ps | `eco-96g` |
| DRC, LVS | clean | clean (no router violation by sign-off's count; deck and metal trace pass) | `eco-96g` |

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
- The power grid, redesigned where the drop lay, within the deck's M9 width
  limit, with the bump rows staggered (interface specification, Power
  analysis).
- The flow to GDS from an empty `build/`: slew repaired after scan
  stitching, after the tree and after global route; setup and hold repaired
  after the tree and after global route with stated margins; global route
  stops on overflow; detailed routing with no violation.
- An ECO stage that adds, resizes and moves cells on the routed database
  and routes again only the changed nets. In the closing run it swapped 21
  cells to SLVT, added a slew buffer, routed its nets and one net it left
  without pin access, and the router ended with no violation
  (`runs/closure_96.rst`).
- `make signoff` on a fresh clone: SIGNOFF PASS, and our checks pass on the
  final database: scan shift through all eight chains, `hn_clk` insertion
  and skew per corner, SLVT share, utilization and the four-state check,
  each failing on its bad inputs (`make check-faults`, 15 of 15).
- Hand-off views of the base with their own checks (`make views`): built on
  the closing run's database, the abstract's 702 pins and each corner's
  1,664 model arcs agree with the database and the block's timing, and
  every bad view fails its check (`make views-faults`, 8 of 8 at commit 181e390, the pin
  map's two among them). `doc/pin_map.csv` is written from that abstract.
- Revision 2 (early DBID release): specification, RTL, model and bench
  patches in `eco/`, its own sign-off configuration; bench, coverage and
  mutants pass on it (`runs/eco_revision.rst`). `make eco-db` makes its
  database from the base's routed database through the ECO stage, and
  `make signoff` builds and signs off both revisions (release 1.0, run
  `release-1.0`). Revision 2 on the
  closing base adds 122 cells and moves none; its sign-off gave SIGNOFF PASS (run `eco-96g`), and its hand-off views pass their checks, which fail on every bad view (`runs/views.rst`, 8 of 8 at commit 181e390).

- Since 64f304f, one held-clock route for both ECO stages
  (`flow/scripts/eco_droute.tcl`): every clock net keeps its wires, vias and
  rule, new cells are placed clear of held clock shapes, rule frames that
  would meet wiring that stays are left out (`eco_frames.tcl`), and each
  route is verified on the written database (`eco_verify.tcl`: the
  router's checker around the nets routed again, and clearance to the rule
  trunks), with offenders routed afresh in the next attempt. The stage
  times each corner and mode with the project's SDC and matched sign-off
  to 0.1 ps before and after its repair (`runs/release_1_1.rst`). The route
  wrapper and the second check of the router's leftovers are gone from
  `eco/`.
- `make check-clock-wiring`, part of `make checks`: every clock net's
  wiring against the ECO stage's start, and other nets' clearance to the
  rule trunks. It fails on release 1.0's base and revision 2 and on three
  bad inputs of `make check-faults` (a trunk segment moved, a rule dropped,
  a wire at default spacing beside a trunk; 19 of 19 on the working
  build's new base).
- In the working build at commit eca90b3 (not a release), both revisions
  with the hold repair and the held-clock route gave SIGNOFF PASS (runs
  `signoff-96i`, 30 checks, and `eco-signoff-96i`, 31 checks) and passed
  our checks, the clock-wiring check with no clock net changed. Sign-off's
  hold is +7.5 ps at FF on each and at least +13.4 ps elsewhere; setup at
  SS is +2.3 ps on the base and +1.2 ps on revision 2
  (`runs/release_1_1.rst`).

Open:

- Release 1.1 is not cut: its figures must come from one `make signoff`
  from an empty `build/` in a new clone and `signoff run --release` on each
  configuration, and that run is not made. The working build's base was
  routed in sessions started by hand with the committed scripts (run
  `hold-96i`), not by one make recipe. Release 1.0 stays the release, and
  the tables above are its figures.
- The release 1.0 base's own router left 61 places on 19 nets where a wire
  is at default spacing to a rule trunk on M2, at the trunks' via pads by
  cell pins. The clock-wiring check counts them and fails only on new ones.
- In release 1.0, revision 2 has 1.4 ps of setup at SS and 1.1 ps of hold at FF, and its tap and AHB input arcs moved by up to 35 ps against the base's views, so the top takes each revision's own views. On the working build's new base its setup at SS is +1.2 ps (run `eco-signoff-96i`), still the thinnest margin of the block.
- The macro clocks lead the registers by 23 to 75 ps at SS instead of about
  50 ps, and the tap capture registers' clocks were not moved nearer the
  mean (`runs/closure_96.rst`); hold at those inputs rests on the repair
  margins.
- The write-mask fanout has no planned buffer tree; its slew is repaired
  at every stage instead.
- The macro clock's delay stages name a cell and its net alike; the finish
  stage renames the net. The source is not mended: the release build kept
  it, since a change there makes every stage from the clock tree on run
  again.
- CI takes longer than its aim of 20 minutes. With revision 2's bench and
  the pin-map faults in it, CI passed in 1,434 s on commit 64f304f. Its
  longest lane is synthesis and placement (18 minutes of the flow's own
  steps in the release build).
- Known weaknesses, R17 among them, are listed in `doc/verification.rst`.

## Using it

| command | does |
| --- | --- |
| `make bench` | design checks and the twelve bench runs |
| `make mutants` | the same with mutants |
| `make coverage` | the same with coverage |
| `make xprop` | four-state Icarus check after reset (`make eco-xprop`: the same on revision 2's RTL) |
| `make model` | both Murphi models (not run in CI; about six minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | ORFS stages into `build/flow/`, up to GDS; a stage reruns only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our floorplan and scan check on the placed database |
| `make picture`, `make picture-routed` | the placed layout picture, and the routed wiring by layer pair with the clock nets, in `runs/` |
| `make picture-eco` | the cells and nets that revision 2 changed over the base, into `build/pictures/` |
| `make picture-units`, `make picture-ir` | placement coloured by unit, and the IR-drop map of each rail from the last sign-off, into `build/pictures/` |
| `make checks` | our scan, clock, SLVT, utilization and clock-wiring checks on the final database (`make checks-trial` on the clock-tree database) |
| `make check-faults` | each of those checks on its bad inputs, which must fail |
| `make power-sources` | the IR-drop feed points for sign-off (`signoff/power_sources.toml` is its committed output) |
| `make signoff` | both revisions to GDS, the whole `signoff run` of each, our checks on each final database and `make xprop`; with `-j2` the base's sign-off runs while revision 2 is built (`make signoff-base`: the base alone) |
| `make views` | the hand-off views of the base into `build/views/base` and their checks; `FLOW_VARIANT=eco` for revision 2 (`make views-faults`: the checks on bad views) |
| `make pin-map` | `doc/pin_map.csv` from the base's abstract (generated; `make pin-map-faults` shows it stop on bad abstracts) |
| `make eco-src`, `eco-bench`, `eco-mutants`, `eco-coverage`, `eco-synth` | revision 2 (early DBID release): the patched copy in `build/eco/src`, its function checks and its synthesis |
| `make eco-db` | revision 2's database: the netlist patch on the base's routed database through the ECO stage, to GDS |
| `make eco-signoff`, `make eco-checks` | sign-off of revision 2 alone, and our checks on its final database |
| `make eco-path` | worst setup and hold at SS into the registers that revision 2 changes and into the rule engine, on both revisions |
| `make ci` | mutants, coverage, xprop, revision 2's bench and xprop, the pin-map faults, place, early, check-floorplan |
| `python3 scripts/design_json.py` | writes `design.json` (generated; edit the script, not the file) |

CI runs `.ci/run`, which checks the tools and runs the targets of `make ci`
in two lanes: synthesis to placement and then the placed-database checks in
one, the function checks beside it.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
ImageMagick's `convert` for the pictures, and Debian's `rumur` for
`make model`.
