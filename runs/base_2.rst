Base with spares and revision ties
==================================

Run ``base-2`` builds the base of release 2.0 from its new synthesis: the
ID register's revision field from tie cells (specification, Revision
number), 564 spare cells with 174 ties added in the placement step
(specification, Spare cells), and 300 ps more setup uncertainty on the four
rule-vector registers that revision 2 lengthens in every repair of the
base. It ran in the working build with the committed flow, four threads
and fourteen for global and detailed routing, while other runs shared the
machine.

Before it, run ``margin-cts`` took release 1.1's netlist through placement
and the clock tree with the margin alone. Timed at SS on placement
estimates with the project's SDC, the four registers then read +311.8 to
+323.5 ps against +260.8 to +289.0 ps in release 1.1's tree, for 422 more
cells (28 um2) after the tree.

Synthesis and placement
-----------------------

Synthesis maps the whole flat netlist afresh, so the wrapper's small change
moves cells everywhere: 47,058 cells against 46,739 (9,251.9 against
9,214.5 um2 with the macros). The 16 revision ties survive synthesis, the
floorplan's tie fan-out repair and placement under their names.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``base-2``
   * - starting utilization
     - 48.20%
     - 48.40%, 48.73% with the spares and ties
   * - spares and ties
     -
     - 564 and 174, 64.4 um2
   * - cells after the tree (SS estimate)
     - 48,733, 6,680.9 um2, 6,332 SLVT
     - 49,626, 6,770.3 um2, 6,653 SLVT
   * - worst slack after the tree (flow's report)
     - setup +13.0, hold +15.0 ps
     - setup +10.3, hold +15.0 ps
   * - global route
     - 0 overflow, 17.5 min (four threads)
     - 0 overflow, 10.3 min (fourteen threads)
   * - worst slack after global route repair
     - setup +11.9, hold +15.0 ps
     - setup +10.2, hold +15.0 ps
   * - utilization after global route
     -
     - 53.02%

The flow's setup figures include its own 10 ps repair margin, and the
margin registers are held to 300 ps more, so they are met with it. The
spares were placed as the plan says::

    [INFO FLW-0052] spares collision: 244 cells in 78 groups at a 3.0 um pitch around (120.2, 42.0), from 58 cells spread 20.7 x 8.9 um
    [INFO FLW-0052] spares ahb: 73 cells in 23 groups at a 4.0 um pitch around (194.5, 21.2), from 213 cells spread 2.1 x 5.0 um
    [INFO FLW-0052] spares sync: 24 cells in 7 groups at a 5.0 um pitch around (182.5, 31.8), from 30 cells spread 7.7 x 4.8 um
    [INFO FLW-0053] spares grid: 220 cells in 63 groups on a 12.9 um grid of 71 free points

``make check-spares`` passes on the global-route database (564 spares
against the plan's 564, largest tie fanout 8, every spare flop on a chain
of its clock), as do ``make check-floorplan`` and ``make early`` on the
placed database.

Revision 2 mapped onto the spares
---------------------------------

The spare mapping alone (``make eco-spares`` on the global-route
database, whose spares stand where routing leaves them) first stopped on
two faults of the mapper, which were fixed: it asked for an ``OA211x1``
that the SLVT views lack, and it used OR4 nine times where the base holds
six. With AND4 and OR4 left out, and only kinds that have SLVT spares
mapped onto, revision 2 takes 65 spare gates and one spare buffer, and the
three named spare flops:

.. list-table::
   :header-rows: 1

   * - figure
     - all kinds
     - kinds with SLVT spares
   * - new nets
     - 1,553 um
     - 1,133 um
   * - mean distance from the ideal place
     - 13.7 um
     - 11.9 um
   * - worst on the rule-vector paths
     - 64.4 um (an AOI22 from the grid)
     - 35.0 um (an OR2)

The ideal places of the 54 gates on the rule-vector paths average
(120.5, 49.6), about 8 um north of the collision spares' centre, because
the new logic also joins comparator gates at about (105, 54) that lie
outside the changed registers' own fan-in. Those are where the farthest
assignments come from.

Detailed route
--------------

The router ended with no violation and no antenna violation, on fourteen
threads while two other routing runs of eight threads shared the machine
for most of its time::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 512561 um.
    Total number of vias = 700752.
    Elapsed time: 2:50:45[h:]min:sec.

.. list-table::
   :header-rows: 1

   * - iteration
     - release 1.1: violations, minutes
     - ``base-2``: violations, minutes
   * - 0
     - 29,181, 21
     - 30,399, 30
   * - 1
     - 8,864, 28
     - 9,662, 36
   * - 2
     - 7,878, 25
     - 9,034, 30
   * - 3
     - 533, 17
     - 878, 21
   * - 4
     - 63, 5
     - 191, 8
   * - later
     - 0 after iteration 8 (stubborn tiles, 17 minutes)
     - 3 after iteration 9 (12 minutes), 1 from iteration 11 to 20, 0 after
       iteration 21

The counts are 4 to 15% higher in the first four iterations and the tail
is longer, with 1.1% more cells, 0.5 points more utilization, 0.4% more
wire (512,561 against 510,418 um) and 1.4% more vias (700,752 against
691,051). The times include the machine's sharing, so this run does not
measure the route's own time.

On the routed and filled database ``make check-spares`` passes (564
spares against the plan's 564, 174 ties) and ``make check-utilization``
reads 53.02%.

The routed database before the base's own ECO stage, in the stage's first
session (both corners, the project's SDC, extracted), reads setup -28.1 ps
at SS (TNS -141.5 ps) at copy 2's read address of the request table
(``raddr_in[2]``, the block's tightest path in release 1.1 too, which read
-31.5 ps there before its stage's SLVT swaps), hold +6.9 ps at FF and 68
pins over the slew limit. The base's ECO stage, which repairs these, has
not run yet.

Metal-only trial on estimates
-----------------------------

``make eco-trial`` with ``TRIAL_START`` at the routed database before the
base's ECO stage (run ``trial-1``) mapped revision 2 onto the spares and
made the patch in the ECO stage's second session, with every unchanged net
extracted and the changed nets on placement estimates::

    [INFO FLW-0184] ECO spare patch: 66 spare gates and 3 spare flops used, 5 register inputs rewired, 66 nets added, 2 revision bits moved; 202 nets to route again
    [INFO FLW-0187] setup at the slow corner on estimates: 49.2 ps into u_datapath.u_rule_engine.rule_vector\[0\]\[0\]$_SDFF_PN0_ from u_datapath.u_phase_table.g_copy[1].offset[11]$_DFF_P_/QN
    [INFO FLW-0187] setup at the slow corner on estimates: 23.7 ps into u_datapath.u_rule_engine.rule_vector\[3\]\[11\]$_SDFF_PN0_ from u_datapath.u_phase_table.g_copy[1].offset[11]$_DFF_P_/QN
    [INFO FLW-0187] setup at the slow corner on estimates: 28.7 ps into u_datapath.u_rule_engine.rule_vector\[3\]\[8\]$_SDFF_PN0_ from u_datapath.u_phase_table.g_copy[0].offset[18]$_DFF_P_/QN
    [INFO FLW-0187] setup at the slow corner on estimates: 37.0 ps into u_datapath.u_rule_engine.rule_vector\[3\]\[9\]$_SDFF_PN0_ from u_datapath.u_phase_table.g_copy[0].offset[18]$_DFF_P_/QN
    [INFO FLW-0070] ECO cells: 0 added, 0 removed, 0 resized, 0 moved, 0 swapped to a Vt twin in place

The new registers read +632.2 ps (``ahb_hrdata[16]``), +1,674.0 ps
(``early_dbid_cfg``), +859.1 and +934.4 ps (the two synchronizer stages).
These are placement estimates of the new nets, which in release 1.1 read
about 50 ps better than the routed figure on these paths, so they do not
show that the change fits. The route of the trial (186 nets to route, the
379 clock nets held) counted 856 violations after its first iteration,
against 841 in release 1.1's revision 2 route, and was stopped in its
second, so the routed, extracted and per-corner figures that decide whether the base is accepted are still
to come. The trial also ran before the base's own ECO stage, whose hold
buffers and swaps will move these paths a little.

The base's ECO stage
--------------------

``make eco`` ran on the routed database with the held-net route merged
into the committed flow (every net that keeps its wire held with its
patch rectangles; runs/eco_route_held.rst). A first run at a setup margin
of 0 ended at +0.004 ps at SS (copy 2's read address), with 44 SLVT swaps.
That leaves revision 2 nothing: its spare gates' inputs join base nets and
load their drivers, and a metal-only change cannot repair. The stage now
repairs setup to 5 ps (``ECO_SETUP_MARGIN``). At that margin the swap
sequence also traded one cell for another drive that shares its outline
(OR3x1 SLVT for OR3x2 LVT), whose pins differ, and the editing session
stopped (FLW-0065); such a trade is now taken back in the listing session
(FLW-0189), and the second run went through:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's base stage
     - ``base-2``'s stage
   * - before (SS, routed)
     - -31.5 ps
     - -28.1 ps, TNS -141.5 ps, 68 slew pins
   * - swaps to SLVT, in place
     - 21
     - 62 (1 trade to another drive taken back)
   * - new cells
     - 35 hold buffers, 1 slew buffer
     - 1 hold buffer, 1 slew buffer
   * - nets routed again
     - 105, in three attempts
     - 6 (4 changed, 2 without wire), in one attempt, verified
   * - route sessions (frames, route, verification)
     - 68.5 min
     - 8.7 min (0.2, 6.3, 2.2)
   * - whole stage, with the timing of every corner and mode
     - 83.0 min
     - 21 min
   * - after (stage's sessions, one corner and mode each)
     - setup +2.3 ps SS, hold +7.5 ps FF
     - setup +4.9 ps SS, hold +8.4 ps FF

Finishing took 5 minutes. ``make eco-verify-fault`` then moved one cell on
a net that the stage routed again (``hold12937`` on
``tap_rsp_out_flit[48]``) one site onto its neighbour in a copy of the
stage's database, and the verification refused it with 4 markers
(FLW-0151).

The base's sign-off
-------------------

``make signoff-base`` on the finished database (working build, commit
1b5c9f8's flow): 29 checks pass and the record check fails, as planned
until the record is renewed in the release clone (review R27). Its one
failing item is ``excepted_endpoints``, 11,787 against release 1.0's
11,728: the spare flops' tied inputs and the revision ties add untimed
endpoints. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - +4.9 (copy 2's read address)
     - +34.6
   * - func TT
     - +183.3
     - +19.4
   * - func FF
     - +262.9
     - +8.4 (``tap_req_in_flit[23]``)
   * - shift SS
     - +282.6
     - +34.8
   * - shift TT
     - +497.3
     - +20.5
   * - shift FF
     - +615.2
     - +10.1

Slew 0 pins over (worst 0.292 ns at SS), static IR drop VDD 2.04% and VSS
2.24%, no router violation or short, 512,590 um of wire, 112.7 mW on the
workload. Our checks on the same database (``make checks xprop``) pass:
scan (8 chains, 5,378 flops), clock (SS insertion 264.8 ps, skew 74.3 ps,
macro clocks 29.9 to 91.8 ps ahead of the registers; release 1.1: 275.7,
71.2, 23.0 to 74.8), SLVT 13.2% (12.7%), utilization 48.40% at the start
and 53.02% final (48.20%, 52.52%), clock wiring (379 clock nets unchanged
through the stage), spares (564 in 4 regions, 174 ties) and the four-state
check. Skew is 3.1 ps and the macro clocks' widest lead 17 ps worse than
release 1.1's: the tree was built again on the new placement, and neither
was tuned.
