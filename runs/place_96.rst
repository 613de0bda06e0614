Placement at 96 entries
=======================

RTL of commit 7b594d8 and flow of commit 0a7954e, ``make place``. This is
the placed database that CI rebuilds. The first placement at 96 entries
left the supply pins of 6,810 placement buffers unconnected, which the
floorplan check now catches; the rerun with ``global_connect`` after repair
gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells and area
     - 46,466, 9,215 um2 (standard cells 6,004)
   * - flops, clock gates, SLVT share at synthesis
     - 5,405 (8 in reset synchronizers), 12, 26.8%
   * - die and core
     - 200.5 x 100.3 um and 196.5 x 98.0 um, 48.2% at the start
   * - flops swapped to scan
     - 5,352 (the 8 reset-synchronizer flops stay out)
   * - placed standard cells, taps
     - 48,337 and 3,168, 6,613 um2
   * - buffers among the placed cells
     - 6,810 (synthesis and slew repair; no hold buffers yet)
   * - placed utilization, SLVT share
     - 51.8%, 15.1%
   * - slow-corner setup before repair
     - -81.0 ps, TNS -1.13 ns, 41 endpoints
   * - slow-corner setup after repair
     - 0 (+8.7 ps), ``hn_clk period_min = 1102.26``
   * - fast-corner hold (not repaired yet)
     - -6.8 ps, TNS -50.6 ps, 43 endpoints

Before repair the worst paths were the snoop-table write mask, which leaves
the LOOK stage for both snoop copies 107 um apart, and the hazard candidate
logic feeding the unchecked-hazard increment. A setup-only repair before
legalization resized 17 cells and added 7 buffers.

The tool's own lines::

    [INFO RSZ-0038] Inserted 1851 buffers in 507 nets.
    [INFO RSZ-0098] No setup violations found
    Design area 9788 um^2 51% utilization.
    hn_clk period_min = 1102.26 fmax = 907.22

A trial global route of this database (not a flow stage yet) found 3,827
overflows, almost all horizontal, at x 80 to 140 um and y 60 to 100 um, over
and just below request-table copies 1 and 2. The macros block M1 to M4, so
east-west wires over the row have only M6. Setup at that global route read
-98.8 ps before any clock tree. This congestion is the next floorplan work
and is open.

Not run here: hold repair, clock tree, routing, IR drop.

Density of the address match
----------------------------

In ``runs/units.png`` (the placement of run ``signoff-96e``, the same
database as release 1.0's) the middle of the address match, at x 10 to 40 um
and y 40 to 70 um, is placed at about half the density of the logic around
it. ``scripts/placement_density.py`` on that ``3_place.odb`` gives, in tiles
of 10 x 10 um:

.. list-table::
   :header-rows: 1

   * - tiles
     - cell area
     - wire demand (RUDY)
     - half perimeter of their nets
   * - middle of the address match
     - 21 to 28%
     - 58 to 73 um/um2
     - 13 to 26 um
   * - rest of the logic band
     - 45 to 63%
     - 15 to 50 um/um2
     - 4 to 10 um

The cells in those tiles are mostly the address match's compare and reduce
gates (OAI22x1 and OR4x1 make up 185 of the 198 cells in one tile). Their
nets reach the stored entry addresses and the look-up address on the rim of
the unit, so the tiles carry the highest wire demand of the die. The placer
runs routability driven (``GPL_ROUTABILITY_DRIVEN = 1``), and it inflates
cells in tiles whose estimated routing overflows and spreads them, which is
what the low density shows. The released placement was kept as it is: the
spare area there is routing room, not area that the block could lose. No
placement that uses it was run.
