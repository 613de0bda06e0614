ECO route with every untouched net held
=======================================

The ECO stage routes the nets that an edit or a repair changed on the
routed base. Up to release 1.1 it held only the clock nets: they became
special nets with their own shapes, so the router could not move them, and
every other net kept its wire as ordinary routing. In run ``release-1.1``
the two ECO stages took 80 and 86 minutes, with five route attempts of 25 to
35 minutes, and three of them were lost (two to DRT-1231 on untouched nets,
one to a marker and a net too near a trunk that the verification found).
The stage now holds every net that keeps its wire, and the router routes
only the nets without wire. Runs ``held-all-1`` (revision 2) and
``held-all-2`` (base) were made at commit 5d39fcd.

Cause
-----

The router rips and reroutes any ordinary net near a marker. With about
50,000 untouched nets left ordinary, it routed 106 of them again on
revision 2 and 30 on the base, and those nets are where release 1.1 met
DRT-1231 (``net10516``, ``net11914``: pins of ripped nets without an access
point in the worker that took them) and the late markers. Each of the
first two iterations also initialised every worker of the die with all
those nets: 108 processor-minutes an iteration on revision 2 at 14 threads.

Holding the other nets exposed two faults that the held clock nets already
had:

- ``dbWirePathItr`` skips the ``RECT`` entries of a wire, which the router
  writes for its patches. The held wiring of revision 2 lacked 103,750
  patches on 32,978 nets, and the router routed over some of them without
  a marker. The corner spacing between ``_17888_`` and a held clock leaf in
  release 1.1, whose cause was not traced, lies against such a patch of the
  leaf (M3, 137196 43675 137214 43681).
- The router counts no marker between two fixed shapes. A held wire over a
  pin of a new cell is such a pair: the D pin of the new flop
  ``early_dbid_cfg`` has an M2 shape under the held M2 wire of ``net874``.
  The router ended at zero and the verification found 17 markers against
  6 such nets (trial ``held-trial-c``).

Fix
---

- Every net with a wire that the ECO did not change is held for the route
  (``eco_hold_wiring``): its wire is detached, its segments, vias and
  patches become special wiring, and its guides are kept aside. After the
  route each net gets its own wire back and its signature is compared, as
  for the clock nets before. The rule frames around clock rule shapes,
  the keepouts and the access-point clearing are unchanged.
- Held signal nets whose M1, V1 or M2 shapes come within the layer's
  spacing of a changed cell's pins or obstructions are released before the
  first route (``eco_blocked_nets``, 5_5_eco_blocked.txt). A released net
  keeps its wire, and the router may move it.
- With every neighbour held, the router ends after iteration 6. The held
  signal nets named in its remaining markers, and those with a shape on the
  marker's layer within 0.2 um of one, are released for the next attempt
  (5_5_eco_released.txt), which runs to 64 iterations. A marker against a
  held clock net gets a keepout. The lists only grow, and an attempt that
  adds nothing stops the stage with FLW-0073.
- The verification also releases a held signal net that takes part in a
  confirmed marker.
- The frames session checks only around frames within 1 um of released
  wiring, since only there can a frame meet wiring that the router may
  move. With no net released it checks nothing.

Holding 50,355 nets with 1,361,979 shapes took 58 s and releasing them 28 s
in Tcl. Python odb was not faster: on 5,000 nets it took 2.1 s for the
signatures and 3.6 s for the conversion, against 1.6 s and 5.6 s in Tcl.

Runs
----

All runs started from release 1.1's own files: ``5_5_eco_placed.odb``,
``5_5_eco_changed.txt``, ``5_3_fillcell.odb`` (the verification's start)
and ``5_route.sdc`` of each revision, copied from run ``release-1.1``.
The lists of later attempts (ripped nets, verification nets, keepouts,
dropped frames) were left out, so each run started as attempt 1 would.
The three sessions ran through ORFS's ``run`` target with the scripts and
settings of the recipe's loop, on 8 threads (release 1.1 used 14).

Revision 2, ``held-all-1``::

    [INFO FLW-0163] 8 held nets meet the shapes of changed cells and are released: _05210_ _05227_ _05325_ _37523_ _37528_ net871 net874 {rule_enable_cfg\[2\]}
    [INFO FLW-0140] 233 changed nets, 247 to route, 50347 nets held (375 clock nets), 8 released (8 on changed cells)
    [ERROR FLW-0159] 19 routing violations left, 59 held nets released for the next attempt (11 in the markers): ...
    [INFO FLW-0155] 6940 frames, 2646 near released wiring, 59 markers around them, 16 with a frame among their sources, 9 frames left out
    [INFO FLW-0133] 50288 held nets released with their wiring unchanged
    [INFO FLW-0139] nets routed again: 233 changed by the ECO, 14 that came without wire and 48 released
    [INFO FLW-0150] the route is verified

Base, ``held-all-2``::

    [INFO FLW-0163] 0 held nets meet the shapes of changed cells and are released:
    [ERROR FLW-0159] 3 routing violations left, 18 held nets released for the next attempt (3 in the markers): ...
    [INFO FLW-0133] 50408 held nets released with their wiring unchanged
    [INFO FLW-0139] nets routed again: 72 changed by the ECO, 0 that came without wire and 10 released
    [INFO FLW-0150] the route is verified

Minutes per session, from the logs' times:

.. list-table::
   :header-rows: 1

   * - session
     - revision 2, ``release-1.1``
     - revision 2, ``held-all-1``
     - base, ``release-1.1``
     - base, ``held-all-2``
   * - frames, attempt 1
     - 4.0
     - 1.6
     - 0.3
     - 0.4
   * - route, attempt 1
     - 27.8, DRT-1231
     - 22.4, 19 violations left
     - 7.1, DRT-1231
     - 6.8, 3 violations left
   * - frames, attempt 2
     - 4.0
     - 4.4
     - 0.6
     - 0.9
   * - route, attempt 2
     - 30.6, no violation
     - 27.6, no violation
     - 23.3, no violation
     - 9.2, no violation
   * - verification, attempt 2
     - 5.0, verified
     - 6.2, verified
     - 5.8, 1 marker, 3 places near a trunk
     - 3.5, verified
   * - frames, route, verification, attempt 3
     -
     -
     - 1.3, 22.9, 7.2, verified
     -
   * - all attempts
     - 71.4
     - 62.2
     - 68.5
     - 20.7

The router in the last attempt of each run:

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2, ``release-1.1``
     - revision 2, ``held-all-1``
     - base, ``release-1.1``
     - base, ``held-all-2``
   * - pin access, pins worked
     - 3:22, 183,257
     - 2:39, 143,330
     - 2:13, 177,425
     - 1:28, 38,335
   * - iteration 0, elapsed and processor time
     - 11:39, 108 min
     - 4:35, 32 min
     - 8:14, 100 min
     - 2:17, 14 min
   * - violations by iteration
     - 841, 126, 69, 5, 2, 2, 0
     - 579, 145, 96, 32, 22, 22, 6, 6, 1, 1, 1, 0
     - 254, 13, 8, 0
     - 138, 10, 4, 0
   * - peak memory of the route session
     - 24.3 GB
     - 18.7 GB
     - 24.1 GB
     - 8.1 GB

Nets routed again, from 5_5_eco_routed.tsv:

.. list-table::
   :header-rows: 1

   * - cause
     - revision 2, ``release-1.1``
     - revision 2, ``held-all-1``
     - base, ``release-1.1``
     - base, ``held-all-2``
   * - changed by the ECO
     - 233
     - 233
     - 72
     - 72
   * - came without wire
     - 14
     - 14
     - 0
     - 0
   * - no access point, verification
     - 1, 0
     - 0, 0
     - 1, 2
     - 0, 0
   * - routed again by the router on its own
     - 106
     -
     - 30
     -
   * - released and moved by the router
     -
     - 48 of 67
     -
     - 10 of 18
   * - total
     - 354
     - 295
     - 105
     - 82

The released nets on revision 2 are the 8 on changed cells, all of which
moved, and 59 after the first attempt's markers. ``scripts/eco/rerouted_nets.py``
on DEFs written from ``5_3_fillcell.odb`` and ``5_route.odb`` finds exactly
the stage's classes: on revision 2 173 nets differ (111 changed, 48
released, 14 without wire), 122 are new and 19 gone; on the base 46 differ
(36 changed, 10 released) and 36 are new. A separate comparison of the
wire words in ``5_5_eco_placed.odb`` and ``5_route.odb`` found the same
wiring and rule on every net outside the list: 50,307 of 50,307 on
revision 2 and 50,416 of 50,416 on the base. The verification's clearance
measure found no held clock net changed and no new place nearer a trunk
than its rule on either revision.

The stage's extraction and corner sessions (``eco_report.tcl``,
``eco_corners.sh``) were run on both results. These are the stage's
figures, not sign-off's:

.. list-table::
   :header-rows: 1

   * - ``func``
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - revision 2, ``release-1.1``
     - +1.2 ps
     - +194.4 ps
     - +272.3 ps
     - +19.4 ps
     - +13.4 ps
     - +7.5 ps
   * - revision 2, ``held-all-1``
     - +0.2 ps
     - +193.9 ps
     - +271.4 ps
     - +19.0 ps
     - +13.9 ps
     - +7.7 ps
   * - base, ``release-1.1``
     - +2.3 ps
     - +194.2 ps
     - +272.0 ps
     - +18.9 ps
     - +13.4 ps
     - +7.5 ps
   * - base, ``held-all-2``
     - +2.3 ps
     - +194.2 ps
     - +272.0 ps
     - +18.9 ps
     - +13.3 ps
     - +7.5 ps

The worst setup on revision 2 is the same path as in release 1.1
(``look_alloc_entry[4]`` to copy 2's ``raddr_in[5]``). None of its 19 nets
was routed again in either run, so its loss of 1.0 ps comes from wiring
nearby. The ``shift`` figures moved by at most 0.4 ps.

Trials
------

The first two trials ran from the working tree before commit 3493ad8,
whose route differed from it as listed.

- ``held-trial-a``: every net held, no patches, only the nets named in the
  markers released, 64 iterations. On revision 2 the router stayed at 45
  or 46 violations from iteration 4 to 6 (561, 141, 83, 47, 46, 45, 45),
  and its stubborn-tile iterations took 7.6 and 5.1 minutes, for 17 and
  then 14 violations. It was stopped in iteration 11, 33 minutes in.
- ``held-trial-b``: as ``held-trial-a`` with 7 iterations for every
  attempt. Three routes (17, then 1 violation left, then none) and a
  verification that found 32 markers, shorts on M2 against the missing
  patches. A fourth route and its verification (5 markers) followed,
  and the run was stopped after about two hours.
- ``held-trial-c``, at commit 3493ad8: patches held and neighbours
  released. 42 violations left, 130 nets released, the second route to
  zero, and the verification's 17 markers against held wires over new
  cells' pins. It was stopped in the third route.

In ``held-trial-b`` the frames session with 14 released nets found 9
markers over 6,304 frames and none with a frame among its sources, which
agrees with the router's checker skipping pairs of fixed shapes.

Checks seen to fail
-------------------

In test sessions on revision 2's placed database, each with one bad input:

- a wire added to a held net before the release:
  ``[ERROR FLW-0132] 1 held nets changed during the route, among them net874``;
- the new flop moved onto a held clock wire:
  ``[ERROR FLW-0162] a changed cell meets the held clock net clknet_0_hn_clk_regs``;
- the same flop turned to R90:
  ``[ERROR FLW-0161] cell early_dbid_cfg$_SDFFE_PN1P_ has orientation R90``;
- a router report with one marker away from any held net, run through the
  route session's fall-back:
  ``[ERROR FLW-0073] 1 routing violations left after the ECO, none with a held net that can be released or a new keepout``,
  with no retry file written.

The fall-back itself (FLW-0159) and the verification's release of held
nets (FLW-0152) ran in the runs above.

What failed or was not run
--------------------------

- The first route failed on both revisions, as designed, and each failure
  costs pin access and two sweeps of the die. On revision 2 that is still
  22 minutes, so the stage gains 9 minutes there against 48 on the base.
  The router sweeps every worker of the die in iterations 0 and 1 however
  few nets it routes, and ``detailed_route`` offers no region.
- Pin access works only near the nets that the router may route: 14,279
  pins in 6 s in the base's first attempt. Revision 2's first attempt, with
  255 nets to route or released, still worked through 122,261 pins in 2:55. The cause was
  not traced.
- The released nets' frames made revision 2's second frames session take
  4.4 minutes (2,646 of 6,940 frames near released wiring).
- Revision 2's setup at SS fell from +1.2 to +0.2 ps at the stage's own
  extraction. Finishing, GDS and sign-off were not run on either result.
- The edit session (``eco_apply.tcl``) was not run again, so the
  legalisation's view of held clock shapes, which now includes their
  patches, was not exercised. A new build can place new cells differently
  from release 1.1.
- The sessions ran from a script that repeats the recipe's loop; ``make
  eco`` and ``make eco-db`` were not run. A 14-thread detailed route of
  another build ran on the machine during most of the revision 2 runs, so
  its times are high.
- DRT-1231 did not occur, so its handling ran on no real case here.
