ECO stage on the routed database
================================

The ECO stage now adds, resizes and moves cells on the routed and filled
database (``5_3_fillcell.odb``) and routes again only the nets that changed.
It replaces the stage described in the route record (section "ECO stage"),
which could only swap cells for their SLVT twins. Both runs below start from
the routed database of ``route-96c`` and ran on six threads.

The stage runs three sessions:

- ``eco.tcl`` extracts the database as routed, reports setup, hold and slew,
  and lists the Vt swaps that mend setup. It writes no database, because
  extraction drops the router's patches.
- ``eco_apply.tcl`` makes the swaps, reads that SPEF, removes the fillers and
  opens the global router in incremental mode. It then sources the edit
  script named by ``ECO_EDITS_TCL``, if any, and runs the repair in
  ``eco_repair.tcl`` (design rules, then setup by Vt swap and sizing, then
  hold with a margin of 5 ps). ``eco_route.tcl`` legalises new and resized
  cells with every other cell locked, closes the incremental global route,
  strips the wires of each net whose pins changed or moved, runs the
  detailed router, and puts the fillers back.
- ``eco_report.tcl`` extracts the result and reports the same figures.

Guides and wires
----------------

The routed database holds guides for every routed net (49,256 of 49,256).
After ``global_route -end_incremental`` every routed or changed net still had
guides, so the failure that the route record describes (guides only for the
rerouted nets) does not occur when the router is opened on the routed
database itself. The stage checks this before the detailed router and stops
if a routed or changed net has none.

The global router also destroys the wires of every net that it marked dirty,
whether or not the net's pins moved (``GlobalRouter::updateDirtyNets``). A Vt
swap made inside incremental mode marks the cell's nets dirty, so the nets
of swapped cells lost their wires too. In trial ``eco-96c-a`` the repair made
its 33 swaps in incremental mode, and the router's first iteration ended
with five times the violations of ``eco-96c-b``, where the 45 swaps are
made before the router is opened. The trials differ in one more point:
``eco-96c-a`` stripped the changed nets' wires before the incremental global
route, so the global router still counted them as used, and ``eco-96c-b``
strips them after it::

    eco-96c-a  [INFO DRT-0199]   Number of violations = 1355.
    eco-96c-b  [INFO DRT-0199]   Number of violations = 268.

In a test that made the 45 swaps with plain ``swapMaster`` before the
router was opened, and then inserted one buffer in incremental mode, 3 of
the 49,256 routed nets lost their wires. The repair itself cannot run
there, since ``repair_timing`` then crashes in
``GlobalRouter::addDirtyNet``, so the first session lists the swaps and the
second makes them.

``insert_buffer -load_pins`` without ``-buffer_name`` and ``-net_name``
crashes (``Signal 11`` in ``odb::_dbBlock::makeNewInstName``). With both
names, the fallback for hold endpoints that the repair leaves behind put one
buffer in front of each of 12 endpoints below 2 ps and took hold from
-6.8 to +3.9 ps (estimate) in a test session. The stage uses it at the
hold margin. In ``eco-96c-b`` the repair left no such endpoint.

Run eco-96c-b
-------------

The repair on the routed database::

    [INFO FLW-0060] routed: setup WNS -71.1 ps, TNS -1157.2 ps, hold WNS -6.8 ps, 45 slew and 0 capacitance violations
    [INFO FLW-0066] 45 cells swapped to their SLVT twins
    [INFO RSZ-0038] Inserted 18 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    [INFO FLW-0060] after the hold repair: setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 5.1 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0070] ECO cells: 37 added, 0 removed, 0 resized, 0 moved, 0 swapped to a Vt twin in place
    [INFO FLW-0071] ECO nets: 65 changed, 65 to route

The legaliser placed the 37 new cells with a largest move of 5.2 um, and no
other cell moved. Only the 65 changed nets were left without wires.

.. list-table::
   :header-rows: 1

   * - figure
     - before (extracted)
     - after the repair (new nets estimated)
   * - setup WNS, SS (ps)
     - -71.1
     - +0.7
   * - setup TNS (ps)
     - -1,157
     - 0
   * - hold WNS (ps)
     - -6.8
     - +5.1
   * - pins over the slew limit, SS
     - 45
     - 0
   * - cells and taps (um2)
     - 6,736.7
     - 6,741.4
   * - cells added
     -
     - 37 (18 on 9 slew nets, 19 for hold)
   * - cells swapped in place, resized, moved
     -
     - 45, 0, 0
   * - nets routed again
     -
     - 65

The area after the repair was measured on the pre-router database of
``eco-96c-a``, which added the same 37 buffers.

The detailed router:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - memory
   * - pin access
     - 4 min 51 s
     - 3.0 GB
   * - track assignment
     - 27 s
     - 3.9 GB
   * - iteration 0
     - 27 min 27 s, 268 violations
     - 19.6 GB (peak 21.4 GB)
   * - iteration 1
     - stopped at 20% after 5 min 31 s
     - 20.8 GB

While any net of the block keeps its wires, the router's first three
iterations run in incremental mode and each works through every tile of the
die. The routed nets are kept, but each tile is still loaded and checked:
iteration 0 used 2 h 33 min of processor time, against 3 h 45 min for the
first iteration of the full route of ``route-96c``. The run was stopped 40
minutes into the router, in iteration 1. Most violations of iteration 0 lay
on M2 and M3 (89 spacing on M2 and 63 shorts on M2 and M3, out of 268).
``eco-96c-a`` had brought its count from 1,355 down to 774 at 60% of
iteration 1 before it was stopped too.

The first session took 140 s and 2.2 GB (``/usr/bin/time -v``). The
extraction session, run on the database of the previous stage, took 128 s
and 1.7 GB.

Edits
-----

A scratch edit script inserted 15 buffers along the worst setup path and
three scan flops on the clock leaf ``clknet_leaf_178_hn_clk_regs``. The
stage then counted 55 cells added and 98 nets to route, among them the
clock leaf, which lost its wires and got 84 new guides. That session was
stopped before the detailed router, so the edit path is checked only up to
the global route.

Checks of the stage
-------------------

Each of the stage's two checks was seen to stop the editing session on a
bad input, in test sessions that changed only that input:

- one routed net (``_00203_``) stripped of its 35 guides after the global
  route: ``[ERROR FLW-0072] 1 nets have no guides, among them _00203_``;
- a router report holding one violation:
  ``[ERROR FLW-0073] 1 routing violations left after the ECO``.

What failed or was not run
--------------------------

- The sessions ran through ORFS's ``run`` target with the scripts and
  settings of the flow's ``eco`` target, on six threads and a copy of the
  routed results. The ``eco`` target itself was not run.
- No ECO run reached the end of the detailed router, so no ``5_route.odb``
  came out of the new stage and the router's violation count at the end is
  unknown. Fill, extraction after the ECO, the finish stage, GDS and sign-off
  were not run on it.
- The setup, hold and slew figures after the repair rest on placement
  estimates for the 65 new nets. They were not extracted.
- At six threads the three incremental iterations alone come to about
  80 minutes (estimate, three times iteration 0). The stage gives its
  editing session the router's thread count (``ROUTE_CORES``). Its run time
  at that count was not measured.
- ``eco_report.tcl`` was checked on the database of the previous stage
  (setup +0.7 ps, hold -6.8 ps, 45 slew violations, as that stage's own
  log), not on a database of the new stage.
- The DRT-1231 case (a pin without an access point on an untouched net) did
  not occur and is not handled by the stage.
- The setup repair that sizes cells, and the hold fallback inside the stage,
  had nothing to do in ``eco-96c-b`` and so ran on no real miss.
