Runs
====

Every row was run from the commit named in its record. ORFS ran on six
threads up to ``route-96`` and on four from ``route-96c``, and detailed
routing on ten threads, then fourteen from ``route-96b``. The ECO route
trials ``held-trial-b``, ``held-all-1`` and ``held-all-2`` ran on eight
threads; the ECO stages of ``make eco`` and ``make eco-db`` run on
fourteen (``ROUTE_CORES``). Placement figures
use ideal clocks and placement parasitics. Figures that involve the
register-file macros rest on their typical-only Liberty view and are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - ENTRIES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-128
     - 128
     - synthesis
     -
     -
     -
     -
     -
     - 7,603
     - `trial-128`_
   * - place-128
     - 128
     - placement
     - 0 (+11.5)
     - 0
     - not measured
     -
     -
     - 8,386
     - `trial-128`_
   * - place-96
     - 96
     - placement
     - 0 (+8.7)
     - 0
     - -6.8 (FF)
     -
     -
     - 6,613
     - `place-96`_
   * - route-trial-96
     - 96
     - global route (trial)
     - -98.8
     - -2,164
     - not measured
     - 3,827
     -
     - 6,613
     - `route-trial-96`_
   * - route-trial-96-layers
     - 96
     - global route (trial)
     - -74.3
     - -794
     - not measured
     - 241
     -
     - 6,613
     - `route-trial-96`_
   * - cts-96-direct
     - 96
     - clock tree (stopped in hold repair)
     - -88.2 before repair
     -
     - -194.7 (FF) before repair
     -
     -
     -
     - `cts-96`_
   * - cts-96
     - 96
     - clock tree and repair
     - 0 (+0.2)
     - 0
     - +10.0 (10 ps margin)
     -
     -
     - 6,979 (cells and taps)
     - `cts-96`_
   * - route-96 (global route)
     - 96
     - global route
     - -119.9
     - -1,385
     - not measured
     - 65
     -
     - 6,979
     - `route-96`_
   * - route-96 (detailed route)
     - 96
     - detailed route, stopped in iteration 3
     -
     -
     -
     -
     - 36,368 after iteration 2
     - 6,979
     - `route-96`_
   * - route-trial-96-pins
     - 96
     - global route (trial, more reserve on M2 and M3)
     -
     -
     -
     - 2,518
     -
     - 6,979
     - `route-96`_
   * - route-96-spread
     - 96
     - detailed route (trial), stopped in iteration 0
     -
     -
     - +10.0 after the tree
     - 1,120
     - 42,462 at 80% of iteration 0
     -
     - `route-96`_
   * - place-96-fences
     - 96
     - global placement (trial), diverged (GPL-0305)
     -
     -
     -
     -
     -
     -
     - `route-96`_
   * - place-96-squeezed
     - 96
     - placement (trial)
     -
     -
     -
     -
     -
     -
     - `route-96`_
   * - place-96-dense
     - 96
     - global route (trial, density 0.68)
     -
     -
     -
     -
     -
     -
     - `route-96`_
   * - route-96b
     - 96
     - detailed route, three iterations
     - -172.4 (extracted)
     - -9,195
     - -0.0
     - 65
     - 36,368
     - 6,979
     - `route-96`_
   * - cts-96c
     - 96
     - clock tree and repair
     - 0 (+0.8)
     - 0
     - +10.0 (10 ps margin)
     -
     -
     - 6,629 (cells and taps)
     - `route-96`_
   * - route-96c (global route)
     - 96
     - global route
     - -42.9
     - -349
     - not measured
     - 0
     -
     - 6,629
     - `route-96`_
   * - route-96c (detailed route)
     - 96
     - detailed route, converged in nine iterations
     - -71.1 (extracted)
     - -1,157
     - -6.8
     - 0
     - 0
     - 6,629
     - `route-96`_
   * - signoff-96c
     - 96
     - ECO, fill, GDS and the whole sign-off
     - +0.7 (SS)
     - 0
     - -9.6 (FF)
     - 0
     - 0
     - 6,736 (cells and taps)
     - `signoff-96c`_
   * - ir-grid
     - 96
     - drop analysis on the routed database of ``signoff-96c`` with the
       grid rebuilt and the bumps staggered: VDD 8.70% to 2.03%, VSS 3.28%
       to 2.25%
     -
     -
     -
     -
     -
     -
     - `closure-96`_
   * - grt-96d
     - 96
     - global route on the intermediate grid (4.2 um M9), repair after it
     - +10.2
     - 0
     - +15.0 (after the tree)
     - 0
     -
     - 6,855 (cells and taps)
     - `closure-96`_
   * - eco-96c-b
     - 96
     - ECO stage on the routed database of ``route-96c``: 37 cells added, 45
       Vt swaps; stopped in router iteration 1
     - +0.7 (estimated)
     - 0
     - +5.1 (estimated)
     -
     - 268 after iteration 0 (stopped)
     - 6,741 (cells and taps)
     - `eco-stage`_
   * - eco-patch-96c
     - 96
     - revision 2 netlist patch on the routed base of ``signoff-96c``: 121
       cells added, 19 removed; sign-off's equiv and frozen pass; not
       legalised, routed or timed
     -
     -
     -
     -
     -
     -
     - `eco-revision`_
   * - signoff-96e
     - 96
     - fresh clone to GDS, ECO stage with one buffer, the whole sign-off:
       SIGNOFF PASS
     - +2.5 (SS)
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 6,740 (sign-off's cell area)
     - `closure-96`_
   * - release-1.0 (base)
     - 96
     - ``signoff run --release`` on the base of ``signoff-96e`` at commit
       2beb132: SIGNOFF PASS, 29 checks, the record among them
     - +2.5 (SS)
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 6,740 (sign-off's cell area)
     - `release-1`_
   * - eco-96e
     - 96
     - revision 2 on the routed base of ``signoff-96e`` (``make eco-db`` at
       commit 2beb132): 121 cells added, 19 removed, 0 moved; the router
       ended at 125 violations, and at the same 125 after a rip-up of the
       nets involved; no database
     - +1.5 (estimated)
     - 0
     - +10.6 (estimated)
     -
     - 125
     -
     - `release-1`_
   * - eco-96e-b
     - 96
     - revision 2 (commit 3762a87): new cells padded, clock trunks without
       their non-default rule for the route; the router left 76
       violations, and the same 76 after a full route of every signal net
       from its guides; a fresh check of the written database found none
       of them
     -
     -
     -
     -
     - 76 (router's count)
     -
     - `release-1`_
   * - eco-96f
     - 96
     - revision 2 (commit a3625e1) to GDS: 121 cells added, 0 moved; the
       router's 76 not found by its checker in a session of its own; sign-off
       FAIL on setup and on 14 unbuffered AHB ports, 26 checks passed
     - -50.7 (SS)
     - -78.1
     - +1.1 (FF)
     - 0
     - 0
     - 6,748.5 (sign-off's cell area)
     - `release-1`_
   * - eco-96g
     - 96
     - revision 2 (commit 8ae25cb) to GDS and ``make eco-signoff
       SIGNOFF_FLAGS=--record``: 122 cells added, 0 moved, 6 swapped to
       SLVT in place, 372 nets routed again; SIGNOFF PASS, 29 checks; our
       checks pass
     - +1.4 (SS)
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 6,748.6 (sign-off's cell area)
     - `release-1`_
   * - release-1.0 (revision 2)
     - 96
     - ``signoff run signoff/gaillac_txc_eco.toml --release`` on revision 2
       of ``eco-96g`` at commit e76b768: SIGNOFF PASS, 30 checks, the
       record among them
     - +1.4 (SS)
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 6,748.6 (sign-off's cell area)
     - `release-1`_
   * - release-1.0
     - 96
     - ``make -j2 signoff`` at commit 64f304f from an empty ``build/`` in a
       new clone: both revisions to GDS, SIGNOFF PASS for the base (29
       checks) and revision 2 (30 checks), our checks pass; its databases
       are byte for byte those of ``signoff-96e`` and ``eco-96g``.
       ``--release`` on each at 64f304f: SIGNOFF PASS, 29 and 30 checks
     - +2.5, +1.4 (SS)
     - 0
     - +1.5, +1.1 (FF)
     - 0
     - 0
     - 6,740.2, 6,748.6 (sign-off's cell area)
     - `release-1`_
   * - hold-cause
     - 96
     - the final database of ``signoff-96e`` timed a corner and mode a
       session with the project's SDC read after the parasitics: every
       slack figure of sign-off to 0.1 ps; with the flow's SDC, FF hold
       +10.6 ps
     - +2.5 (SS)
     - 0
     - +1.5 (FF)
     -
     -
     -
     - `release-1-1`_
   * - eco-held-1 (trial)
     - 96
     - revision 2 with the held-clock route on copies of release 1.0's
       databases: placement clear of held shapes, three leaves routed
       whole; stopped by hand in its third router iteration (2,134 then
       1,241 violations) after DRT-1231
     -
     -
     -
     -
     - 1,241
     -
     - `release-1-1`_
   * - hold-96h
     - 96
     - the base's ECO stage with the held-clock route and hold repaired to
       8 ps: 35 hold buffers, 1 slew buffer, 21 SLVT swaps; router ended
       with 0 violations in its second attempt; 378 clock nets held
       unchanged; 110 nets routed again
     - +2.3 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     -
     - `release-1-1`_
   * - signoff-96h
     - 96
     - ``make finish`` and ``make signoff-base`` on ``hold-96h``: SIGNOFF
       FAIL, 29 passed, routing failed on one corner spacing on M3 between
       a net the router routed again and a held clock leaf; the clock-wiring
       check failed on 3 new clearance violations to one trunk
     - +2.3 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 1
     - 6,742.8 (sign-off's cell area)
     - `release-1-1`_
   * - eco-96h
     - 96
     - revision 2 on the base of ``hold-96h``: 122 cells added, 19 removed,
       no hold buffer; router ended with 0 violations, 375 clock nets held
       unchanged, three leaves routed whole, 497 nets routed again;
       clock-wiring check PASS; the stage's timing, not sign-off's
     - +0.9 (SS)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     -
     - `release-1-1`_
   * - verify-96h
     - 96
     - the route's verification (``eco_verify.tcl``) on the routed database
       of ``hold-96h``: the corner spacing on M3 between ``_17888_`` and a
       held leaf (751 markers in the boxes, 1 with a net routed again,
       found again in its own box) and ``net7525`` at 18 nm from a trunk
       on M2
     -
     -
     -
     -
     - 1
     -
     - `release-1-1`_
   * - hold-96i
     - 96
     - the base's route again from the placed database of ``hold-96h``, by
       hand with the committed scripts: 82 of 1,276 frames left out, one
       keepout; 251, 10, 5, 0 and then 254, 13, 8, 0 violations, the second
       route verified; 106 nets routed again (30 by the router on its own)
     - +2.3 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     -
     - `release-1-1`_
   * - signoff-96i
     - 96
     - ``make finish`` and ``make signoff-base`` on ``hold-96i`` at eca90b3:
       SIGNOFF PASS, 30 checks; our checks pass, the clock-wiring check with
       0 of 378 clock nets changed and no new place near a trunk
     - +2.3 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 6,742.8 (sign-off's cell area)
     - `release-1-1`_
   * - eco-96i
     - 96
     - ``make eco-db`` on the base of ``signoff-96i`` at eca90b3: 122 cells
       added, 19 removed, 6 swapped to SLVT in place, no hold buffer; 335
       of 6,304 frames left out; first route 841 to 0 violations, verified;
       375 clock nets held, three leaves routed whole; 344 nets routed
       again by the stage's list
     - +1.2 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     -
     - `release-1-1`_
   * - eco-signoff-96i
     - 96
     - ``make eco-signoff`` on ``eco-96i``: SIGNOFF PASS, 31 checks, frozen
       among them (373 nets routed again by its count); our checks pass,
       the clock-wiring check with 0 of 378 clock nets changed, 3 leaves
       excepted, no new place near a trunk
     - +1.2 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 6,751.2 (sign-off's cell area)
     - `release-1-1`_
   * - eco-preview-96i
     - 96
     - ``make eco`` in a new clone at 72e3694 with the working build's
       databases up to ``5_3_fillcell``: three attempts (DRT-1231; the
       verification's two places and a keepout; 254, 13, 8, 0 and
       verified), 94 minutes, 105 nets routed again; not finished or signed
       off
     - +2.3 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     -
     - `release-1-1`_
   * - release-1.1
     - 96
     - ``make -j2 signoff`` at commit b9f490c from an empty ``build/`` in a
       new clone (6 h 40 min): both revisions to GDS with the held-clock
       route and the hold repair, SIGNOFF PASS for the base (29 checks) and
       revision 2 (30 checks), our checks pass, the clock-wiring check with
       no clock net changed; the base's ECO route in three attempts and
       revision 2's in two, each ending with no router violation.
       ``--release`` on each: SIGNOFF PASS, 29 and 30
       checks, the record among them
     - +2.3, +1.2 (SS)
     - 0
     - +7.5, +7.5 (FF)
     - 0
     - 0
     - 6,742.8, 6,751.2 (sign-off's cell area)
     - `release-1-1`_
   * - spares-96
     - 96
     - clock tree and repair, from release 1.1's placement with 564 spare
       cells and 174 ties
     - 0 (+10.4)
     - 0
     - +15.0 (15 ps margin)
     -
     -
     - 6,897.9 (cells and taps)
     - `spares-96`_
   * - metal-standin
     - 96
     - revision 2 as a metal-only patch on a stand-in spare base made from
       release 1.1's final base (1,395 spare gates): the ECO stage's first
       two sessions, 74 spare gates and 3 spare flops used, no cell changed;
       setup into the rule-vector registers +26.4 ps at SS on placement
       estimates; not routed
     - +2.3 (SS)
     - 0
     - +8.0 (FF)
     -
     -
     -
     - `metal-standin`_
   * - margin-cts
     - 96
     - clock tree and repair, release 1.1's netlist with 300 ps more setup
       uncertainty on the four rule-vector registers in every repair;
       +311.8 to +323.5 ps into them at SS on estimates
     - 0 (+12.7)
     - 0
     - +15.0 (15 ps margin)
     -
     -
     -
     - `base-2`_
   * - base-2
     - 96
     - detailed route, from the new synthesis (revision ties, 564 spares and
       174 ties, the early-release margin); global route 0 overflow with
       setup +10.2 ps (10 ps margin)
     - -28.1 (SS, routed, before the ECO stage)
     - -141.5
     - +15.0 at global route (15 ps margin)
     - 0
     - 0
     - 6,838.2 (cells and taps at global route)
     - `base-2`_
   * - trial-1
     - 96
     - revision 2 mapped onto base-2's spares on its routed database before
       the base's ECO stage: 66 spare gates and 3 spare flops, no cell
       changed; +23.7 ps into the changed registers at SS on estimates;
       route stopped unfinished
     - -28.1 (SS, the base's own path)
     -
     - +6.9 (FF, stage's view)
     -
     -
     -
     - `base-2`_
   * - base-2 sign-off
     - 96
     - base-2 through its ECO stage (setup repaired to 5 ps, 62 SLVT swaps,
       2 buffers, 6 nets routed again in one verified attempt), finishing
       and sign-off: every check passes but the record, which is renewed
       in the release clone
     - +4.9 (SS)
     - 0
     - +8.4 (FF)
     -
     - 0
     - 6,838.7
     - `base-2`_
   * - metal-1
     - 96
     - revision 2 in metal only on base-2's ECO database: 66 spare gates
       and 3 spare flops, no cell changed, 306 nets routed again in three
       attempts; frozen with base_layers, equivalence and crossings pass,
       setup misses into ``rule_vector[3][11]``
     - -6.2 (SS)
     - -6.2
     - +8.4 (FF)
     -
     - 0
     - 6,838.7
     - `metal-1`_
   * - margin-grt
     - 96
     - global route of base-2's netlist with the early-release uncertainty
       on the 76 stored-entry registers too: revision 2's shared trunk 48 ps
       earlier at SS on estimates, 0 overflow
     - 0 (+10.0)
     - 0
     - +15.0 (15 ps margin)
     - 0
     -
     - 6,839.1
     - `margin-grt`_
   * - combined-place
     - 96
     - placement of base-2's netlist with the spare band and the
       stored-entry margin, and revision 2 mapped onto it path-aware: chains
       into the four registers 79.0 to 85.7 um of wire
     -
     -
     -
     -
     -
     -
     - `margin-grt`_
   * - held-trial-b
     - 96
     - revision 2's ECO route from the placed database of ``release-1.1``
       with every untouched net held but without the router's patches:
       four routes, and the verification found 32 shorts on M2 against
       the missing patches; stopped
     -
     -
     -
     -
     - 32
     -
     - `eco-route-held`_
   * - held-all-1
     - 96
     - revision 2's ECO route from the placed database of ``release-1.1``
       at 5d39fcd: every untouched net held with its patches, 8 released
       on changed cells and 59 after the first route's 19 markers; the
       second route verified, 295 nets routed again (48 released), 62
       minutes; the stage's timing, not sign-off's
     - +0.2 (SS)
     - 0
     - +7.7 (FF)
     -
     - 0
     -
     - `eco-route-held`_
   * - held-all-2
     - 96
     - the base's ECO route from the placed database of ``release-1.1``
       at 5d39fcd: 18 nets released after the first route's 3 markers;
       the second route verified, 82 nets routed again (10 released), 21
       minutes; the stage's timing, not sign-off's
     - +2.3 (SS)
     - 0
     - +7.5 (FF)
     -
     - 0
     -
     - `eco-route-held`_
   * - cluster-place
     - 96
     - revision 2 mapped onto the spares of base-2's placed database with
       the collision cluster: chain into ``rule_vector[3][11]`` 125.6 um,
       new wire 1,131.8 um
     - +1.7 (placement)
     - 0
     -
     -
     -
     - 6,586.2
     - `spare-band`_
   * - band-place
     - 96
     - placement with the collision spares in a band from the rule-vector
       fan-in to the four registers, and revision 2 mapped onto it: chain
       100.3 um, new wire 951.2 um
     - +2.2 (placement)
     - 0
     -
     -
     -
     - 6,586.2
     - `spare-band`_
   * - map-band-before
     - 96
     - spare mapping only, on ``band-place``'s spare sites and cone, with the
       mapper at da706e9: chains into the four registers 99.4 to 103.6 um,
       new wire 951.2 um
     -
     -
     -
     -
     -
     -
     - `spare-map-paths`_
   * - map-band-after
     - 96
     - the same with the stages of the deepest paths placed first by path
       wire: chains 79.7 to 82.3 um, new wire 941.7 um
     -
     -
     -
     -
     -
     -
     - `spare-map-paths`_
   * - map-cluster-after
     - 96
     - the same mapper on the working build's spare sites and cone (cluster):
       chains 82.6 to 112.7 um against 116.2 to 133.6 um, new wire 1,070.0 um
       against 1,132.7 um
     -
     -
     -
     -
     -
     -
     - `spare-map-paths`_
   * - insert-cts
     - 96
     - revision 2's netlist patch alone on mend-base's clock-tree database:
       237 cells added (46 registers), 14 removed, 172 loads moved onto
       inserted nets
     -
     -
     -
     -
     -
     -
     - `three-faults`_
   * - mend-base
     - 96
     - the mended RTL from synthesis to GDS with its ECO stage (1 cell
       added, 4 swapped, 10 nets routed in one attempt); SIGNOFF PASS after
       ``--record``
     - +5.2 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 6,911.5
     - `three-faults`_
   * - mend-eco
     - 96
     - revision 2 of the mended RTL on mend-base: repair from -211.4 to +8.5
       ps on estimates (240 added, 232 resized, 217 swapped), first route
       attempt left 992 router violations; unfinished
     - +8.5 (estimate)
     - 0
     -
     -
     - 992
     -
     - `three-faults`_

   * - mend-base-b
     - 96
     - mend-base again from synthesis in an empty build folder at 2430faa;
       every figure equal to mend-base's; SIGNOFF PASS (30 checks)
     - +5.2 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 6,911.5
     - `three-faults`_
   * - served-cts-1
     - 96
     - revision 2's patch on mend-base-b's clock-tree database, the early
       release read from RSP out's phase alone: 198 added, 6 removed
     - -192.4 (estimate)
     -
     -
     -
     -
     -
     - `three-faults`_
   * - served-cts-2
     - 96
     - the same with the reissue served on the completion sent alone: 200
       added, 6 removed; the stage's repair then +5.2 ps with 47 cells
       changed
     - -81.6 (estimate)
     - -476.2
     -
     -
     -
     -
     - `three-faults`_

   * - mend-eco-b
     - 96
     - revision 2 at a7fe5af on mend-base-b: 206 added, 6 removed, 0 resized
       or moved, 11 Vt swaps; route attempt 2 had no router violation but
       13 markers on the written database; attempt 3 cut off with the
       build folder when the machine was replaced
     - +5.2 (estimate)
     - 0
     - +8.9 (estimate)
     -
     - 13
     -
     - `three-faults`_

   * - mend-base-c
     - 96
     - mend-base-b again from synthesis in an empty build folder at 41e43e1
       on a new machine; every figure equal; SIGNOFF PASS (30 checks)
     - +5.2 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 6,911.5
     - `three-faults`_
   * - mend-eco-c
     - 96
     - revision 2 at 41e43e1 on mend-base-c, the same stage lines as
       mend-eco-b; route attempt 1 left 270 router violations, attempt 2
       none after 27 iterations but 13 markers on the written database
       (end-of-line and corner rules against held wiring); attempt 3
       stopped for the repair trials below
     - +5.2 (estimate)
     - 0
     - +8.9 (estimate)
     -
     - 13
     -
     - `three-faults`_

   * - route-repair
     - 96
     - mend-eco-c's second route repaired from itself with the stage's
       sessions: 2 nets routed afresh, 6 held nets released; no router
       violation after 339 s, verified
     -
     -
     -
     -
     - 0
     -
     - `three-faults`_
   * - repair-flow
     - 96
     - the same through the changed sessions (eco_route_start): the check
       leaves the repair start, the next attempt routes the 6 nets of its
       markers again; router 107 to 0 violations, verified
     -
     -
     -
     -
     - 0
     -
     - `three-faults`_
   * - eco-trial
     - 96
     - route-repair's database finished as make eco-db finishes, and signoff
       run on it: SIGNOFF FAIL (equiv and rtl at rule_vector[3][11], 2
       corner-spacing markers, 11 slew pins, setup, goals, record)
     - -29.4 (SS)
     - -117.5
     - +1.4 (FF)
     -
     - 2
     - 6,945.5
     - `three-faults`_
   * - leaf-miter
     - 96
     - eco-trial's netlist against revision 2's synthesis, rule_vector[3][11]'s
       next state only (yosys sat): counterexample; the copied cell
       eco_dbid_45 reads the base net _07989_ for the ECO net _41042_, a
       false leaf
     -
     -
     -
     -
     -
     -
     - `three-faults`_
   * - leaf-proof
     - 96
     - eco/cone_copy.py with the leaf proof on mend-base-c's netlist: round 1
       refused _41042_=_07989_ (238 of 239 proved), round 2 proved 238 of
       238; 148 cells copied, 12 base cells dead
     -
     -
     -
     -
     -
     -
     - `three-faults`_
   * - verify-cells
     - 96
     - the changed route check (eco_verify.tcl) on eco-trial's route, all
       1,116 nets routed again: the 2 corner-spacing markers at new flops
       found, FLW-0152 with _02335_ and net9446 to route afresh
     -
     -
     -
     -
     - 2
     -
     - `three-faults`_
   * - post-trial
     - 96
     - eco_post.tcl on eco-trial's route (scratch copy): 114 Vt twins, then
       8 cells added, 7 resized, 5 more swapped, 63 nets to route; router
       418 to 46 violations in six iterations, then its repair from that
       route (5 nets, 101 released) 110 to 6
     - +5.8 (SS, estimate; -29.4 before)
     -
     - +9.0 (FF, estimate; +1.4 before)
     -
     -
     -
     - `three-faults`_
   * - leaf-miter-d
     - 96
     - mend-eco-d's placed database against revision 2's synthesis, the four
       rewired rule-vector registers' next states (yosys sat): no
       counterexample
     -
     -
     -
     -
     -
     -
     - `three-faults`_
   * - mend-eco-d
     - 96
     - make eco-db from ea5a0a6: base's ECO stage and finishing again,
       identical; revision 2's patch 201 added, 12 removed; first route 334
       router violations, its repair from itself 1,574 to 1 by iteration 25,
       still 1 at iteration 53; stopped
     - +5.2 (SS, estimate)
     -
     - +8.9 (FF, estimate)
     -
     -
     -
     - `three-faults`_
   * - mend-eco-e
     - 96
     - make eco-db from ad9650f: base's ECO stage again, identical; revision
       2's route in five attempts (router 334, 1, 0, 1, 0 violations; the
       check after attempt 3 found 16 markers, after attempt 5 five, one of
       them at attempt 3's place); stage ended at its attempt limit;
       continued by hand from 07bbf1f: attempt 6 verified, repair on the
       extracted route routed in 3 attempts; finished; SIGNOFF PASS
       (30 checks)
     - +0.7 (SS)
     - 0
     - +9.3 (FF)
     -
     -
     -
     - `three-faults`_
   * - mend-clone
     - 96
     - make -j2 signoff in a new clone of ac5c959 with an empty build
       folder: the base equal to mend-base-c (same routed database, DEF
       and netlist), SIGNOFF PASS (29 checks), checks, xprop, cdc, views
       and views-faults pass; revision 2's stage made mend-eco-e's patch and its
       first three route attempts (334, 1, 0 router violations); not
       finished when recorded
     - +5.2 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 6,911.5
     - `three-faults`_
   * - mend-resume
     - 96
     - make -j2 signoff in a new clone of 5d2205d with an empty build
       folder: stopped by the end of its session in the base's detailed
       route; build folder lost with its machine
     -
     -
     -
     -
     -
     -
     - `three-faults`_
   * - mend-restart
     - 96
     - make -j2 signoff in a new clone of 2c8fa4d with an empty build
       folder, 4 h 36 min without a stop: base SIGNOFF PASS (29 checks),
       revision 2's stage in six route attempts and three after its
       repair, revision 2 SIGNOFF PASS (30 checks), our checks, xprop,
       cdc, eco-checks, eco-cdc and eco-insert-fault pass; figures of
       revision 2
     - +0.7 (SS)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 6,946.0
     - `three-faults`_

.. _trial-128: trial_128.rst
.. _place-96: place_96.rst
.. _route-trial-96: route_trial_96.rst
.. _cts-96: cts_96.rst
.. _route-96: route_96.rst
.. _signoff-96c: signoff_96.rst
.. _closure-96: closure_96.rst
.. _eco-stage: eco_stage.rst
.. _eco-revision: eco_revision.rst
.. _release-1: release_1.rst
.. _release-1-1: release_1_1.rst
.. _spares-96: spares_96.rst
.. _metal-standin: eco_metal.rst
.. _base-2: base_2.rst
.. _metal-1: metal_1.rst
.. _margin-grt: margin_stored.rst
.. _eco-route-held: eco_route_held.rst
.. _spare-band: spare_band.rst
.. _spare-map-paths: spare_map_paths.rst
.. _three-faults: three_faults.rst
