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

The routed base of this layout (run `mend-clone`, whose routed database,
final DEF and netlist have the checksums of `mend-base-c`'s), drawn by `make picture-routed` without the
supply nets: the wire use of each pair of signal layers, and the clock nets
with the 33 trunks that carry the non-default rule. The ten 128-deep macros
stand along the north edge above their taps, the two log macros in the
north-east corner, and the logic fills the band below them.
`runs/units.png` (`make picture-units`) shows this layout's placement
coloured by unit, and `runs/ir_VDD.png` and `runs/ir_VSS.png` (`make
picture-ir`) the static IR drop of each rail from the base's sign-off in
`mend-clone` (1.95% and 2.25% worst). `runs/eco.png` (`make picture-eco`,
run `mend-restart`) shows the cells and nets that revision 2 of this layout
changed over its base: 215 cells added, 12 removed and 82 given another
master, 1,115 nets with changed wiring.

## This layout: three faults mended

Three faults seen at the ports are mended in RTL, model and testbench
(`runs/three_faults.rst`, review rows R28 to R32). The base is laid out
again from that RTL, revision 2 is made from it by the ECO stage, and
both are signed off (below). The base figures below are run `mend-base-b`,
built from synthesis in an empty build folder at commit 2430faa (later
commits change revision 2's patch, the ECO stage's sessions for revision
2, documents and checks; the base's ECO stage and finishing, run again at
ea5a0a6 in run `mend-eco-d`, wrote the same routed database, DEF and
netlist byte for byte); they equal
those of the earlier build `mend-base` from a9576d2, and run `mend-base-c`,
built again from synthesis in an empty build folder at 41e43e1 on a new
machine, repeated every one of them.

- DAT in decodes SnpRespDataPtl as snoop data, so a snooped line that is
  partly dirty counts down its two beats (bench `snoop_beats`).
- The other domain's reset reaches the AHB transfer state and the `hn_clk`
  end of the register handshake through two more flops, so every flop that
  reads it sees one value at each edge (`make cdc`, which fails on the
  variant without them, `make cdc-fault`).
- Revision 2 checks the reissue of an early DBID release against the new
  request (rules 9, 11 and 13; revision 2 bench `protocol`). The reissue is
  served whenever its entry's completion was sent, so that the service
  does not wait for the phase table's beat counts (R32). Its database ECO
  is built of new cells: the patch inserts three kit-gate cuts in front of
  base nets and moves their loads (`eco/cone_copy.py --insert`).
- The base keeps its spare cells (specification, Spare cells) but revision 2
  no longer uses them. The metal-only scripts (`eco/spare_sites.tcl`,
  `eco/spare_map.py`, `eco/spare_patch.tcl`, `scripts/eco/spare_chains.py`,
  `make eco-trial`, `ECO_METHOD=metal`) stay in the tree, outside the build
  and CI; they ran at commit 1b5c9f8 (run `metal-1`) and last at d6db841
  (the mapping of run `combined-place`), and were not run since.

| target | specification | measured (`mend-base-b`) |
| --- | --- | --- |
| `hn_clk` setup at SS | 1.111 ns | +5.2 ps (func), +343.9 ps (shift) |
| setup at TT, FF (func) | met | +183.0 ps, +246.6 ps |
| hold at SS, TT, FF | goal 6 ps | +26.3, +17.0, +8.9 ps (both modes) |
| placed cells | about 50,000 | 51,594, of them 564 spares and 174 ties |
| utilization, start and final | 48% | 48.44% (48.77% with the spares), 53.40% |
| SLVT share | at most 35% | 12.8% |
| `hn_clk` insertion, skew at SS | 350 ps, 80 ps | 266.4 ps, 47.8 ps; macro lead 18.9 to 88.3 ps |
| clock tree through the ECO stage | wiring kept | 379 of 379 clock nets unchanged |
| DRC, LVS, router | clean | clean, 0 router violations, 528,100 um of wire |
| static IR drop, power | 3% a rail | 2.25% worst rail, 113.1 mW |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines, 99.4% branches; 90.0%, 95.0% |

Sign-off gave SIGNOFF PASS for the base (30 checks, the record against
`runs/signoff.csv` among them, renewed with `--record` from `mend-base`),
in `mend-base-b` and again in `mend-base-c`. Our checks, `make xprop`,
`make cdc` and the hand-off views' checks (`make views`) pass on its final
database. Its ECO stage swapped 4 cells to SLVT and added 1, and routed 10
nets in one attempt.

Revision 2 of this layout is signed off. One `make -j2 signoff
SIGNOFF_JOBS=4` in a new clone of commit 2c8fa4d with an empty build
folder (run `mend-restart`, 4 h 36 min without a stop or a step by hand)
built both revisions from the RTL to GDS and gave SIGNOFF PASS for the
base (29 checks) and for revision 2 (30 checks); our checks, `make xprop`
and `make cdc` passed on the base, and `make eco-checks`, `eco-cdc` and
`eco-insert-fault` on revision 2. Its base repeats the checksums of
`mend-clone`'s. The revision 2 figures below are that run's
(`runs/three_faults.rst`).

| target (revision 2) | specification | measured (`mend-restart`) |
| --- | --- | --- |
| cells added or moved | at most 300 | 216 by sign-off's count: 215 added (46 registers), 12 removed, 82 given another master |
| `hn_clk` setup at SS | 1.111 ns | +0.7 ps (func), +343.8 ps (shift) |
| setup at TT, FF (func) | met | +182.5 ps, +246.6 ps |
| hold at SS, TT, FF | goal 6 ps | func +26.9, +17.1, +9.3 ps; shift +27.6, +17.1, +9.3 ps |
| clock tree through the ECO stage | wiring and rule kept | 379 clock nets, none changed outside the 8 leaves that gain flops; no new clearance violation to the 33 trunks |
| SLVT share, final utilization | at most 35% | 12.9%, 53.58% |
| DRC, LVS, router | clean | clean, 0 router violations, 535,974 um of wire, 1,252 nets routed again by sign-off's count |
| static IR drop, power | 3% a rail | 2.25% worst rail, 113.3 mW |

The last revision 2 before this layout that `make` built and signed off
is release 1.1's (commit b9f490c, below), which carries the three faults:
DAT in does not count down SnpRespDataPtl, `hn_rst_n` released at a
`cfg_clk` edge can hang an AHB access, and the reissue of an early DBID
release is checked against nothing. The hand-off views of this layout's
revision 2 pass their checks in the same clone (`make views
FLOW_VARIANT=eco`: 702 pins, 1,668 model arcs at each corner within 1 ps;
`make views-faults FLOW_VARIANT=eco`: 8 of 8 bad views fail).

## Targets

Both revisions of release 1.1 are signed off, and release 1.1 is commit
b9f490c; it carries the three faults that this layout mends (above). In a new
clone at that commit, with an empty `build/`, one `make -j2 signoff` (run
`release-1.1`, 6 h 40 min) built both revisions from the RTL to GDS and gave
SIGNOFF PASS for the base (29 checks) and for revision 2 (30
checks), and our checks passed on both final databases, the clock-wiring
check among them. `signoff run --release` in that clone at b9f490c gave
SIGNOFF PASS for the base (29 checks) and for revision 2 (30 checks),
the record among them (`runs/release_1_1.rst`). The figures below are
that run's.

Against release 1.0 (64f304f, `runs/release_1.rst`), both ECO stages hold
every clock net's wiring and its non-default rule through their route,
verify each route on the written database, and time each corner and mode
with the project's SDC as sign-off does, and the base's stage repairs hold
to 8 ps against a goal of 6 ps at every corner and mode. RTL, outline,
macros, pins, power grid, placement and clock tree are release 1.0's. The
base's stage added 35 hold buffers at the tap capture registers, 1 slew
buffer and 21 SLVT swaps, routed 105 nets again in three attempts, and
held all 378 clock nets unchanged. The RTL was frozen at 7b594d8, with one
change after the freeze at 6adb465, recorded in the specification. Every
figure that involves the register-file macros rests on their typical-only
Liberty view, so it is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| `hn_clk` setup at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | +2.3 ps (func), +269 ps (shift) | `release-1.1` |
| setup at TT, FF (func) | met | +194 ps, +272 ps | `release-1.1` |
| hold at SS, TT and FF | no violation; goal 6 ps | func +18.9, +13.4, +7.5 ps; shift +27.7, +19.6, +10.6 ps | `release-1.1` |
| `cfg_clk` | 4.0 ns | met | `release-1.1` |
| throughput | 6 flits a cycle | 6.0 | bench `workload` |
| tap to flag | at most 6 cycles | 5 | bench `rules` |
| placed cells | about 50,000 | 49,902 and 3,168 taps | `release-1.1` |
| starting utilization, outline | 48%, 2:1 | 48.20%, die 200.514 x 100.257 um (20,102.9 um2); final 52.52% | `make check-utilization` |
| SLVT share | at most 35% | 12.7% | `make check-vt` |
| `hn_clk` insertion, skew at SS | 350 ps, 80 ps | 275.7 ps, 71.2 ps (FF 184.7, 66.1; TT 215.8, 66.0) | `make check-clock` |
| macro clocks | about 50 ps ahead of the registers | 23.0 to 74.8 ps ahead at SS | `make check-clock` |
| clock tree frozen through the ECO | wiring and rule kept | 378 of 378 clock nets as at the stage's start, no new clearance violation to the 33 trunks | `make check-clock-wiring` |
| signal layers | M1 to M7 | M2 to M7, 510,576 um of wire, no router violation | `release-1.1` |
| DRC, LVS | clean | clean (no marker beyond the stock block's; metal traced to every pin) | `release-1.1` |
| slew | 0.32 ns | 0 pins over, worst 0.297 ns at SS | `release-1.1` |
| static IR drop | 3% a rail | VDD 1.95%, VSS 2.24% | `release-1.1` |
| power | | 112.6 mW on the workload (95.8 mW of it in the macros) | `release-1.1` |
| coverage | 90% lines and branches | 100%, 99.4% | `release-1.1` |
| mutants | 85% of 30, 70% of 20 | 93.3%, 100% | `release-1.1` |

`runs/runs.rst` has the table of runs and a record of each deciding run;
`runs/release_1_1.rst` is the record of this release, and
`runs/closure_96.rst` that of the closing pass of release 1.0.

Revision 2 (early DBID release, interface specification, Revision 2) is
built by `make eco-db` on the routed base, through the same ECO stage, and
signed off in the same run.

| target (revision 2) | specification | measured | run |
| --- | --- | --- | --- |
| cells added or moved | at most 300 | 122 added (3 flops, 1 input buffer), 19 removed, 0 moved, 6 swapped to SLVT in place | `release-1.1` |
| nets routed again | only the changed nets | 354 by the stage (233 changed, 1 without pin access, 14 of the swapped cells, 106 by the router); 369 by sign-off's count | `release-1.1` |
| rule engine setup at SS, before and after | met | changed registers +218.1 ps before, +18.2 ps after; rule engine +56.3, then +18.2 ps | `make eco-path` |
| `hn_clk` setup at SS | 1.111 ns | +1.2 ps (func), +269 ps (shift) | `release-1.1` |
| hold at SS, TT and FF | no violation; goal 6 ps | func +19.4, +13.4, +7.5 ps; shift +28.3, +19.5, +10.6 ps | `release-1.1` |
| clock tree frozen through the ECO | wiring and rule kept | 375 clock nets as at the stage's start, the 3 leaves that gain a flop routed whole; no new clearance violation | `make eco-checks` |
| DRC, LVS | clean | clean (no router violation by sign-off's count; deck and metal trace pass) | `release-1.1` |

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
  and routes again only the changed nets and the nets that the router
  must route again. One held route serves the base's stage and
  revision 2's (`flow/scripts/eco_droute.tcl`): every clock net keeps its
  wires, vias and rule, and from release 2.0 every other net that keeps
  its wire is held too, with the router's patches, and released only where
  a marker of an earlier attempt lies; new cells are placed clear of held
  clock shapes,
  rule frames that would meet wiring that stays are left out
  (`eco_frames.tcl`), and each route is verified on the written database
  (`eco_verify.tcl`: the router's checker around the nets routed again,
  and clearance to the rule trunks), with offenders routed afresh in the
  next attempt, which starts from the checked route (or from the router's
  own route where it left markers); a marker between a cell on a net routed
  again and a held net counts. For revision 2 the stage repairs once more on
  the extraction of its verified route and routes what that changed. The
  stage times each corner and mode with the project's
  SDC and reads sign-off's figures to 0.1 ps before and after its repair.
  In release 1.1 the base's stage swapped 21 cells to SLVT, added a slew
  buffer and 35 hold buffers, took three route attempts (a pin without
  access point, then one marker and one net too near a trunk found by the
  verification), and the router ended with no violation by its own count
  (`runs/release_1_1.rst`).
- `make signoff` on a fresh clone of release 1.1: SIGNOFF PASS for both
  revisions, and our checks pass on each final database: scan shift through all eight
  chains, `hn_clk` insertion and skew per corner, SLVT share, utilization,
  the clock wiring against the ECO stage's start, and the four-state
  check, each failing on its bad inputs (`make check-faults`, 19 of 19 in
  the release clone).
- `make check-clock-wiring`, part of `make checks`: every clock net's
  wiring against the ECO stage's start, and other nets' clearance to the
  rule trunks. It fails on release 1.0's base and revision 2 and on three
  bad inputs of `make check-faults` (a trunk segment moved, a rule dropped,
  a wire at default spacing beside a trunk).
- Hand-off views of both revisions with their own checks (`make views`,
  `make views FLOW_VARIANT=eco`): on this layout's final databases the
  abstract's 702 pins and each corner's model arcs (1,664 on the base in
  `mend-clone`, 1,668 on revision 2 in `mend-restart`) agree with the
  database and the block's timing within 1 ps, and every bad view fails
  its check (`make views-faults`, 8 of 8 on each revision's views, the
  pin map's two among them).
  `doc/pin_map.csv` is written from the base's abstract.
- Revision 2 (early DBID release): specification, RTL, model and bench
  patches in `eco/`, its own sign-off configuration; bench, coverage and
  mutants pass on it (`runs/eco_revision.rst`). `make eco-db` makes its
  database from the base's routed database through the ECO stage, and
  `make signoff` builds and signs off both revisions; it did so for
  release 1.1 and for this layout (run `mend-restart`). In release 1.1 it
  adds 122 cells and moves none, its route took two attempts (a pin
  without access point, then verified), and the router ended with no
  violation by its own count.

Open:

- A release build of this layout (`signoff run --release`) is not
  recorded yet. Revision 2's stage is the longest part of a build: in
  `mend-restart` it took six route attempts for the patch (the first left
  334 router violations, the second one after 30 iterations, 40 minutes)
  and three for the repair on the extracted route, 2 h 47 min in all, and
  the router laid one corner-spacing marker again at the same place, which
  it does not count and the route check finds.
- Revision 2's bench does not reach the input at which the false leaf above
  showed (an early release whose reissue rule 11 judges); the weakness is
  listed in `doc/verification.rst`.

- The release 1.0 base's own router left 61 places on 19 nets where a wire
  is at default spacing to a rule trunk on M2, at the trunks' via pads by
  cell pins; 55 on 18 nets remain in release 1.1's base. The clock-wiring
  check counts them and fails only on new ones.
- Revision 2's setup at SS is +1.2 ps (copy 2's read address), the
  thinnest margin of the block; in release 1.0 it was +1.4 ps. Its tap and
  AHB input arcs moved by up to 35 ps against the base's views in release
  1.0, so the top takes each revision's own views.
- The base's ECO route lost one attempt to a scan pin without access point
  next to held clock wiring (`flit_q[24]/SE`), and revision 2's lost one
  (`rule_phase[2][12]/SI`, `net11914`). Finding such pins before the route
  was not tried. Each route iteration sweeps the whole die, about 9
  minutes at 14 threads however few the nets, so one attempt costs about
  25 to 35 minutes.
- The router did not count the corner spacing between `_17888_` and a held
  leaf on M3 and routed it to the same place when routed afresh; the
  verification found it and a keepout cleared it. The cause in the router
  is not traced.
- `runs/signoff.csv`, the record that sign-off compares with, still holds
  release 1.0's figures (hold +1.5 ps at FF on the base); release 1.1's lie
  within its 2% and passed the record check, and the record was not
  renewed.
- The macro clocks lead the registers by 23 to 75 ps at SS instead of about
  50 ps, and the tap capture registers' clocks were not moved nearer the
  mean (`runs/closure_96.rst`); hold at those inputs rests on the hold
  buffers of the ECO stage.
- The write-mask fanout has no planned buffer tree; its slew is repaired
  at every stage instead.
- In release 1.1 the macro clock's delay stages named a cell and its net
  alike, and the finish stage renamed the net. The source now gives the
  nets names of their own (used from run `base-2` on).
- CI takes longer than its aim of 20 minutes: `.ci/run` passed in 1,375 s
  at 0a4c5c1 in a new clone with an empty HOME, at the lowest priority on
  an otherwise idle machine (2,435 s at 1d8179c beside revision 2's ECO
  route). Its longest lane is synthesis and placement.
- A full `make -j2 signoff` took 4 h 36 min on an otherwise idle machine
  (`mend-restart`: the base to GDS in 1 h 21 min, detailed routing 43
  minutes), and 2 h 54 min for the base alone beside other work
  (`mend-clone`). A run stopped and started again at the same commit on
  the same build folder keeps every finished stage and, in revision 2's
  ECO stage, every finished session and route attempt; a build folder
  lost with its machine starts from nothing.
- Known weaknesses, R17 among them, are listed in `doc/verification.rst`.

## Using it

| command | does |
| --- | --- |
| `make bench` | design checks and the twelve bench runs |
| `make mutants` | the same with mutants |
| `make coverage` | the same with coverage |
| `make xprop` | four-state Icarus check after reset (`make eco-xprop`: the same on revision 2's RTL) |
| `make cdc`, `make cdc-fault` | the reset-skew testbench of both resets (`make eco-cdc` on revision 2's RTL), and the same on the variant without the two flops, which it must fail |
| `make model` | both Murphi models (not run in CI; about six minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | ORFS stages into `build/flow/`, up to GDS; a stage reruns only when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | our floorplan and scan check on the placed database |
| `make picture`, `make picture-routed` | the placed layout picture, and the routed wiring by layer pair with the clock nets, in `runs/` |
| `make picture-eco` | the cells and nets that revision 2 changed over the base, into `build/pictures/` |
| `make picture-units`, `make picture-ir` | placement coloured by unit, and the IR-drop map of each rail from the last sign-off, into `build/pictures/` |
| `make checks` | our scan, clock, SLVT, utilization, clock-wiring and spare-cell checks on the final database (`make checks-trial` on the clock-tree database) |
| `make check-faults` | each of those checks on its bad inputs, which must fail |
| `make power-sources` | the IR-drop feed points for sign-off (`signoff/power_sources.toml` is its committed output) |
| `make signoff` | both revisions to GDS, the whole `signoff run` of each, our checks on each final database and `make xprop`; with `-j2` the base's sign-off runs while revision 2 is built (`make signoff-base`: the base alone) |
| `make views` | the hand-off views of the base into `build/views/base` and their checks; `FLOW_VARIANT=eco` for revision 2 (`make views-faults`: the checks on bad views) |
| `make pin-map` | `doc/pin_map.csv` from the base's abstract (generated; `make pin-map-faults` shows it stop on bad abstracts) |
| `make eco-src`, `eco-bench`, `eco-mutants`, `eco-coverage`, `eco-synth` | revision 2 (early DBID release): the patched copy in `build/eco/src`, its function checks and its synthesis |
| `make eco-db` | revision 2's database: the patch of new cells through the ECO stage, to GDS (`ECO_METHOD=metal`: the metal-only patch on the spares, outside the build) |
| `make eco-insert-fault` | the inserted-net check of the patch on a base that reads the replaced service through a second copy, which it must refuse |
| `make eco-leaf-fault` | the leaf proof of the patch (`eco/cone_copy.py`) on two small netlists with a net that equals a port on random words only, which it must refuse, and without yosys, where it must stop; in CI |
| `make eco-trial` | revision 2's metal-only patch on a copy of the routed base (`TRIAL_START` names another routed database), routed and timed per corner by the ECO stage's sessions, with the changed registers' setup and hold at SS; no finishing |
| `make eco-resume-test`, `make eco-resume-fault` | the ECO stage's sessions with doubles of ORFS, stopped in eight places and started again, must end as without a stop; with a step command that forgets outcomes the test must fail; in CI |
| `make eco-verify-fault` | the ECO route's verification on a copy of the base's verified ECO database with one cell moved onto its neighbour, which it must refuse |
| `make eco-signoff`, `make eco-checks` | sign-off of revision 2 alone, and our checks on its final database |
| `make eco-path` | worst setup and hold at SS into the registers that revision 2 changes and into the rule engine, on both revisions |
| `make ci` | mutants, coverage, xprop, cdc and cdc-fault, revision 2's bench, xprop and cdc, the pin-map faults, the ECO stage's resumption test and its fault, place, early, check-floorplan |
| `python3 scripts/design_json.py` | writes `design.json` (generated; edit the script, not the file) |

CI runs `.ci/run`, which checks the tools and runs the targets of `make ci`
in two lanes: synthesis to placement and then the placed-database checks in
one, the function checks beside it.

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
ImageMagick's `convert` for the pictures, and Debian's `rumur` for
`make model`.
