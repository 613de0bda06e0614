Early-release room on the stored-entry registers
================================================

In run ``metal-1`` all four changed registers' worst paths share a base
trunk from ``u_phase_table.g_copy[1].offset[11]`` to the hit signal of copy
2 (``_81513_``, a NOR2x1 driving 20 loads), which arrived at 985 ps at SS
after routing. In the base that trunk ends one AND2 later at the load
enables of ``rule_stored_txn[2][*]`` and ``rule_stored_src[2][*]``, with
238 ps to spare, so the 300 ps of early-release uncertainty on the four
rule-vector registers never reached it. Revision 2 puts about 290 ps of new
logic behind it.

The flow's repairs now give the same uncertainty to the 76 clock pins of
``rule_stored_txn`` and ``rule_stored_src`` (``flow/scripts/rule_margin.tcl``).
Run ``margin-grt`` took the working build's synthesis and floorplan of
``base-2`` through placement, the tree and global route with it, four
threads throughout, and the cluster spares of ``base-2``. Both columns are
timed at SS on placement estimates with the tree's latencies:

.. list-table::
   :header-rows: 1

   * - figure
     - ``base-2``
     - ``margin-grt``
   * - after the tree, trunk at ``_81513_/Y``
     - 938.5 ps
     - 914.1 ps
   * - after global route, trunk at ``_81513_/Y``
     - 938.5 ps (NOR2x1)
     - 890.7 ps (NOR2x2)
   * - after global route, slack into the stored-entry registers
     - +300.7 ps
     - +334.2 ps
   * - global route repair: resized, buffers, hold buffers
     - 55, 10, 244
     - 109, 27, 228
   * - after global route: cells, SLVT, cell area
     - 50,926, 6,672, 6,838.2 um2
     - 50,927, 6,665, 6,839.1 um2
   * - overflow, flow's setup after repair
     - 0, +10.16 ps
     - 0, +10.00 ps

The trunk came out 48 ps earlier for about 1 um2 of cell area. At
placement, with ideal clocks, the margin moved it by 6 ps only, because the
trunk then had 337 ps to spare; the tree's skew takes that away. The run
was not routed, and revision 2 was not mapped onto it.

All three mends at placement
----------------------------

Run ``combined-place`` placed ``base-2``'s netlist at commit d9bc663, with
the spare band and the stored-entry margin together (four threads), and
mapped revision 2 onto its spares with the path-aware mapping
(``make eco-spares`` on a netlist written from its ``3_place.odb``)::

    [INFO FLW-0171] 4 early-release registers and 76 stored-entry registers timed with 330 ps of setup uncertainty for the repair
    [INFO FLW-0052] spares collision: 244 cells in 78 groups at a 3.0 um pitch from (120.2, 42.0) to (173.3, 38.7), from 58 cells spread 20.7 x 8.9 um

The chains from ``_41239_`` into the four registers hold 79.0 to 85.7 um of
wire against 73.5 to 76.1 um straight (``rule_vector[3][11]``: 81.5 um;
``metal-1`` on the routed cluster base: 125.6 um at placement), the 66 new
nets 921.5 um (1,132.7 um), and each gate lies at most 40.8 um from its
ideal place. One stage of the ``[3][9]`` chain still took an AND3x1. The
run was not taken further than placement.
