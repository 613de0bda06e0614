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
