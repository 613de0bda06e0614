Revision 2 in metal only on base-2
==================================

Run ``metal-1`` made revision 2 (interface specification, Revision 2:
early DBID release) as a metal-only change on the routed, ECO-repaired base
of run ``base-2``, before that base was accepted (review R23). It is
``make eco-db`` followed by ``make eco-signoff`` in the working build, with
the committed flow of commit 1b5c9f8. It served as the trial on a copy of
the routed base: the ECO stage copies the base's database, maps the patch
onto its spares, routes the changed nets through the held-net route,
extracts, and times every corner and mode, as the trial does.

Revision 2 misses setup at SS by 6.2 ps into one of the four changed
registers, so sign-off fails it, and by the plan the base is mended and
placed again before it is accepted. Everything else that the metal-only
revision needs passed in the same run, the frozen base layers among it.

.. image:: metal_1.png

The nets that revision 2 changed over the base (``make picture-eco`` on the
databases of ``metal-1``): the collision logic in the middle of the logic
band, the AHB read logic by the east edge, and long nets between them. The
picture draws no spare cell apart from the base's cells.

The patch
---------

The netlist patch used 66 spare gates (one of them the BUFx2 behind
``ahb_hwdata[16]``) and the three named spare flops, rewired five register
inputs and moved two revision ties' loads. No cell was added, removed,
moved, resized or swapped::

    [INFO FLW-0184] ECO spare patch: 66 spare gates and 3 spare flops used, 5 register inputs rewired, 66 nets added, 2 revision bits moved; 202 nets to route again
    [INFO FLW-0070] ECO cells: 0 added, 0 removed, 0 resized, 0 moved, 0 swapped to a Vt twin in place

.. list-table:: Spares used, by region
   :header-rows: 1

   * - region
     - used
     - of
     - kinds
   * - collision (SLVT)
     - 55
     - 244
     - OR3 10, AND3 8, INV 8, AND2 6, OR2 5, NAND2 5, OA211 3, AOI211 2,
       NOR2 2, AO22 2, AO21, AOI21, OAI21, OA21 1 each
   * - ahb (LVT)
     - 10
     - 74
     - OR3 2, AO21 2, AND3 2, NOR2, INV, BUFx2, AO22 1 each
   * - sync (LVT)
     - 1
     - 26
     - INV
   * - named flops
     - 3
     - 3
     - ``early_dbid_cfg``, ``u_cdc.u_static_sync.first_stage[15]``,
       ``data_out[15]``
   * - grid
     - 0
     - 220
     -

Each new gate's spare lies on average 11.9 um from the place that release
1.1's patch gave that gate (the mean of the base cells that it joins), and
at most 82.6 um (an OA211 of the AHB read logic, for which the AHB region
held no OA211, so it took one of the collision region). These distances
are measured by the same rule on this base, not against release 1.1's
coordinates, which lie on another placement. The 66 new nets hold 1,222.5
um of wire after routing (1,132.7 um of half perimeter at placement), and
the 186 routed nets that the patch changed hold 3,147.7 um.

Route
-----

The held-net route took three attempts. The first stopped at its
iteration cap with 24 markers, and released the 167 held nets in and near
them. The second routed 307 nets again, and the verification found one
corner spacing on M2 between ``_13131_`` and the held net ``net7439``. The
third verified::

    [INFO FLW-0153] 306 nets routed again, checked in 1 boxes of 6743 um2
    [INFO FLW-0145] 474 markers on the die, 27 with a net routed again, 0 found again in their own box
    [INFO FLW-0150] the route is verified

Sign-off counts 304 nets routed again. The whole stage took 96 minutes
(route sessions 10.5, 30.7 and 25.3), against 88 for release 1.1's
revision 2 with new cells.

Timing
------

.. list-table:: Sign-off, both revisions (ps)
   :header-rows: 1

   * - mode, corner
     - base setup
     - base hold
     - revision 2 setup
     - revision 2 hold
   * - func SS
     - +4.9
     - +34.6
     - -6.2
     - +34.3
   * - func TT
     - +183.3
     - +19.4
     - +183.3
     - +19.3
   * - func FF
     - +262.9
     - +8.4
     - +263.0
     - +8.4
   * - shift SS
     - +282.6
     - +34.8
     - +282.4
     - +34.7
   * - shift TT
     - +497.3
     - +20.5
     - +497.2
     - +20.4
   * - shift FF
     - +615.2
     - +10.1
     - +615.1
     - +10.0

.. list-table:: Changed registers, setup at SS (ps)
   :header-rows: 1

   * - register
     - base
     - revision 2, placement estimate
     - revision 2, routed
   * - ``rule_vector[0][0]``
     - +305.0
     - +49.2
     - +22.1
   * - ``rule_vector[3][8]``
     - +332.5
     - +35.7
     - +16.1
   * - ``rule_vector[3][9]``
     - +305.3
     - +45.7
     - +16.9
   * - ``rule_vector[3][11]``
     - +379.6
     - +23.7
     - -6.2

The routed figures are 20 to 30 ps below the estimates, as R23 warned.
Base paths lost slack under the spares' extra pin loads too, at SS
``rec_data[77]`` from +7.0 to +0.9 ps, ``wmask_in[61]`` of snoop copy 1
from +5.6 to +2.2 ps and copy 2's ``raddr_in[0]`` from +5.7 to +4.2 ps, so
the base stage's 5 ps of setup margin was about used up.

The failing path, routed, at SS::

    _81513_/Y (NOR2x1_ASAP7_75t_L)          fanout 21  16.9 fF  slew 165 ps  arrives  984.9
    spare_collision_AND2x2_8     (105.3, 47.8)     +54.6
    spare_collision_OA211x2_2    (117.4, 36.2)     +50.3
    spare_collision_AND3x2_1     (129.2, 42.1)     +27.0
    spare_collision_AND3x2_3     (123.2, 48.1)     +30.9
    spare_collision_AOI211x1_1   (128.7, 38.9)     +49.2   slew 109 ps
    spare_collision_AND3x2_2     (131.6, 42.4)     +64.6   10.4 fF, 41 um to the register
    rule_vector[3][11]/D         (173.0, 36.7)     arrives 1277.4, required 1271.2

Two causes stand out:

- The collision spares stand in a cluster around the fan-in of the four
  registers, at (120.2, 42.0) with a spread of 20.7 by 8.9 um, while the
  four registers stand 50 um east of it and the mapper's ideal places on
  these paths reach x = 155 um. The chain therefore turns back on itself
  between x = 117 and 132 and ends with a 41 um net into the register.
- The base part of the path, from ``g_copy[1].offset[11]`` to ``_81513_``,
  is not in the four registers' fan-in in the base, so the 300 ps
  early-release margin never covered it. It arrives at 985 ps and ends in
  a NOR2x1 driving 21 loads.

Other checks
------------

Sign-off's frozen check passes with ``base_layers``, ``placement``,
``clock_tree`` (no exception), ``pins``, ``pin_order``, ``outline`` and
``ports`` all unchanged, and layers V7 to M9 unchanged. Equivalence proves
every output, register and macro input against the patched RTL's
synthesis. Crossings passes with the named synchronizer pair
(``synchroniser/early_dbid_cfg``, 18 crossings). DRC, LVS (metal trace),
routing, slew (worst 0.292 ns), IR drop (VDD 2.04%, VSS 2.24%), power
(112.7 mW), gate simulation, bench, coverage and mutants pass. The goals
check fails on setup as above, and the record check on
``eco_cells_added_or_moved`` (0 against release 1.0's 122) and
``excepted_endpoints``, which are renewed in the release clone (R27).
Sign-off's count of removed cells reads 2, while both databases hold
124,637 instances; we take these to be the two revision ties that lost
their only load, but did not trace it.

Our checks on revision 2 (``make eco-checks``) pass: scan, clock (the
same insertion and skew as the base), SLVT 13.2%, utilization, clock
wiring (379 clock nets unchanged, no leaf excepted) and spares (564 in
four regions, 69 used, each used pin on the net that the patch lists).

Mend
----

Three changes for the next base followed this run, each judged before
routing: the collision spares stand in a band from their fan-in to the four
registers (runs ``band-place`` and ``cluster-place``,
``runs/spare_band.rst``), the spare mapping gives the stages of the deepest
paths their spares first so that each chain runs one way
(``runs/spare_map_paths.rst``), and the 76 stored-entry registers at the
end of the shared trunk get the early-release uncertainty too (run
``margin-grt``, ``runs/margin_stored.rst``). None of them is routed yet.
The base is to be placed, routed and trialled again with all three.
