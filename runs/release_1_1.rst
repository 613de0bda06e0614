Release 1.1: held clock wiring and hold margin
==============================================

Release 1.0 left two faults that a chip team would not accept in the
hand-off. The ECO stage let the router route clock trunks again, without
their non-default rule in revision 2, although the requirements freeze the
clock tree for the functional ECO. And hold at the tap inputs was +1.5 ps at
FF on the base and +1.1 ps on revision 2, while a top that times the block
flat has read hold inside a block 4 to 6 ps worse than the block alone on
this kit. This record covers the cause of the hold figure, the held-clock
route that both ECO stages now use, the check that proves it, the runs
that built the base and revision 2 with them in the working build, and the
release run that built both from an empty ``build/`` (run
``release-1.1``, at the end). Release 1.1 is commit b9f490c. RTL,
outline, macros, pins, power grid, placement and clock tree are those of
release 1.0.

Hold at the tap inputs (run ``hold-cause``)
-------------------------------------------

The ECO stage timed the routed base with the SDC that the flow wrote. That
SDC carries the port budgets with the reference pin that the project's SDC
chose when the clock-tree step read it, on placement estimates and before
the hold buffers. Sign-off sources the project's SDC again at each corner
on the final extraction, and picks the register nearest the mean arrival
of that database. On the final database of ``signoff-96e``, at FF in
``func``, one corner per session:

.. list-table::
   :header-rows: 1

   * - view
     - worst hold
     - worst hold at the tap inputs
   * - the flow's SDC (``5_route.sdc``)
     - +10.6 ps
     - +14.3 ps
   * - the project's SDC read after the parasitics (``flow/scripts/eco_corner.tcl``)
     - +1.5 ps
     - +1.5 ps
   * - sign-off (``signoff-96e``)
     - +1.5 ps (+1.526)
     - +1.5 ps

With the project's SDC the session gave every figure of sign-off's slack
check on that database to 0.1 ps: setup +2.5, +194.1 and +272.6 ps and hold
+14.0, +9.2 and +1.5 ps in ``func``, setup +269.1, +490.1 and +613.3 ps and
hold +27.7, +19.5 and +10.6 ps in ``shift``, at SS, TT and FF. The stage now
reads the project's SDC once its parasitics are in, and times each corner
and mode in a session of its own before and after the repair
(``flow/scripts/eco_corners.sh``). Its repair session still loads both
corners at once. There the FF hold read +1.46 ps and the SS hold +14.40 ps
against sign-off's +1.53 and +13.96 ps, so the two views differ by up to
0.5 ps.

Held clock wiring
-----------------

The detailed router routes again any net whose wires lie near a marker, and
neither wire type FIXED nor dont_touch stops it. Both ECO stages now route
through one script, ``flow/scripts/eco_droute.tcl``, in a session of its
own. Every clock net of both clocks, found from the clock ports through
buffers, delay stages and clock gates (378 nets, the same set as the nets of
signal type CLOCK), is held, except a leaf whose pins changed. For the route
each held net becomes a special net: its wire is detached and kept aside,
its guides are kept aside, and its shapes are copied into special wiring,
which the router reads as fixed. After the route the special wiring is
removed and the kept wire attached again, and the stage stops unless every
held wire is word for word what it was.

Special wiring carries no non-default rule for the router's checker, so
each rule shape on M2 to M5 near the nets to route is framed by four
obstructions as wide as the rule's extra spacing (18 nm on M2 and M3, 24 nm
on M4 and M5). The first try put one obstruction around each shape. The
router reads an obstruction wider than the layer's width as wide metal,
which wants 72 nm on M4, and in a 15 x 10 um window around the ``hn_clk``
root its checker then found 220 markers where the unheld database has 16,
181 of them obstruction spacing on M4 and M5. With frames it found 64. The
rest are end-of-line keepouts and corner spacings of wires that end facing
a trunk at the rule's spacing, which the rule allows and any metal inside
the spacing breaks. That is why frames are only put where the router will
route, within 3 um of the guides of the nets that lost their wires. Even
there, on the base's placed database, the router's checker found 136
markers between frames and wiring that stays, and the router then routed
that wiring again: those are the nets that it routed again on its own. A
session before each route (``flow/scripts/eco_frames.tcl``) now sets up
the same held nets and frames, runs the checker over the frames, and lists
each frame that takes part in a marker; the route leaves those frames out.
The wiring beside them stays where it is, so no new wire can take that
place, and the verification below measures the clearance all the same.
The checker keeps, for the rest of a session, the design that it read
first: a second pass after the listed frames had been removed found the
same 316 markers, so the frames are checked once, and each check that must
see a changed database runs in a session of its own.

New and resized cells are placed again, with the shapes blocked, while
they lie under a held clock shape on M1, V1 or M2, so that a held wire never
has to step aside. A pin of a held net without access point (DRT-1231) stops
the stage and names the net. Any other such pin's net is listed, and the
route starts again in a new session from the same database with that net's
wires removed; with the verification below, up to five attempts. Run again in the same session, the router
had kept reporting violations that its own checker did not find on the
written database (``runs/release_1.rst``). The router's reader returns at
once when a design is already loaded (``io::Parser::readDesign`` in the
router's source), so a second call in one session works on the design of
the first. The
stage lists every net that it routed again, with the reason, in
``5_5_eco_routed.tsv``.

Before the route the session clears the access points stored with the
database, so that the router computes them all afresh. Without that, two
base routes that ended with no violation crashed while the router wrote
its results back (signal 11 in ``dbITerm::setAccessPoint`` under
``io::Writer::updateDbAccessPoints``): with the clock nets special it
computed new access points for some cell patterns, replaced the stored
ones, and then wrote through pointers to them. A trial on the base's
database with the stored access points cleared routed two iterations
(282, then 64 violations) and wrote back without a crash, every held wire
unchanged.

Verification of each route
---------------------------

The router's own count can end at zero and still leave a marker, and the
nets that it routes again on its own can come nearer a trunk than the rule
allows (run ``signoff-96h`` below). So a session of its own after each
route (``flow/scripts/eco_verify.tcl``) reads the written database and
checks it twice:

- the router's checker in boxes around the nets routed again: each net's
  wiring extent and 1 um, overlapping boxes merged, each cut into squares
  of at most 40 um. Over the whole die at once it needed more than the
  machine's 47 GB and was stopped by the kernel. Run bare, the checker also
  reports false markers on the edges of its own tiles, so a marker that
  involves a net routed again counts only if it is found again in a box of
  1.4 um around it. Twelve markers picked at random from a 60 x 100 um check
  of the released base all vanished in their own box, and the corner
  spacing that sign-off found did not;
- the clearance to the rule trunks on M2 to M5, by the clock-wiring check's
  own measure (``scripts/checks/clock_wiring.py``), against the stage's
  start; a place that the start already has does not count.

A net in a marker or too near a trunk loses its wire in the next attempt,
where frames surround its guides. A marker against a held clock net also
gets a keepout in the next attempt: an obstruction over the marker's box,
grown by the layer's spacing. The route and its verification run up to
five times, and a marker left on nets that were routed afresh already,
with its keepout in place, stops the stage. On the database that the base's
stage routed in run ``hold-96h`` (run ``verify-96h``) the verification found
the two places that sign-off and the clock-wiring check found there: the
corner spacing between ``_17888_`` and the held leaf (751 markers in
14,506 um2 of boxes, 1 with a net routed again, found again in its own box)
and ``net7525`` at 18 nm from the ``g_group[1]`` trunk on M2 (3 places).

The clock-wiring check
----------------------

``make check-clock-wiring`` (``scripts/checks/check_clock_wiring.py``)
compares every clock net's wiring in the final database with the database
that the ECO stage started from: the rectangles of each layer, the vias and
the rule of the net and of each wire path. Leaves whose pins changed are
excepted and listed, and must be leaves. It then measures every other net's
clearance to each rule trunk on M2 to M5 and fails on any shape closer than
the rule's spacing that the starting database does not already have. The
release 1.0 base itself has 61 such places on 19 nets, all on M2 at the
trunks' via pads and stubs by cell pins (18 nm over 23 to 28 nm of parallel
run), which the flow's router left; M3 to M5 have none. ``make signoff``
runs it on both revisions.

.. list-table::
   :header-rows: 1

   * - input (starting database, final database)
     - verdict and reason
   * - release 1.0 base (``5_3_fillcell``, ``6_final``)
     - FAIL: 38 clock nets differ (31 trunks and 5 leaves in segments and
       vias, 2 trunks in their paths' rule), 20 new clearance violations
   * - release 1.0 revision 2 (its ``5_3_fillcell``, ``6_final``)
     - FAIL: all 33 trunks lost their rule, 3 also moved; 152 new
       clearance violations, 51 of them on the revision's own new nets
   * - a trunk segment moved by one track (``make check-faults``)
     - FAIL: 1 net differs in segments
   * - a rule dropped from one trunk (``make check-faults``)
     - FAIL: 1 net differs in rule
   * - a changed wire at default spacing beside a trunk (``make check-faults``)
     - FAIL: 3 new violations at 18 nm
   * - the starting database against itself
     - PASS

The base's ECO stage with the hold repair (run ``hold-96h``)
------------------------------------------------------------

The run started from release 1.0's routed base (``5_3_fillcell.odb``, byte
for byte the database of ``signoff-96e`` before its ECO stage) in the
working build. Sign-off's slack check on that database (``signoff run
signoff/gaillac_txc.toml -D layout=5_3_fillcell --only slack``) and the
stage's sessions of one corner each agreed to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - before the ECO
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - sign-off, ``func``
     - -31.5 ps
     - +13.9 ps
     - +9.3 ps
     - +1.2 ps
   * - the stage, a session a corner, ``func``
     - -31.5 ps
     - +13.9 ps
     - +9.3 ps
     - +1.2 ps
   * - the stage's repair session, both corners loaded
     - -31.5 ps
     - +14.5 ps
     -
     - +1.5 ps
   * - sign-off, ``shift``
     - +269.1 ps
     - +27.7 ps
     - +19.6 ps
     - +10.6 ps

The repair swapped 21 cells to their SLVT twins for setup, buffered one
slew miss and added 35 hold buffers, with ``ECO_HOLD_MARGIN`` at 8 ps
(``scripts/eco/added_cells.py``):

.. list-table::
   :header-rows: 1

   * - cells added
     - kind
     - place
   * - 13
     - BUFx2, hold
     - RSP in tap capture registers, x 58 to 64 um, y 3 to 5 um
   * - 9
     - BUFx2, hold
     - REQ in, x 4 to 41 um, y 3 to 5 um
   * - 6
     - BUFx2, hold
     - RSP out, x 86 to 97 um, y 1 to 4 um
   * - 5
     - BUFx2, hold
     - DAT out, x 163 to 169 um, y 1 to 6 um
   * - 1 and 1
     - BUFx2, hold
     - SNP out (x 21 um) and DAT in (x 122 um), y 3 um
   * - 1
     - BUFx24, slew
     - address match, x 33 um, y 63 um

Every hold buffer stands within 6 um of the south edge, in front of a tap
capture register. Six new cells lay under held clock shapes after the first
legalisation and were placed again.

The first route stopped on ``u_datapath.u_tap_dat_in.flit_q[24]$_DFF_P_/SE``
without access point (DRT-1231), a pin of a scan-enable net that the ECO
did not touch and that release 1.0's base ECO met too. The second
attempt, with that net's wires removed, routed in four iterations (282, 64,
53, then 0 violations by the router's count) and held all 378 clock nets
word for word. Two such second attempts crashed on writing back before the
stored access points were cleared; the route that counts ran with the
clearing, in a session started by hand from the stage's placed database
(``5_5_eco_placed.odb``) with the same scripts, because the stage's make
recipe had already stopped on the crash. The stage's own timing after the
route, a session a corner:

.. list-table::
   :header-rows: 1

   * - after the ECO
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +2.3 ps
     - +194.2 ps
     - +272.0 ps
     - +18.9 ps
     - +13.4 ps
     - +7.5 ps
   * - ``shift``
     - +269.1 ps
     - +490.1 ps
     - +613.3 ps
     - +27.7 ps
     - +19.6 ps
     - +10.6 ps

The repair session read +8.0 ps at FF where the sessions of one corner
read +7.5 ps, so its margin of 8 ps left 1.5 ps above the goal. The stage
routed 110 nets again: the 72 that the ECO changed, the scan-enable net
without access point, and 37 that the router routed again on its own.

Sign-off of the base (run ``signoff-96h``)
------------------------------------------

``make finish`` and ``make signoff-base`` on that database, in the working
build, without ``--record``: SIGNOFF FAIL, 29 checks passed, routing failed
on one marker of the deck::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _17888_ and
      clknet_3_4__leaf_u_datapath.u_phase_table.g_group[7].u_gate.gated_clk at 137.187 43.668 um

``_17888_`` is one of the 37 nets that the router routed again on its own,
far from the changed cells, and the router counted no violation there. The
other net is a held clock leaf, special during the route. The router's
checker (``drt::check_drc``) run afresh on the written database found the
marker in a box of 1.4 um around it, both with the leaf as it is and with
the leaf made special as in the route, so the checker sees the corner
between a routed wire and that fixed shape; why the router's count at the
end of the route left it out is not traced. Timing met every goal, hold the
new one of 6 ps among them:

.. list-table::
   :header-rows: 1

   * - sign-off
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +2.3 ps
     - +194.2 ps
     - +272.0 ps
     - +18.9 ps
     - +13.4 ps
     - +7.5 ps
   * - ``shift``
     - +269.1 ps
     - +490.1 ps
     - +613.3 ps
     - +27.7 ps
     - +19.6 ps
     - +10.6 ps

Sign-off's hold equals the stage's sessions of one corner to 0.1 ps, so
after the repair too the stage's view and sign-off's agree. Our scan, clock,
SLVT and utilization checks passed (insertion 275.7 ps and skew 71.2 ps at
SS, SLVT 12.7%, final utilization 52.52%). The clock-wiring check found all
378 clock nets word for word as the stage started from, and failed on its
clearance part: ``net7525``, also routed again by the router on its own,
came within 18 nm of the ``g_group[1]`` gated-clock trunk on M2 over 0 to
8 nm of parallel run, away from the framed areas. So holding the wires is
closed, and keeping the rule's spacing is not: the frames cover only the
guides of the changed nets, and the router also routes neighbours
elsewhere.

Revision 2 on the base of ``hold-96h`` (run ``eco-96h``)
--------------------------------------------------------

Revision 2 was built on the base of ``hold-96h`` (``make eco-db-run``
with ten router threads). Its netlist patch added the same 122 cells and
removed the same 19 base cells as in release 1.0, so the frozen-design
exceptions stand, and the repair added no hold buffer (hold +8.0 ps in the
repair session). 24 new cells lay under held clock shapes and were placed
again, and the three leaves that gain a flop (``clknet_3_7__leaf_cfg_clk``,
``clknet_leaf_117_hn_clk_regs``, ``clknet_leaf_122_hn_clk_regs``) were routed
whole. Its list of nets to route afresh was seeded by hand with
``net11914``, the scan net whose pin
``u_datapath.u_rule_engine.rule_phase[2][12]$_SDFF_PN0_/SI`` had stopped
the router without access point in a trial on release 1.0's base (run
``eco-held-1``, stopped by hand in its third iteration, 2,134 then 1,241
violations). The route ended with no violation by the router's count
(1,941, 1,169, 1,062, 21, then 0), held the other 375 clock nets word for
word, and routed 497 nets again: the 234 that the ECO changed and 263 that
the router routed again on its own. The stage's own timing after the
route, a session a corner:

.. list-table::
   :header-rows: 1

   * - revision 2 after the ECO
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +0.9 ps
     - +194.9 ps
     - +272.6 ps
     - +19.0 ps
     - +13.9 ps
     - +7.7 ps
   * - ``shift``
     - +269.2 ps
     - +490.1 ps
     - +613.4 ps
     - +27.7 ps
     - +19.5 ps
     - +10.6 ps

On revision 2's final database the clock-wiring check passed (``python3
scripts/checks/check_clock_wiring.py`` with its ``5_3_fillcell.odb`` as the
start): 0 of 378 clock nets differ, the three leaves excepted, and no new
clearance violation to the 33 trunks. 24 signal shapes on 6 nets stand at
default spacing to trunks, all of them in the start too, which had 64: the
router routed some of the base's own offenders again at the rule's
spacing. Revision 2 was not signed off on that base, since the base
itself failed sign-off.

``make check-faults`` on the base of ``hold-96h`` gave 19 of 19 bad inputs
failing their checks. There the good pair itself fails the clearance part
on ``net7525``, so the case of a wire at default spacing shows 6 new
violations, its own 3 and those 3. On the base of ``signoff-96i``, whose
pair passes, it gave 19 of 19 again, the clock-wiring cases each for its
own reason alone: a trunk segment moved and a rule dropped, 1 net differs;
a wire at default spacing, 3 new clearance violations; no starting
database, the check could not run.

The base's route again, with frames left out (run ``hold-96i``)
----------------------------------------------------------------

In the working build, from the placed database of ``hold-96h`` with its
changed nets, sessions started by hand with the committed scripts, as the
stage's make recipe runs them:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed afresh
     - frames
     - router's count by iteration
     - verification
   * - 1, ten threads
     - the 72 changed, ``net10516`` (no access point), ``_17888_`` and
       ``net7525`` (``verify-96h``)
     - all 1,276
     - 530, 286, then stopped on DRT-1231 at
       ``u_datapath.u_rule_engine.rule_phase[2][12]$_SDFF_PN0_/SI``
       (``net11914``)
     - not run
   * - 2, fourteen threads
     - those and ``net11914``
     - 1,194; 82 left out (316 markers over the frames, 111 with a frame)
     - 251, 10, 5, 0; 30 nets routed again by the router
     - the corner spacing between ``_17888_`` and the held leaf, as before;
       a keepout set
   * - 3, fourteen threads
     - the same
     - the same, and the keepout
     - 254, 13, 8, 0; 30 nets routed again by the router
     - verified: no marker on a net routed again (750 markers in the boxes),
       no new place near a trunk

Each route took 23 to 28 minutes and 24 GB, a frames session 2 minutes and
a verification 6. The stage's timing after the route, a session a corner,
was that of ``hold-96h`` to 0.1 ps (``func`` setup +2.3, +194.2, +272.0 ps
and hold +18.9, +13.4, +7.5 ps at SS, TT, FF; ``shift`` hold +27.7, +19.6,
+10.6 ps). The stage routed 106 nets again: the 72 that the ECO changed, 2
without access point, 2 from the verification and 30 by the router on its
own.

Sign-off of the base (run ``signoff-96i``)
------------------------------------------

The stage's report and corner sessions were then run by hand on that
database, the stage's stamp was written with ``make eco MAKE=true`` (its
recipe not run again, since its sessions had run by hand), and ``make
finish`` and ``make signoff-base`` ran in the working build at commit
eca90b3, without ``--record``: SIGNOFF PASS, 30 checks passed (the lock
among them), frozen, antenna, levels and faults not applicable. Routing
passed with no marker, open or short on 50,986 signal nets, and the hold
goal of 6 ps passed at +7.5 ps.

.. list-table::
   :header-rows: 1

   * - sign-off
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +2.3 ps
     - +194.2 ps
     - +272.0 ps
     - +18.9 ps
     - +13.4 ps
     - +7.5 ps
   * - ``shift``
     - +269.1 ps
     - +490.1 ps
     - +613.3 ps
     - +27.7 ps
     - +19.6 ps
     - +10.6 ps

The worst hold in ``func`` is at the tap inputs at every corner
(``tap_req_in_flit[105]`` at SS and TT, ``tap_dat_out_flit[10]`` at FF).
Our checks passed: scan (8 chains, 5,352 scan flops), clock (insertion
275.7 ps, skew 71.2 ps at SS), SLVT 12.7%, utilization 52.52%, and the
clock-wiring check: 378 clock nets, none differs from the stage's start,
no new clearance violation to the 33 trunks. X-propagation passed.

Set against the DEF of the stage's start (``scripts/eco/rerouted_nets.py``
on DEFs written from ``5_3_fillcell.odb`` and ``6_final.odb``), 70 nets
changed their routing and 36 are new, which are the stage's 106 class by
class: of the 72 changed nets 36 existed and 36 are the new buffers' nets,
and the 2 without access point, 2 from the verification and 30 routed by
the router on its own all differ. One more net only changed its name
(``macro_clock_delay_12`` to ``macro_clock_delay_12_net``, in the
finishing stage), with the same routing.

Revision 2 on the signed-off base (runs ``eco-96i``, ``eco-signoff-96i``)
-------------------------------------------------------------------------

``make eco-db`` then built revision 2 on the base of ``signoff-96i`` in the
working build at commit eca90b3, through the stage's make recipe (68
minutes), and ``make eco-signoff`` signed it off without ``--record``.
The patch added the same 122 cells (3 registers, 1 input buffer) and
removed the same 19 base cells as before, so the frozen-design exceptions,
taken again from this base, stand; the setup repair swapped 6 cells to their
SLVT twins in place, and the hold repair added no buffer (hold +8.0 ps in
its session). 24 cells under held clock shapes were placed again (22,
then 2), and the three leaves that gain a flop were routed whole. The
frames session left 335 of 6,304 frames out. The first route ended with no
violation (841, 133, 63, 5, 2, 2, 0; 32 minutes, 25 GB), held the other 375
clock nets word for word, and its verification found no marker on a net
routed again (516 markers in the boxes, 16 with such a net, none found
again in its own box) and no new place near a trunk.

Sign-off: SIGNOFF PASS, 31 checks passed (lock and frozen among them),
antenna, levels and faults not applicable. The frozen check counts 122
cells added, 19 removed, 6 resized, 0 moved (goal at most 300: 122), and
the ECO setup goal and the hold goal of 6 ps passed.

.. list-table::
   :header-rows: 1

   * - sign-off, revision 2
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +1.2 ps
     - +194.4 ps
     - +272.3 ps
     - +19.4 ps
     - +13.4 ps
     - +7.5 ps
   * - ``shift``
     - +269.2 ps
     - +490.1 ps
     - +613.4 ps
     - +28.3 ps
     - +19.5 ps
     - +10.6 ps

The stage's sessions of one corner gave the same figures to 0.1 ps. The
worst setup at SS, +1.2 ps, is the read address of copy 2 of the request
table's address macro (``look_alloc_entry[4]`` to ``raddr_in[5]``), as on
the base (+2.3 ps). Our checks passed on the final database: scan (5,355
scan flops), clock (insertion 275.7 ps, skew 71.2 ps at SS), SLVT 12.8%,
utilization 52.56%, and the clock-wiring check: 0 of 378 clock nets
differ, the three leaves excepted, no new clearance violation to the 33
trunks.

Nets routed again: the stage listed 344, the 233 that the ECO changed and
111 that the router routed again on its own. Sign-off's frozen check counts
373. ``scripts/eco/rerouted_nets.py`` on sign-off's two DEFs accounts for
both, class by class:

.. list-table::
   :header-rows: 1

   * - class
     - the stage
     - sign-off
   * - changed by the ECO, existing nets
     - 111
     - 111
   * - changed by the ECO, new nets
     - 122
     - 122
   * - nets of the 19 removed cells, gone from the final DEF
     - 0
     - 19
   * - routed again by the router on its own
     - 111
     - 107
   * - nets of the 6 cells swapped to SLVT in place
     - 0
     - 14
   * - total
     - 344
     - 373

Four of the router's 111 have the same routing in the DEF: their wire was
written back in another order. The 14 nets of the swapped cells lost their
wires in the stage's incremental global route and were routed by the
detailed router, but the stage's list named only its own lists and the
nets whose wire changed during the route, so they were missing from it, and
from the verification's boxes. ``flow/scripts/eco_droute.tcl`` now lists a
net that comes to the route without wire as "without wire", and the
verification covers it; this change came after the run.

The stage's make recipe on the base (run ``eco-preview-96i``)
-------------------------------------------------------------

To see what the release run's base stage will do, a new clone at commit
72e3694 was given copies of the working build's databases and stamps up to
``5_3_fillcell`` (those stages' inputs are unchanged since release 1.0,
whose run rebuilt them byte for byte) and ran ``make eco``. The recipe
took 94 minutes, part of it beside revision 2's sign-off on the same
cores. Attempt 1 stopped on DRT-1231 at ``flit_q[24]/SE`` (``net10516``).
Attempt 2 repeated ``hold-96h``'s route, and its verification found the
same two places (``_17888_`` and ``net7525``) and set the keepout. Attempt 3
routed 254, 13, 8, 0 and was verified: no marker on a net routed again, no
new place near a trunk. It routed 105 nets again (72 changed, 1 without
access point, 2 from the verification, 30 by the router), and the stage's
sessions of one corner read the figures of ``signoff-96i`` to 0.1 ps. The
finishing stage and sign-off were not run in that clone.

The release run (run ``release-1.1``)
-------------------------------------

Release 1.1 is commit b9f490c. In a new clone at that commit, with an
empty ``build/``, one ``make -j2 signoff`` built both revisions from the
RTL to GDS, signed each off and ran our checks on each final database. It
started at 06:21 and ended at 13:01 (6 h 40 min), on four threads, fourteen
for detailed routing and the ECO routes, and eight for sign-off. Both
revisions gave SIGNOFF PASS, and our checks passed on both::

    SIGNOFF PASS gaillac_txc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    CHECK PASS scan: 8 chains, 5352 of 5352 scan flops, lengths 66 to 756, 8 of 8 reset synchronizer flops off chain, 512 bits per chain returned after exactly the traced length
    CHECK PASS clock: hn_clk ps, limits 350/80 at slow; slow insertion 275.7 skew 71.2 macro lead 23.0 to 74.8; fast insertion 184.7 skew 66.1 macro lead 15.6 to 41.5; typical insertion 215.8 skew 66.0 macro lead 17.8 to 52.8; parasitics SPEF
    CHECK PASS vt: SLVT 6361 of 49902 logic cells, 12.7% (limit 35%); not counted: 30396 fill, 39746 decap, 3168 tap, 0 physical-only, 12 macro
    CHECK PASS utilization: start 48.20% (target 48 +/- 1, synthesized netlist), final 52.52% of 6_final.odb; standard cells, taps and macros over the core
    CHECK PASS clock_wiring: 378 clock nets, 0 differ in wiring from the start, 0 leaves excepted; 0 new clearance violations to 33 trunks (55 in all, power 283)
    XPROP PASS
    SIGNOFF PASS gaillac_txc-eco: 30 passed; not applicable: lock, antenna, levels, faults
    CHECK PASS scan: 8 chains, 5355 of 5355 scan flops, lengths 67 to 758, 8 of 8 reset synchronizer flops off chain, 512 bits per chain returned after exactly the traced length
    CHECK PASS clock: hn_clk ps, limits 350/80 at slow; slow insertion 275.7 skew 71.2 macro lead 23.0 to 74.8; fast insertion 184.7 skew 66.1 macro lead 15.6 to 41.5; typical insertion 215.8 skew 66.0 macro lead 17.8 to 52.9; parasitics SPEF
    CHECK PASS vt: SLVT 6380 of 50005 logic cells, 12.8% (limit 35%); not counted: 30538 fill, 39707 decap, 3168 tap, 0 physical-only, 12 macro
    CHECK PASS utilization: start 48.20% (target 48 +/- 1, synthesized netlist), final 52.56% of 6_final.odb; standard cells, taps and macros over the core
    CHECK PASS clock_wiring: 378 clock nets, 0 differ in wiring from the start, 3 leaves excepted; 0 new clearance violations to 33 trunks (55 in all, power 283)

Stage times in this run:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - base: synthesis, floorplan, placement
     - 7, 3 and 17 min
   * - base: clock tree, global route
     - 16 and 18 min
   * - base: detailed route and fill
     - 130 min
   * - base: ECO stage (three route attempts), finish
     - 80 and 10 min
   * - base: sign-off and our checks (beside revision 2's build)
     - 28 min
   * - revision 2: synthesis of the patched RTL (at the start, beside the base)
     - 7 min
   * - revision 2: ECO stage (two route attempts), finish
     - 86 and 9 min
   * - revision 2: sign-off and our checks
     - 24 min

The databases up to ``5_3_fillcell`` are byte for byte those of the
working build and of release 1.0 by their MD5 sums (``3_5_place_dp``,
``5_2_route`` and ``5_3_fillcell`` compared), so the base's ECO stage
started from the same routed base as ``hold-96h``, ``hold-96i`` and
``eco-preview-96i``. Its placed database after the repair
(``5_5_eco_placed.odb``) equals that of ``hold-96h`` and ``hold-96i``, and
its routed database (``5_route.odb``) equals that of ``eco-preview-96i``:
the stage's make recipe gave the same route in both clones.

The base's ECO stage
~~~~~~~~~~~~~~~~~~~~

Before the repair, the stage's sessions of one corner read, with the
project's SDC on the stage's own extraction of the routed base (the same
database and figures as sign-off's slack check in run ``hold-96h``):

.. list-table::
   :header-rows: 1

   * - before the ECO (``5_4_eco_before_corners.tsv``)
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - -31.5 ps
     - +194.2 ps
     - +272.3 ps
     - +13.9 ps
     - +9.3 ps
     - +1.2 ps
   * - ``shift``
     - +269.1 ps
     - +490.1 ps
     - +613.3 ps
     - +27.7 ps
     - +19.6 ps
     - +10.6 ps

In ``func`` the worst hold at each corner is at the tap inputs, with 23
endpoints under 6 ps at FF. The stage swapped 21 cells to their SLVT twins
for setup, added a slew buffer and repaired hold to 8 ps with 35 buffers at
the tap capture registers (the cells of ``hold-96h``, since the placed
database is the same), and placed 6 cells under held clock shapes again.
The route took three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - frames left out
     - router's count by iteration
     - outcome
   * - 1
     - 1 of 84
     - stopped
     - DRT-1231 at ``u_datapath.u_tap_dat_in.flit_q[24]$_DFF_P_/SE``
       (FLW-0076): ``net10516`` loses its wires for attempt 2
   * - 2
     - 8 of 200
     - 237, 14, 9, 0
     - verification (FLW-0152): 1 marker (the corner spacing of ``_17888_``
       against the held leaf) and 3 places near a trunk (``net7525``);
       both nets lose their wires, keepout ``{M3 137160 43643 137214 43693}``
   * - 3
     - 76 of 1,276 (82 with the keepout's frames)
     - 254, 13, 8, 0
     - verified (FLW-0150): 750 markers on the die, none with a net routed
       again; no new place nearer a trunk than its rule; 378 clock nets
       released with their wiring unchanged

The router ended each finished attempt with no violation by its own
count. The stage routed 105 nets again: 72 changed by the ECO, 1 without
access point, 2 from the verification and 30 by the router on its own.
``scripts/eco/rerouted_nets.py`` on DEFs written from ``5_3_fillcell.odb``
and ``6_final.odb`` finds 69 nets with changed routing and 36 new nets,
which are the stage's 105 class by class (36 existing and 36 new of the
changed nets, and the 1, 2 and 30 of the other classes). One more net
only changed its name in the finishing stage (``macro_clock_delay_12`` to
``macro_clock_delay_12_net``), with the same routing. ``hold-96i`` routed
one net more, ``net11914``, which lost its wires there after a DRT-1231 at
10 threads; the release's route ran at 14 threads throughout.

After the ECO the stage's sessions read the figures of sign-off below to
0.1 ps.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

``make signoff-base`` within the run: SIGNOFF PASS, 29 checks passed;
lock, frozen, antenna, levels and faults not applicable (the clone has no
copy of the locked limits beside it, and the base's configuration freezes
nothing). Routing passed with no marker, open or short, and the hold goal
of 6 ps passed at +7.5 ps.

.. list-table::
   :header-rows: 1

   * - sign-off, base
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +2.3 ps
     - +194.2 ps
     - +272.0 ps
     - +18.9 ps
     - +13.4 ps
     - +7.5 ps
   * - ``shift``
     - +269.1 ps
     - +490.1 ps
     - +613.3 ps
     - +27.7 ps
     - +19.6 ps
     - +10.6 ps

These are the figures of ``signoff-96i`` to 0.1 ps, and of the stage's
sessions after the ECO (``5_6_eco_after_corners.tsv``). The worst hold in
``func`` is at the tap inputs at every corner (``tap_req_in_flit[105]`` at
SS and TT, ``tap_dat_out_flit[10]`` at FF), and the worst setup at SS is
copy 2's read address (``look_alloc_entry[2]`` to ``raddr_in[5]``). The
other figures: 49,902 placed cells, 6,742.8 um2 of cell area, 510,576 um of
wire, 112.6 mW on the workload (95.8 mW in the macros), static IR drop
1.95% on VDD and 2.24% on VSS, no slew or capacitance violation (worst slew
0.297 ns at SS).

Revision 2
~~~~~~~~~~

``make eco-db`` built revision 2 on the base's final database within the
run. The patch added the same 122 cells (3 registers, 1 input buffer) and
removed the same 19 base cells as in ``eco-96g`` and ``eco-96i``, so the
frozen-design exceptions stand; the setup repair swapped 6 cells to their
SLVT twins in place (setup at SS +0.6 ps in its session, with 90 ps of
uncertainty on the 10 changed registers), and the hold repair added no
buffer (hold +8.0 ps). 24 cells under held clock shapes were placed again
(22, then 2), and the three leaves that gain a flop were routed whole. The
frames session left 335 of 6,304 frames out. The route took two attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - router's count by iteration
     - outcome
   * - 1
     - 841, 135, then stopped in the third iteration
     - DRT-1231 at ``rule_phase[2][12]/SI`` (FLW-0076): ``net11914`` loses
       its wires for attempt 2
   * - 2
     - 841, 126, 69, 5, 2, 2, 0
     - verified (FLW-0150): 515 markers in the boxes, 12 with a net routed
       again, none found again in its own box; no new place nearer a trunk
       than its rule; 375 clock nets released with their wiring unchanged

``net11914`` is the net that lost its wires after the same DRT-1231 in the
base's route of ``hold-96i``, at 10 threads; on that base ``eco-96i`` did
not meet it. The router ended with no violation by its own count. The
stage routed 354 nets again: 233 changed by the ECO, 1 without access point
(``net11914``), 14 that came to the route without wire (the nets of the 6
swapped cells, which the incremental global route stripped) and 106 by the
router on its own. After the ECO the stage's sessions of one corner read
the figures of sign-off below to 0.1 ps (``5_6_eco_after_corners.tsv``).

``make eco-signoff`` within the run: SIGNOFF PASS, 30 checks passed, the
frozen check among them; lock, antenna, levels and faults not applicable.
The frozen check found no change to ports, pins, pin order, outline, clock
tree, placement of the base's cells or the layers V7 to M9 beyond the
listed exceptions, and counts 122 cells added or moved (goal at most 300).
The goals on setup at SS in ``func`` and on hold (at least 6 ps) passed.

.. list-table::
   :header-rows: 1

   * - sign-off, revision 2
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +1.2 ps
     - +194.4 ps
     - +272.3 ps
     - +19.4 ps
     - +13.4 ps
     - +7.5 ps
   * - ``shift``
     - +269.2 ps
     - +490.1 ps
     - +613.4 ps
     - +28.3 ps
     - +19.5 ps
     - +10.6 ps

These equal ``eco-signoff-96i`` to 0.1 ps. The worst setup at SS, +1.2 ps,
is the read address of copy 2 of the request table's address macro
(``look_alloc_entry[4]`` to ``raddr_in[5]``). The worst hold in ``func`` is
at the tap inputs (``tap_req_in_flit[105]`` at SS and TT,
``tap_dat_out_flit[10]`` at FF). 50,005 placed cells, 6,751.2 um2 of cell
area, 511,565 um of wire, 112.6 mW on the workload, IR drop 1.95% and
2.24%. Our checks passed (above); the clock-wiring check excepted the three
leaves that gain a flop and found the other 375 clock nets unchanged and no
new clearance violation. ``make eco-path`` in the clone after the run:
setup into the changed registers +218.1 ps on the base and +18.2 ps on
revision 2, the whole rule engine +56.3 and +18.2 ps, and the block +2.3
and +1.2 ps.

Nets routed again: the stage listed 354. Sign-off's frozen check counts
369. ``scripts/eco/rerouted_nets.py`` on sign-off's two DEFs
(``frozen/start.def``, ``frozen/final.def``):

.. list-table::
   :header-rows: 1

   * - class
     - the stage
     - in the DEFs
   * - changed by the ECO, existing nets
     - 111
     - 111 differ
   * - changed by the ECO, new nets
     - 122
     - 122 only in the final DEF
   * - nets of the 19 removed cells
     - 0
     - 19 only in the start DEF
   * - without access point (``net11914``)
     - 1
     - 1 differs
   * - came to the route without wire (the 6 swapped cells' nets)
     - 14
     - 14 differ
   * - routed again by the router on its own
     - 106
     - 103 differ, 3 with the same routing
   * - total
     - 354
     - 370

The stage's list now holds the 14 nets of the swapped cells (see the
change after run ``eco-96i``). The DEFs give 229 nets that differ, 122 new
and 19 gone, 370 in all, against sign-off's 369; the one net between the
script's count and sign-off's was not traced. Three of the router's nets
have the same routing in the DEF: their wire was written back in another
order.

The release runs
~~~~~~~~~~~~~~~~

The release runs in the same clone at b9f490c, after the build, each with
its own output folder, the base's beside revision 2's build and revision
2's beside its sign-off within the run::

    signoff run signoff/gaillac_txc.toml --release -j 4 --out build/signoff/release_base
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS gaillac_txc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff run signoff/gaillac_txc_eco.toml --release -j 4 --out build/signoff/release_eco
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gaillac_txc-eco: 30 passed; not applicable: lock, antenna, levels, faults

Their figures equal those of the sign-off within the run. The record that
they compared with, ``runs/signoff.csv``, holds release 1.0's figures; the
largest move against it is hold, +7.5 ps against +1.5 ps on the base and
+1.1 ps on revision 2, within the record's tolerance of 2% of the period
(22.2 ps). The lock check is not applicable in that clone, which has no
copy of the locked limits beside it. In the same clone after the build:
``make check-faults`` caught 19 of 19 bad inputs, ``make views`` and
``make views FLOW_VARIANT=eco`` passed their checks (Hand-off views run
record, Release 1.1), ``make views-faults`` caught 8 of 8 on each
revision, ``make pin-map`` wrote ``doc/pin_map.csv`` unchanged, and ``make
picture-routed`` and ``make picture-eco`` drew ``runs/routed.png`` and
``runs/eco.png``.

Open
----

- ``runs/signoff.csv`` holds release 1.0's figures; the release runs
  compared with it and passed (the main figures of release 1.1 lie within
  its 2%). The record was not renewed with release 1.1's figures
  (``signoff run --record`` on each configuration) in the session of the
  release run.
- Each ECO route attempt costs 25 to 35 minutes, since every iteration of
  the router sweeps the whole die however few the nets. The release run
  lost one attempt in each stage to a scan pin without access point next
  to held clock wiring (``flit_q[24]/SE``, ``rule_phase[2][12]/SI``), and
  one in the base's stage to the corner spacing of ``_17888_``, which the
  router does not count; its cause in the router is not traced.
- Revision 2's setup at SS, +1.2 ps (copy 2's read address), is the block's thinnest margin.
