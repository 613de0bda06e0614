Run time of a full build
========================

Release 1.1's full build (run ``release-1.1``, one ``make -j2 signoff``
from an empty build folder at commit b9f490c) took 6 h 40 min on fifteen
cores, which leaves a session no room for a second attempt. The stage
times below come from the end times of the flow's logs and of the
sign-off reports in that build.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - where the time goes
   * - synthesis
     - 6.3
     - Yosys 5.6 (revision 2's synthesis runs beside it)
   * - floorplan
     - 2.6
     -
   * - placement
     - 16.6
     - global placement 9.1, resizing 3.4, detailed placement 3.3
   * - clock tree
     - 16.2
     - tree, macro clocks, repair
   * - global route
     - 17.6
     - pin access 9.1 on four threads, routing and repair
   * - detailed route and fill
     - 130.2
     - router iterations 0 to 4: 21, 28, 25, 17, 5; 5 to 7: 6, 3, 3;
       iteration 8 (stubborn tiles): 17
   * - base ECO stage
     - 83.0
     - three route attempts, two lost (below)
   * - base finishing
     - 8.1
     -
   * - base sign-off and own checks
     - 28.0
     - runs beside revision 2's ECO stage
   * - revision 2 ECO stage
     - 88.0
     - two route attempts, one lost
   * - revision 2 finishing
     - 7.1
     -
   * - revision 2 sign-off and own checks
     - 24.4
     -

The critical path is the base up to its finishing (4 h 41 min), then
revision 2's ECO stage, finishing and sign-off (2 h 0 min). The base's
sign-off runs beside revision 2's ECO stage and is off that path.

ECO stages
----------

Each attempt of an ECO stage runs three sessions: the frames of the held
clock wiring, the detailed route and the verification of the written
database.

.. list-table::
   :header-rows: 1

   * - stage, attempt
     - frames
     - route
     - verification
     - outcome
   * - base, 1
     - 0.3
     - 7.2
     -
     - DRT-1231 at ``u_datapath.u_tap_dat_in.flit_q[24]/SE`` (net10516)
   * - base, 2
     - 0.6
     - 23.4
     - 5.9
     - corner spacing at ``_17888_``, net7525 18 nm from a trunk
   * - base, 3
     - 1.4
     - 22.9
     - 7.3
     - verified
   * - revision 2, 1
     - 4.0
     - 27.8
     -
     - DRT-1231 at ``rule_phase[2][12]/SI`` (net11914), in the router's
       third iteration
   * - revision 2, 2
     - 4.1
     - 30.6
     - 5.1
     - verified

The lost attempts cost 69 minutes, all on the critical path. Both
DRT-1231 stops and both verification findings fell on nets that the ECO
had not changed: the router had ripped them up on its own because a
marker lay near. The route sessions themselves took 23 and 31 minutes for
105 and 247 nets, because the router's worker sweeps still cover the
whole die, with every net that is not held free to move.

Detailed route
--------------

The base's detailed route is the largest single step. After iteration 0
the router counted 29,181 violations, 58% of them on M2 (end-of-line
keep-outs 8,265, shorts 3,222) and 26% on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   3222    147   1043     23    577     17    136
    eolKeepOut           0   8265      0   2096      0   1347      0    129

Iterations 1 and 2 cut the count only from 8,864 to 7,878 in 54 minutes,
with about 250 M1 spacing violations at pin access left in both, and
iteration 3 brought it to 533. On an earlier base the violations gathered
where the cell density was highest (route record at 96 entries); this
base's were not mapped. No change was made to the
detailed route for this release: a trial costs two hours, and the base
is placed again with spares in any case.

Changes for release 2.0
-----------------------

- Global routing runs on the router's fourteen threads. Its pin access
  step, which the flow runs before the global route, took 9.1 minutes on
  four threads in ``release-1.1`` and 3.9 on fourteen in run ``base-2``;
  the whole step took 10.3 minutes against 17.5.
- Revision 2 becomes a metal-only change with no repair, so its ECO stage
  loses the Vt-swap listing, the repair and the re-placement of new cells,
  and its route has only the spare connections to make (202 nets on the
  new base's global-route database, against 247 in release 1.1).
- The ECO route holds every unchanged net, not only the clock nets, with
  the router's patch rectangles (runs ``held-all-1`` and ``held-all-2`` on
  copies of release 1.1's databases, then merged into the committed flow).
- The base's ECO stage repairs setup to 5 ps instead of 0, which costs more
  SLVT swaps but no route: swaps keep their wires.

On run ``base-2`` in the working build, with these changes:

.. list-table::
   :header-rows: 1

   * - stage
     - ``release-1.1``
     - ``base-2`` and ``metal-1``
     - cause
   * - global route
     - 17.6
     - 10.3
     - pin access on fourteen threads
   * - base ECO stage
     - 83.0 (three route attempts)
     - 21 (one attempt, 6 nets routed again)
     - the held-net route; 1 hold and 1 slew buffer instead of 36
   * - base finishing
     - 8.1
     - 5
     -
   * - revision 2 ECO stage
     - 88.0 (two route attempts)
     - 96 (three attempts: 10.5, 30.7 and 25.3 minutes)
     - the first attempt stops at its iteration cap with 24 markers and
       releases 167 held nets, and the verification found one corner
       spacing after the second

The base's stage shrank because its route now moves nothing but the six
nets it changed. Revision 2's stage did not: the metal-only patch leaves
186 nets to route across the collision logic, and each route session
still sweeps the die on fourteen threads (peak 13.7 GB). Revision 2 runs
after the base's finishing and beside the base's sign-off, so it stays on
the critical path. From the stage times above, a full build would take
about 5 h 36 min (400 minutes less the four differences), above the
five-hour aim; detailed routing (130 minutes
alone in ``release-1.1``) and revision 2's route attempts are the causes
left.

No full build was run on these changes yet, so the five-hour aim is not
measured by a build of its own. Revision 2's stage ran beside the base's
sign-off, as in ``release-1.1``. Run ``base-2`` shared the machine with other runs, and its
stage times are longer than they would be alone: detailed routing's first
three iterations took 30, 36 and 28 minutes against 21, 28 and 25.
