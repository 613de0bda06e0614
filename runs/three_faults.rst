Three faults mended in one new layout
=====================================

Three faults were seen at the ports (review rows R28 to R30). Two are in the
base RTL and so in both revisions: DAT in did not decode SnpRespDataPtl,
and the asynchronous assertion of ``hn_rst_n`` reached the AHB transfer
state, and that of ``cfg_rst_n`` the ``hn_clk`` end of the handshake, as
plain data. The third is in revision 2's patch: the reissue of an early
DBID release was checked against nothing. The RTL, model and bench mends
are in the commits from 15374a1. Both revisions are laid out again from
this RTL: the base from synthesis (run ``mend-base``) and revision 2 as a
database ECO of new cells on it (run ``mend-eco``).

Revision 2 as an ECO of 300 cells
---------------------------------

The mend of R30 changes three signals that much logic reads: the RSP out
event's service flag, which feeds the candidate choice, the unchecked count
and the pair rules, the line of the pair rules and the confirmation, and
the hash of the candidate compares. ``eco/cone_copy.py`` matches the ECO
synthesis against the base by random simulation words and copies every
cone that changed down to nets that the base has too. With the changes
written plainly, it copied the logic behind all three signals. We counted
the copy on the synthesized netlists of each step:

.. list-table::
   :header-rows: 1

   * - step
     - cells copied
     - inverters
     - registers
   * - patch written plainly, class bits read from the phase table's
       kept copies (their flops were renamed, and 200 phase registers
       looked changed)
     - 3,670
     - 722
     - 49
   * - class bits in two flops of their own
     - 2,867
     - 499
     - 49
   * - hashes with correlated words (``--correlated``), so that compares
       of two hashes are true often enough to be matched
     - 806
     - 139
     - 49
   * - line and hash inserted in front of the base's nets
       (``--insert``), service flag still copied
     - ``served_rsp_base`` has no twin in the base
     -
     -
   * - base keeps ``served_rsp`` as one net, the patch's new nets kept
     - 231 (an inverter behind each carried line flop among them)
     - 9
     - 49
   * - the three changes made in kit gates in front of the base's nets, the
       carried line held inverted
     - 158
     - 32
     - 49

The last row is what revision 2 now copies. The base change is one keep
attribute (RTL freeze). On the clock-tree database of ``mend-base`` the
netlist patch itself, run in a session of its own, gave::

    [INFO FLW-0118] early_dbid_cfg$_SDFFE_PN1P_: the base's spare flop takes the register
    [INFO FLW-0114] 172 loads of base nets moved onto inserted nets
    [INFO FLW-0095] ECO netlist patch: 237 cells added (46 registers), 14 removed, 0 moved;
                    239 nets added, 14 removed, 524 nets to route again

The three registers that the base already holds as named spare flops
(``EARLY_DBID`` and its synchronizer stages) take the patch's registers
in place, so the patch adds 46 flops, not 49.

The check of an insertion compares every register and macro input that
keeps its base logic, with a fresh word on the inserted net and on the
base net that it replaces. A first version compared the ECO's own words,
which differ from the base's only where an early release happens, and
random words never reach that, so it passed a bad base. ``make
eco-insert-fault`` gives it a base whose last load of ``served_rsp`` reads a
second copy of its logic, and it is refused::

    13 inputs keep the replaced function after the loads move, for instance
    ['u_counters.unchecked_inc\[0\]$_SDFF_PN0_/D', ...]

Base (run ``mend-base``)
------------------------

Synthesis to GDS in the working build, the flow as committed at a9576d2 on
its stage inputs (4 threads, 14 for routing). Global route had no overflow,
setup +10.2 ps and hold +11.4 ps. Detailed routing took from 07:44 to about
09:15 and left no violation. The ECO stage swapped 4 cells to SLVT, added 1
hold buffer and routed 10 nets in one attempt::

    [INFO FLW-0140] 2 changed nets, 10 to route, 51631 nets held (379 clock nets), 0 released
    [INFO FLW-0060] after the ECO: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 8.9 ps, 0 slew and 0 capacitance violations

Sign-off gave 29 passing checks and a failing record, whose figures were
release 1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - mend-base
   * - cell area (um2)
     - 6,740.2
     - 6,911.5
   * - wire (um)
     - 510,440
     - 528,100
   * - excepted endpoints
     - 11,728
     - 11,795

The record was renewed with ``--record`` from this build, and that run gave
SIGNOFF PASS (29 checks). Setup and hold (ps) by corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func setup
     - +5.2
     - +183.0
     - +246.6
   * - shift setup
     - +343.9
     - +543.8
     - +651.8
   * - hold (both modes)
     - +26.3
     - +17.0
     - +8.9

Our checks pass: scan through 8 chains of 5,382 flops, ``hn_clk`` insertion
266.4 ps and skew 47.8 ps at SS (macro lead 18.9 to 88.3 ps), SLVT 12.8%,
utilization 48.44% at the start and 53.40% at the end, 379 clock nets
unchanged through the ECO stage, 564 spares and 174 ties. ``make xprop`` and
``make cdc`` pass. Static IR drop 2.25% on the worse rail, power 113.1 mW.

Revision 2 (run ``mend-eco``)
-----------------------------

``make -j2 signoff`` then built revision 2 on this base beside the base's
sign-off. The netlist patch was the one tried on the clock-tree database
(237 added, 14 removed). On estimates the change took the rule engine to
-211.4 ps at SS, which the stage's repair brought to +8.5 ps with 232 cells
resized and 217 swapped to SLVT, besides 3 buffers. The inserted gates stand
on the tightest path (the RSP out service into the candidate choice and
copy 2's read address, and the line into the pair compares), where the
release 1.1 patch stood beside it. With 1,425 nets to route and 84 released
around changed cells, the first route attempt ended after 36 minutes with
992 router violations and released 1,862 held nets for a second attempt,
which had not ended when this record was written. Revision 2 is not signed
off in this layout, its cells added or moved are not counted by sign-off
yet, and whether resized cells count against the limit of 300 is open.

The service without the beat counts (runs ``served-cts-1`` and ``served-cts-2``)
--------------------------------------------------------------------------------

The base was built again from synthesis in a fresh build folder from
2430faa (run ``mend-base-b``). Every figure equalled ``mend-base``'s: cell
area 6,911.5 um2, wire 528,100 um, setup +5.2 ps at SS and hold +8.9 ps at
FF, and sign-off gave SIGNOFF PASS (30 checks, the record among them, which
now passes against the renewed figures). Our checks, ``make xprop`` and
``make cdc`` pass on it.

On its clock-tree database, every net estimated from placement, the netlist
patch was timed in a scratch session before and after the edits. The worst
path of every try ends at copy 2's read address, through the RSP out
service and the candidate choice:

.. list-table::
   :header-rows: 1

   * - patch
     - cells added
     - base cells removed
     - setup at SS after the edits (ps)
   * - none (the clock-tree database itself)
     -
     -
     - -22.1
   * - as in ``mend-eco``
     - 237
     - 14
     - -240.0
   * - early release read from RSP out's phase alone (``served-cts-1``)
     - 198
     - 6
     - -192.4
   * - the reissue served on the completion sent alone (``served-cts-2``)
     - 200
     - 6
     - -81.6

In ``mend-eco``'s patch the service waited for REQ in's read of the phase
table, whose fields pass a longer OR tree in the base than the service's own
terms::

    _81136_/Y (NOR2x1_ASAP7_75t_L)    995.2 ^   fanout 4, slew 158.0
    eco_dbid_90/Y (AND3x1_ASAP7_75t_L)  1053.9 ^
    eco_dbid_95/Y (AND4x1_ASAP7_75t_SL) 1092.9 ^
    eco_dbid_94/Y (OR2x2_ASAP7_75t_L)   1121.1 ^   served_rsp

The base's own service arrives at 829.7 ps with +50.3 ps into the same
read address. REQ in, RSP in and RSP out name one entry in a cycle that can
be an early release, so they read the same phase, and the first fix reads
RSP out's alone. That left the snoop and data counts of RSP out's read,
which arrive at 964 ps. The second fix serves the reissue whenever the
entry's completion was sent, without the counts (interface specification,
Revision 2: early DBID release). It changes the outcome only where the
ALLOC already raises rule 0, and the revision 2 bench case ``served reissue
with snoops outstanding`` holds it: on the first fix it fails with
``VIOLATIONS[13] reads 00000003, expected 00000004``, and it passes on the
second. On the clock-tree database the stage's repair then reached +5.2 ps
with 47 cells changed, most of them Vt swaps.

Revision 2 (run ``mend-eco-b``)
-------------------------------

``make eco-db`` at a7fe5af built revision 2 on ``mend-base-b``'s routed
database. The stage's own lines::

    [INFO FLW-0095] ECO netlist patch: 200 cells added (46 registers), 6 removed, 0 moved;
                    202 nets added, 6 removed, 478 nets to route again
    [INFO FLW-0060] after the edits: setup WNS -86.2 ps, TNS -547.2 ps, hold WNS -2.3 ps
    [INFO RSZ-0051] Resized 13 instances: 0 up, 0 up match, 0 down, 13 VT
    [INFO FLW-0060] after the hold repair: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 8.9 ps
    [INFO FLW-0070] ECO cells: 206 added, 6 removed, 0 resized, 0 moved, 11 swapped to a Vt twin in place

Against ``mend-eco`` the repair needed no resized cell, so no base cell
moves and the count of cells added or moved is 206 of the 300 allowed.

.. list-table::
   :header-rows: 1

   * - route attempt
     - nets to route, held nets released
     - outcome
   * - 1 (6 iterations)
     - 522, 84
     - 270 router violations, 711 held nets near them released
   * - 2 (up to 64 iterations)
     - 522, 795
     - 0 router violations after about 50 minutes; the stage's check of
       the written database found 13 markers on nets routed again
       (``FLW-0152``), and 2 nets lose their wires for the next attempt
   * - 3
     - the same, with the 2 nets and 6 more held nets
     - 15 router violations left after about an hour; cut off, with the
       build folder, when the machine was replaced

Revision 2 was therefore not signed off in this run; sign-off, our checks
on it and its views were not run.

The build folder lost, built again (runs ``mend-base-c`` and ``mend-eco-c``)
----------------------------------------------------------------------------

The third route attempt of ``mend-eco-b`` was cut off, with its build
folder, when the machine was replaced. The base was built again from
synthesis in an empty build folder at 41e43e1 by ``make -j2 signoff-base
eco-db`` (run ``mend-base-c``); its own checks ran with 5264cc8's kit
models, which changes only the four-state and reset-skew benches. Every
figure equals ``mend-base-b``'s: 47,084 synthesized cells, cell area
6,911.5 um2, wire 528,100 um, setup +5.2 ps at SS, hold +8.9 ps at FF,
113.06 mW, 11,795 excepted endpoints; its ECO stage swapped 4 cells to SLVT,
added 1, and routed 10 nets in one attempt. Sign-off gave SIGNOFF PASS (30
checks, the record among them), and ``make checks``, ``make xprop`` and
``make cdc`` pass on its final database with the figures of the README's
table. ``make views`` passes on it (702 pins, 1,664 model arcs at each
corner within 1.0 ps), and ``make pin-map`` writes ``doc/pin_map.csv``
unchanged.

Revision 2 on it (run ``mend-eco-c``) is the same patch at the same start,
and its stage repeated ``mend-eco-b``'s lines exactly: FLW-0095 200 cells
added, 6 removed; -86.2 ps after the edits; 13 Vt swaps; FLW-0070 206
added, 6 removed, 0 resized, 0 moved, 11 swapped; setup +5.2 ps and hold
+8.9 ps on estimates. Its first route attempt again ended after its six
iterations with 270 router violations (of the last iteration's markers,
153 shorts and 81 end-of-line keepouts; 156 on M2, 52 on M3) and released
711 held nets.

The second attempt started as ``mend-eco-b``'s did (522 nets to route, 795
held nets released, 100 rule frames left out), but took another course: it
had 24 router violations after its 21st iteration and 85 minutes, where
``mend-eco-b``'s had none after about 50, and reached none at its 27th
iteration, after 7,148 s. The router ran on the same fourteen threads both
times; this time the base's sign-off and views ran beside it for the first
half hour. It routed 487 changed nets, 38 that came without wire and 587
released ones. The stage's check of the written database then found the
same count as ``mend-eco-b``'s, 13 markers, and released the same 6 held
nets::

    [INFO FLW-0153] 1112 nets routed again, checked in 1 boxes of 19632 um2
    [WARNING FLW-0144] Corner Spacing on M2 at 44.8610 47.8800 between _31877_ and _33238_
    [WARNING FLW-0144] Lef58EolKeepOut on M2 at 83.5070 20.0160 between _03780_ and net10920
    [WARNING FLW-0144] Corner Spacing on M4 at 108.5300 44.8080 between _14784_ and net7686
    [WARNING FLW-0144] Corner Spacing on M4 at 112.9310 46.1040 between _01856_ and net7920
    [WARNING FLW-0144] Lef58EolKeepOut on M5 at 121.8720 14.2430 between _04426_ and net8982
    [WARNING FLW-0144] Lef58EolKeepOut on M3 at 132.3360 4.1240 between _04428_ and u_datapath.look_opcode\[39\]
    [INFO FLW-0145] 957 markers on the die, 107 with a net routed again, 13 found again in their own box
    [ERROR FLW-0152] 13 markers and 0 places near trunks, 2 more nets lose their wires for the next attempt:
                     _01856_ net7686; 0 more keepouts: ; 6 held nets released: _03780_ _14784_ _33238_
                     net7920 net8982 {u_datapath.look_opcode\[39\]}

(the six distinct places; the other seven markers repeat them). In each
place one net was routed again and the other was held, that is, given to
the router as special wiring, and every marker is an end-of-line or a
corner rule. The router counted none of them while the held nets were
special, and its checker found them once those nets were ordinary wiring
again. That points to the router not applying its end-of-line and corner
rules against special wiring; the cause in the router was not traced. The
stage releases such neighbours for the next attempt, which starts again
from the placed database, so this costs one more attempt of one to two
hours.

Repair from the checked route (trials ``route-repair`` and ``repair-flow``)
---------------------------------------------------------------------------

The third attempt was stopped two minutes after its start, and the second attempt's
written route was repaired in a scratch results folder instead, with the
stage's own unchanged sessions: that route as the start, the 2 nets that
the check listed as the only changed nets, the 6 held nets that it released
as the only released ones, and every other net held (trial
``route-repair``). The frames, route and check sessions took 9.6 minutes;
the router ended with no violation after 6 iterations (339 s), having routed
the 2 nets and 4 of the released ones again, and the check found no marker
around them and no new place near a trunk::

    [INFO FLW-0139] nets routed again: 2 changed by the ECO, 0 that came without wire and 4 released
    [INFO FLW-0153] 6 nets routed again, checked in 3 boxes of 1918 um2
    [INFO FLW-0145] 217 markers on the die, 0 with a net routed again, 0 found again in their own box
    [INFO FLW-0150] the route is verified

The stage now does this by itself (``eco_route_start`` in
``flow/scripts/eco_util.tcl``): a check that finds markers leaves the route
it checked as the next attempt's start, with all the nets of its markers to
route again and the held nets in them to release. A failed repair goes
back to the placed database with every list, as before. Trial
``repair-flow`` ran the changed sessions in another scratch folder, from
the second attempt's route and lists: the check failed as before
(``FLW-0152``, 13 markers) and left the repair start, and the next attempt
began with ``FLW-0190 repair of the previous attempt's route: 6 nets lose
their wires, 6 held nets released``. It ripped all six nets of the markers
where ``route-repair`` had ripped two; its router went from 107
violations to none, and the check over all 1,114 nets routed again since
the stage's start verified the route. The repair attempt took 26 minutes
from its frames to the end of its check, beside the sign-off trial below.
The repair has not yet run inside ``make eco-db``.

Revision 2 routed: a sign-off trial
-----------------------------------

``route-repair``'s database was put in place of the stage's route and
finished as ``make eco-db`` finishes (the stage's report session, the
timing of each corner and mode, ``do-finish do-gds``), and ``signoff run``
on revision 2's configuration was run on it into a scratch folder (trial
``eco-trial``). The database is not one that ``make`` builds, so the result
is a trial, not revision 2's sign-off. Its report after routing::

    [INFO FLW-0060] after the ECO: setup WNS -29.4 ps, TNS -117.5 ps, hold WNS 1.4 ps, 11 slew and 0 capacitance violations

so the stage's estimates (+5.2 ps and +8.9 ps) did not hold once the 1,112
nets were routed. Sign-off passed frozen (every cell added or moved is
listed as the patch's), placement, grid, macros, LVS, DRC, IR, power,
crossings, bench, coverage, mutants, gatesim and the timing checks other
than slack, and failed these:

- slack: setup at SS -29.4 ps, 8 of 17,182 endpoints, worst from the phase
  table's copy 1 through the served reissue (``eco_dbid_152``,
  ``eco_dbid_83``, ``eco_dbid_82``) to copy 2's read address; hold met,
  +1.4 ps at FF, under the goal of 6 ps.
- electrical: 11 pins over the 0.32 ns slew limit at SS, the worst
  ``place9046/A`` at 0.364 ns and ``eco_dbid_42/A`` among them.
- routing: 2 corner-spacing markers on M2 between the new flops
  ``look_req_address_n[33]`` and ``[36]`` and the nets ``_02335_`` and
  ``net9446``. The stage's check counts a marker only where a net routed
  again takes part, so a marker between a new cell and a held net passes it.
- equiv and rtl: 1 register, ``u_rule_engine.rule_vector[3][11]``, has a
  next state that differs from revision 2's own synthesis (1 of 5,433) and
  from its RTL (1 of 5,638). The patch
  (``eco/cone_copy.py``) matches the two netlists by random simulation
  words, and a false match there would give such a difference; the cause
  was not traced. Of the four rule-vector registers that the patch rewires
  (``[0][0]``, ``[3][8]``, ``[3][9]``, ``[3][11]``), only rule 11's differs.
  Rule 11 compares the target with a stored source identifier, and an
  equality of two wide random fields is almost always false, so its nets
  look constant on random words, as the stored hashes did before they got
  correlated words (``ECO_CORRELATED``). That was not tried.

- goals: setup at SS and hold against 6 ps, as above; cells added or moved
  206 of at most 300 passed.
- record: cell area, cells added or moved and excepted endpoints against
  release 1.1's revision 2 rows, which were not renewed for this patch.

The whole run: ``SIGNOFF FAIL gaillac_txc-eco (not signed off): 24 passed;
failed: equiv, rtl, routing, slack, electrical, goals, record``.

Revision 2 therefore needs a mend of its patch for ``rule_vector[3][11]``,
a repair after routing (setup, slew and hold; Vt swaps in place need no
new route, buffers need a repair attempt, which now takes minutes), and a
stage check that also counts markers against new cells, before it can sign
off.

Revision 2: the false leaf behind ``rule_vector[3][11]``
--------------------------------------------------------

The trial's netlist was set against revision 2's synthesis in a small
miter of ``rule_vector[3][11]``'s next state alone: both cones cut at
register and macro outputs and ports (1,137 inputs, 1,967 and 1,997
cells), proved unequal by yosys ``sat`` with a counterexample. Evaluating
that counterexample on both netlists named the first copied cell whose
input differs: ``eco_dbid_45`` (the copy of the synthesis cell
``_81482_``, OA211) reads the base net ``_07989_`` where the synthesis reads
``_41042_``. ``_07989_`` is the base's own next state of
``rule_vector[3][11]``; ``_41042_`` equals it except under the early
release, whose condition (a phase decode and identifier compares over base
registers) random words never reach. So the two carried equal words, and
``eco/cone_copy.py`` took the base net as a leaf. It was not the identifier
compares themselves, which were copied, and correlated words were not
needed.

``eco/cone_copy.py`` now proves every leaf equal to its ECO net with yosys
(``equiv_make``, ``equiv_simple``) over register outputs and ports of one
name, refuses each leaf whose proof fails and matches the cone again. On
the base of ``mend-base-c``: round 1 proved 238 of 239 leaves and refused
``_41042_=_07989_``, round 2 proved 238 of 238; 148 cells are copied
instead of 147, 12 base cells die instead of 6, and the script takes 77 s
instead of 52 s. ``make eco-leaf-fault`` gives the proof a small bad input
(a net that differs from a port only when two 20-bit ports are equal): the
leaf is refused in round 1 and the compare copied, and without yosys the
script stops; with the script before the change the case fails.

Revision 2: the route check against new cells
---------------------------------------------

The stage's check (``eco_verify.tcl``) read only the nets among a marker's
sources. The router's checker also names cells (``inst:`` sources, a pin or
an obstruction of the cell), and the check now counts a marker whose cells
include one with a pin on a net routed again; a held signal net in such a
marker loses its wire for the next attempt. Run ``verify-cells``: the
changed check over eco-trial's route (all 1,116 nets routed again, in a
scratch variant) found the two markers that sign-off had found::

    [WARNING FLW-0144] Corner Spacing on M2 at 64.4630 39.2400 between _02335_ and u_datapath.look_req_address_n\[33\]$_DFF_P_
    [WARNING FLW-0144] Corner Spacing on M2 at 65.0030 40.8960 between net9446 and u_datapath.look_req_address_n\[36\]$_DFF_P_
    [ERROR FLW-0152] 2 markers and 0 places near trunks, 2 more nets lose their wires for the next attempt: _02335_ net9446; ...

Revision 2: a repair on the extracted route
-------------------------------------------

``eco_post.tcl`` runs after the verified route of revision 2 (the setting
``ECO_POST_REPAIR=1``; the base's stage does not run it). It reads the
route's own extraction (``5_6_eco_after.spef``) and runs the stage's repair
(``eco_repair.tcl``: slew, setup by Vt swaps and sizing, hold) in two
sessions: the first lists the Vt twins it swapped, the second makes those
swaps before the global router is opened, so that their nets keep their
wires, repairs again, places what it added or resized and writes the
placed database for route attempts of those nets alone, every other net
held. Run ``post-trial`` on a scratch copy of eco-trial's route, on four
threads beside ``mend-eco-d``:

- before: setup -29.4 ps at SS, hold +1.4 ps at FF, 11 slew pins (the
  figures of sign-off's trial, read alike);
- first session: 114 Vt twins listed; second session: after the swaps
  -16.9 ps, after the repair +5.8 ps at SS and +9.0 ps at FF on estimates,
  no slew pin; 8 cells added (3 slew buffers and 5 hold buffers), 7
  resized, 5 more swapped, 46 nets changed and 63 to route;
- route: the first attempt went from 418 to 46 router violations in its
  six iterations; its repair from that route (5 nets afresh, 101 held
  nets released) ended with none; the check found 5 markers (the two
  above, which this copy still had, and end-of-line keep-outs between
  ``_13210_`` and ``net8161``), and the next repair (3 nets) was verified;
- after the route, extracted: setup +3.3 ps at SS, hold +9.0 ps at FF, no
  slew or capacitance violation.

The removal of the fillers had first to come before the parasitics were
read: removed after, they left the estimator with nets to update, and the
repair stopped with ``EST-0104 inconsistent parasitics state``.

Where the router leaves markers, the attempt's route is now written as the
repair start as well, with the nets in the markers to route again and the
held nets released around them, so that the next attempt repairs it
instead of routing every net of the ECO again from the placed database.

Revision 2: ``make eco-db`` with the mends (runs ``mend-eco-d`` and ``-e``)
---------------------------------------------------------------------------

From commit ea5a0a6, in the build folder of ``mend-base-c``. The base's ECO
stage and finishing ran again, since their scripts changed, and wrote a
``5_route.odb``, ``6_final.def`` and ``6_final.v`` identical to
``mend-base-c``'s (same checksums). Revision 2's stage::

    leaf proof, round 1: 238 of 239 leaves proved, refused: _41042_=_07989_
    leaf proof, round 2: 238 of 238 leaves proved
    [INFO FLW-0095] ECO netlist patch: 201 cells added (46 registers), 12 removed, 0 moved; 203 nets added, 12 removed, 478 nets to route again
    [INFO FLW-0060] after the hold repair: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 8.9 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0070] ECO cells: 207 added, 12 removed, 0 resized, 0 moved, 11 swapped to a Vt twin in place
    [INFO FLW-0071] ECO nets: 487 changed, 522 to route
    [ERROR FLW-0159] 334 routing violations left, 784 held nets released for the next attempt (144 in the markers): ...
    [INFO FLW-0190] repair of the previous attempt's route: 119 nets lose their wires, 784 held nets released

The repair attempt went from 1,574 router violations to 1 by its 25th
iteration and still had that one (a short on M2 between ``_13165_`` and
``_13188_``) in its 53rd, 2 h 20 min into the session, whose stubborn-tile
iterations ran on one thread for up to 17 minutes each. The run was
stopped there, with neither the check nor the repair on the extracted
route reached. Attempts with released nets now end at iteration 30 and
leave their markers to a repair of their own route (commit ad9650f), and
``make eco-db`` started again from that commit (run ``mend-eco-e``).

Before its route was done, the netlist of ``mend-eco-d``'s placed database
(``5_5_eco_placed.odb``) was set against revision 2's synthesis in the same
small miter as above, one for each rewired register's next state
(``rule_vector[0][0]``, ``[3][8]``, ``[3][9]``, ``[3][11]``), the cones cut at
register and macro outputs and ports: yosys ``sat`` found no
counterexample for any of the four (run ``leaf-miter-d``). The miter is a
diagnosis outside the project's checks; sign-off's equivalence and RTL
checks of the finished database are what count, and they had not run.

``mend-eco-e``, from commit ad9650f in the same build folder: the base's
ECO stage ran again (its scripts had changed) and was verified, with the
same ``5_route.odb``, ``6_final.def`` and ``6_final.v`` as before. Revision
2's stage made the same patch and repair as ``mend-eco-d`` (same FLW-0095,
FLW-0060, FLW-0070 and FLW-0071 lines). Its route attempts, from the
session logs:

.. list-table::
   :header-rows: 1

   * - attempt
     - start
     - router
     - check
   * - 1
     - placed database, 522 nets to route
     - 334 violations left after iteration 6 (09:50 to 10:22)
     - not run
   * - 2
     - repair of attempt 1's route: 119 nets afresh, 784 released
     - 1 short left after iteration 30 (10:27 to 11:56)
     - not run
   * - 3
     - repair: 1 net afresh, 7 released
     - clean (390 s)
     - 16 markers, 6 places near a trunk: 9 nets afresh, 9 released
   * - 4
     - repair: 11 nets afresh, 9 released
     - 1 short left after iteration 30 (15:00 to 15:17)
     - not run
   * - 5
     - repair: 1 net afresh, 6 released
     - clean (501 s)
     - 5 markers (3 places), no net near a trunk; 1 net released

The run stopped during attempt 3's check; the check and the sessions
after it were then run by hand, with the commands that ``make -n
eco-patch`` prints for them, on the same build folder and from the same
commit. After attempt 5 the stage ended, at its limit of five attempts.
One of attempt 5's markers stood where attempt 3's check had found it: the
corner spacing on M2 at (84.776, 40.662) between ``_13265_`` and
``net8029``. Attempt 4 had routed ``_13265_`` afresh with ``net8029``
released, and the router had laid it to the same place without counting
the marker. The other, an end of line on M4 at (122.291, 11.616) between
``net7504``, routed afresh after attempt 3's check, and the held
``net7503``, was new.

From commit 07bbf1f the check gives the other nets in a marker, where
every net routed again in it was routed afresh after an earlier check,
their own fresh route, and the stage allows eight attempts. Attempts 1 to
5 are the same under that commit, since no check had run before attempt
3's and that check found no net routed afresh by an earlier one. Attempt
5's check was run again with that commit's code (its comment was
corrected before the commit was made) on the same route: the same 5
markers, and ``net8029`` and ``net7503`` lose their wires in attempt 6
with ``_13265_`` and ``net7504``. The stage continued by hand from there,
as ``make -n eco-patch`` prints it at that commit.

Attempt 6 (4 nets afresh, 2 held nets released) routed clean in 519 s and
its check verified the route (937 markers on the die, none found again
around a net routed again or a cell on one; no net nearer a rule trunk).
The report on it read setup -24.3 ps at SS, hold +1.5 ps at FF and 15
pins over the slew limit on the extraction of the route, where the repair
had read +5.2 and +8.9 ps on placement estimates. The repair on the
extracted route then ran as in ``post-trial``::

    [INFO FLW-0195] 67 Vt twins listed for the repair session
    [INFO FLW-0193] 67 cells swapped to their Vt twins before the repair
    [INFO FLW-0060] after the hold repair: setup WNS 5.9 ps, TNS 0.0 ps, hold WNS 9.3 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0191] the repair on the extracted route added or changed 12 cells and removed 0; their nets are routed again
    [INFO FLW-0070] ECO cells: 8 added, 0 removed, 3 resized, 0 moved, 1 swapped to a Vt twin in place
    [INFO FLW-0071] ECO nets: 29 changed, 31 to route

Its route took three attempts: 21 router violations after iteration 6,
then a repair of that route (6 nets afresh, 111 released) with 1 short left
at iteration 30, then a repair of 1 net (7 released), clean, and verified
(674 markers on the die, none around the 93 nets routed again). The
report after it and the timing of each corner and mode in a session of its
own (``5_6_eco_after_corners.tsv``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +0.7
     - +26.9
   * - func
     - TT
     - +182.5
     - +17.1
   * - func
     - FF
     - +246.6
     - +9.3
   * - shift
     - SS
     - +343.8
     - +27.6
   * - shift
     - TT
     - +543.7
     - +17.1
   * - shift
     - FF
     - +651.8
     - +9.3

Finishing (``do-finish do-gds`` of FLOW_VARIANT eco) ran by hand as well.
The base's ECO stage did not run again under commit 07bbf1f, whose check
change it would have read: its stamp was written by a ``make -n finish``,
since the stamp's recipe line calls make and make runs such a line even
with ``-n`` (the dry make printed the stage instead of running it, and
then wrote the stamp). The base's ``5_route.odb``, ``6_final.def`` and
``6_final.v`` are those of ``mend-eco-e``'s base stage at ad9650f (same
checksums as ``mend-base-c``), and its finishing ran again on them with
the same ``6_final.def`` and ``6_final.v``. That stamp was then removed,
and ``make finish`` at commit bd15010 ran the base's ECO stage with the new
check: verified in one attempt, and the same ``5_route.odb`` (checksum
38add42f...). A dry run no longer writes a stamp (commit 4d6aa06).

``make eco-insert-fault`` stopped before its case on this base: the base's
final netlist, written by OpenROAD, no longer names ``served_rsp`` and
closes each cell after its last pin, where the case looked for the name
and for Yosys's layout. It now takes the replaced base net from the cone
data of the patch (``_18218_``, which one buffer drives on to its loads)
and reads both layouts; on this base the case moved the load ``_87222_``
onto a second copy of the net's driver, and ``cone_copy.py`` refused the
patch (13 inputs keep the replaced function).

Both revisions from a new clone (``mend-clone``)
------------------------------------------------

The build folder of ``mend-eco-e`` was lost with its machine. A new clone
of commit ac5c959, with an empty build folder, ran ``make -j2 signoff
SIGNOFF_JOBS=4`` from 21:38 (ORFS on four threads, routing and the ECO
routes on fourteen, sign-off on four).

The base: synthesis to the end of global route in 45 minutes, detailed
routing 102 minutes (22:23 to 00:05), its ECO stage 19 minutes in one
attempt, verified, and finishing to 00:32. ``5_route.odb``, ``6_final.def``
and ``6_final.v`` have the checksums of ``mend-base-c``'s (38add42f...,
442a80f8..., 28bf291b...). Sign-off: SIGNOFF PASS, 29 checks (lock,
frozen, antenna, levels and faults not applicable; the clone has no lock
copy beside it), the record 17 of 17; every figure as in ``mend-base-b``
(setup +5.2 ps at SS, hold +8.9 ps at FF, 113.06 mW, IR drop 2.25%). Our
checks, ``make xprop`` and ``make cdc`` pass. ``make views``: the abstract's
702 pins, the edge strip, and 1,664 model arcs at each corner within 1 ps;
``make views-faults``: each of the 8 bad views and abstracts failed its
check. ``runs/routed.png``, ``runs/units.png`` and the IR pictures are
drawn from this run.

Revision 2's stage made the same patch and repair as ``mend-eco-e``
(FLW-0095: 201 cells added, 46 registers, 12 removed; FLW-0070: 207 added,
12 removed, 11 Vt swaps; 522 nets to route). Its first route attempt left
334 violations after iteration 6 (00:53 to 01:26), as in ``mend-eco-e``.
Its second attempt, a repair of the first's route (119 nets changed by
the ECO routed afresh), left one violation (01:31 to 02:52; 7 held nets
released for the next), and the third routed clean (02:53 to 02:58), as
in ``mend-eco-e``. The check of the third attempt was running when this
record was written (03:10): by then it had reported 9 candidate markers,
among them the two corner spacings between ``_02335_`` and ``net9446`` and
the new flops ``look_req_address_n[33]`` and ``[36]`` that sign-off had
found on ``eco-trial``. The run goes on in the same session; its later
attempts, finishing and revision 2's sign-off are not part of this record.

Both revisions from a new clone of 5d2205d (``mend-resume``)
------------------------------------------------------------

A new clone of commit 5d2205d, whose ECO stage resumes after a stop, with
an empty build folder, ran ``make -j2 signoff SIGNOFF_JOBS=4`` from 07:11
(same threads as ``mend-clone``), beside a CI run of the next commit
(2c8fa4d) in another clone. Synthesis, floorplan, placement and the ECO
synthesis were done by 07:47, the clock tree by 07:52 and global route by
08:06. Detailed routing of the base then started; the router reported
29,342 violations at the start of its first iteration at 08:52. The run was
stopped by the end of its session before that route ended, and its build
folder was lost with its machine. It reached no revision 2 step, and
nothing of it was signed off.

Both revisions from a new clone of 2c8fa4d (``mend-restart``)
-------------------------------------------------------------

The build folder of ``mend-resume`` was lost, so the same run was started
again: a new clone of commit 2c8fa4d (whose flow, ECO stage and
configurations are those of 5d2205d; it changed only CI, the README, two
documents and ``signoff/pending``), with an empty build folder, ran ``make
-j2 signoff SIGNOFF_JOBS=4`` from 17:40 to 22:16 on an otherwise idle
machine (ORFS on four threads, routing and the ECO routes on fourteen,
sign-off on four). It ran without a stop, with no step by hand and no
change to the clone; make returned 0. Stage ends, from the stamps and the
ECO stage's step lines:

.. list-table::
   :header-rows: 1

   * - step
     - end
   * - synthesis, floorplan, placement, clock tree, global route
     - 17:43, 17:44, 17:51, 17:57, 18:03
   * - detailed route of the base
     - 18:46
   * - base's ECO stage (10 nets, one attempt, verified), finishing
     - 18:57, 19:01
   * - base's sign-off, our checks, ``make xprop``, ``make cdc``
     - 19:20 (SIGNOFF PASS, 29 checks)
   * - revision 2: extraction and timing before, patch and repair
     - 19:03, 19:04, 19:09
   * - route attempts 1 to 6 (router 334, 1, 0, 1, 0, 0 violations; the
       check found 16 markers after attempt 3 and 5 after attempt 5)
     - 19:27, 20:07, 20:19, 20:28, 20:42, 20:56 (verified)
   * - report, Vt swaps and repair on the extracted route (8 cells added,
       3 resized, 1 swapped; 31 nets to route)
     - 20:58, 21:00, 21:03
   * - its route attempts 1 to 3 (router 21, 1, 0 violations)
     - 21:09, 21:36, 21:43 (verified)
   * - report, timing of each corner and mode, finishing
     - 21:44, 21:45, 21:48
   * - revision 2's sign-off, ``make eco-checks``, ``eco-cdc``,
       ``eco-insert-fault``
     - 22:11 (SIGNOFF PASS, 30 checks), 22:16

Every step of revision 2's stage gave the same counts as ``mend-eco-e``'s
(FLW-0095: 201 cells added, 46 registers, 12 removed; the same markers and
released nets in each attempt), and its timing of each corner and mode
after the stage equals that record's table (func setup +0.7, +182.5,
+246.6 ps at SS, TT, FF; hold +26.9, +17.1, +9.3 ps; shift setup +343.8
ps at SS, hold +9.3 ps at FF). The whole run took 4 h 36 min, where
``mend-clone`` took 2 h 54 min for the base alone beside other work.

Sign-off of revision 2: SIGNOFF PASS, 30 checks (lock, antenna, levels
and faults not applicable; the clone has no lock copy beside it), the
record 18 of 18, frozen 11 of 11 (ports, pins, pin order, outline, clock
tree and placement without a change outside the except list). Figures:
setup +0.7 ps and hold +9.3 ps, 215 cells added and 216 added or moved
(limit 300), 1,252 nets routed again by sign-off's count, 535,974 um of
wire, 113.34 mW, IR drop 2.25%, cell area 6,946.0 um2. ``make
eco-checks``: scan (8 chains, 5,428 flops, lengths 72 to 802), clock
(insertion 267.0 ps, skew 48.0 ps at SS), SLVT 12.9%, utilization 53.58%
final, clock wiring (379 clock nets, none changed outside the 8 excepted
leaves that gain flops, no new clearance violation to the 33 trunks),
spares (3 used) pass; ``make eco-cdc`` passes; ``make eco-insert-fault``
refused the load ``_87222_`` on a second copy of ``_18218_``, as it must.
The base's figures are ``mend-clone``'s (setup +5.2 ps, hold +8.9 ps,
113.06 mW, IR drop 2.25%).

``runs/eco.png`` is drawn from this run (``make picture-eco``): 215 cells
added, 12 removed and 82 given another master, 1,115 nets with changed
wiring. After the run, in the same clone: ``make views FLOW_VARIANT=eco``
passed (the abstract's 702 pins, the edge strip, and 1,668 model arcs at
each corner within 1 ps), and ``make views-faults FLOW_VARIANT=eco`` saw
each of the 8 bad views and abstracts fail its check.
