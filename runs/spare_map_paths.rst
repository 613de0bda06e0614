Spare mapping along the rule-vector paths
=========================================

On ``band-place`` revision 2's chain from ``_41239_``'s driver to
``rule_vector[3][11]`` ran 100.3 um through its spares against 76.3 um in
a straight line, and turned back twice. The mapper placed every gate at the
mean of what it joins and then gave each kind its spares by distance from
that place. The chain's side inputs come from the OR trees and comparators
to the west and north, so every stage's mean stayed west of x = 141. Of the
four AND3x2 spares, one went to an AND3 off the rule-vector chains and one
stayed unused, while the chain's two middle AND3 stages took AND3x1.

What changed
------------

- ``eco/spare_map.py`` takes ``--late``, base nets that start the worst
  paths. ``eco/eco.mk`` gives it ``_41239_`` (``ECO_LATE_NETS``), where the
  worst path of ``metal-1`` entered the new logic.
- Each gate's deepest inputs are counted in stages from the cone's inputs,
  with a late net deeper than any path inside the cone. Followed back from
  the four registers they give 10 stages: AND2, OA211, AND3, AND3, then
  AOI211 to the AND3 of ``[3][11]`` and the AND2s of ``[3][8]`` and
  ``[3][9]``, and NAND2 to the AND3 of ``[0][0]``.
- For its ideal place a stage weighs its deepest input, and its loads on
  the deepest paths, twice as much as all its side inputs together.
- The stages take their spares first, by the wire along the paths instead
  of the distance from the ideal place. A leg counts once for every changed
  register behind it, a side input a tenth, and an x1 spare where the kind
  has x2 costs 25 um. A spare anywhere in the box between a stage's
  neighbours adds no path wire, so the paths run one way. The stages form a
  tree from ``_41239_``, and the cost is minimized exactly over that tree.
  Single moves and swaps then settle any spare taken twice.
- The other gates' ideal places are computed again with the stages on
  their spares. The other gates are then assigned as before, by bottleneck
  and then least total cost.
- The Yosys ``sat`` proof of the mapped cone and the report are unchanged.
  The report adds the stages (``chain`` in the path column) and two lines::

    deepest paths: 10 stages, 429.9 um of path wire and penalties after 1 moves
    gates off the deepest paths: worst 39.85 um, mean 15.54 um from the ideal place over 56 gates

With a side share of a quarter, ``_093_`` (the second AND3, which drives two
stages) went back west onto an AND3x1 and the ``[3][11]`` chain was 84.0 um.
A tenth and a twentieth give the same mapping.

Runs
----

Every run maps the same cone and spare sites before and after the change
and differs from the others only in the mapper. The wire figures come from
``scripts/eco/spare_chains.py`` on the patch data. Wire is the half
perimeter of each new net, and a chain is the Manhattan sum of its legs
between cell centres, from ``_41239_``'s driver to the register's D pin. Of
the several paths from ``_41239_`` to a register, the one with the most
stages is counted.

- ``map-band-before`` is the mapper at commit da706e9 on ``band-place``'s
  spare sites and cone. Its report matches ``band-place``'s line for line
  below the cone's file name.
- ``map-band-after`` is the changed mapper on the same inputs.
- ``map-cluster-after`` is the changed mapper on the working build's spare
  sites and cone, with the collision spares in the cluster. The mapper at
  da706e9 on those inputs reproduces the working build's report, which is
  the before column.

.. list-table::
   :header-rows: 1

   * - figure
     - ``map-band-before``
     - ``map-band-after``
     - cluster, da706e9
     - ``map-cluster-after``
   * - distance from the ideal place, worst and mean over 66 gates (um)
     - 39.9, 15.3
     - 39.9, 16.0
     - 82.6, 11.9
     - 82.6, 13.1
   * - the same, the 56 gates off the deepest paths (um)
     - 39.9, 16.7
     - 39.9, 15.5
     - 82.6, 12.5
     - 82.6, 12.2
   * - new wire in total (um)
     - 951.2
     - 941.7
     - 1,132.7
     - 1,070.0
   * - of it on the rule-vector paths (um)
     - 741.3
     - 731.7
     - 835.6
     - 773.0
   * - chain to ``rule_vector[0][0]``, straight 74.3 (band), 73.7 (cluster)
     - 99.4
     - 81.4
     - 116.2
     - 112.7
   * - chain to ``rule_vector[3][8]``, straight 73.7
     - 99.9
     - 79.7
     - 133.6
     - 99.2
   * - chain to ``rule_vector[3][9]``, straight 73.7 (band), 74.4 (cluster)
     - 103.6
     - 80.7
     - 117.0
     - 82.6
   * - chain to ``rule_vector[3][11]``, straight 76.3 (band), 76.6 (cluster)
     - 100.3
     - 82.3
     - 125.6
     - 91.2
   * - rule-vector path gates on x2 spares, of 54
     - 32
     - 36
     - 32
     - 32

The stages sit away from their ideal places on purpose, so the mean
distance over all 66 gates rises. The gates off the deepest paths come out
nearer to their own ideal places than before. The 12 gates of the AHB and
synchronizer logic took the same spares as before.

Spares of the stages:

.. list-table::
   :header-rows: 1

   * - stage
     - ``map-band-before``
     - ``map-band-after``
     - cluster, da706e9
     - ``map-cluster-after``
   * - ``_089_`` AND2
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
   * - ``_091_`` OA211
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
   * - ``_092_`` AND3
     - x1 SLVT
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
   * - ``_093_`` AND3
     - x1 SLVT
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
   * - ``_096_`` AOI211, x1 only
     - x1 SLVT
     - x1 SLVT
     - x1 SLVT
     - x1 SLVT
   * - ``_111_`` AND3 into ``[3][11]``
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
   * - ``_097_``, ``_098_`` AND2 into ``[3][9]``, ``[3][8]``
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
     - x2 SLVT
   * - ``_094_`` NAND2
     - x1 SLVT
     - x2 SLVT
     - x1 SLVT
     - x2 SLVT
   * - ``_121_`` AND3 into ``[0][0]``
     - x2 SLVT
     - x1 SLVT
     - x1 SLVT
     - x2 SLVT

The band holds four AND3x2 spares for four AND3 stages, but no order of
them keeps every path one way. ``map-band-after`` puts the x1 on ``_121_``,
whose only load is ``rule_vector[0][0]`` 2.6 um away.

The chain into ``rule_vector[3][11]`` in ``map-band-after``, which now runs
east at every stage:

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - place (um)
     - leg (um)
   * - ``_089_``
     - ``AND2x2_3``
     - (114.2, 42.0)
     - 11.7
   * - ``_091_``
     - ``OA211x2_0``
     - (132.1, 41.7)
     - 18.3
   * - ``_092_``
     - ``AND3x2_2``
     - (150.1, 42.0)
     - 18.3
   * - ``_093_``
     - ``AND3x2_1``
     - (153.0, 39.3)
     - 5.6
   * - ``_096_``
     - ``AOI211x1_2``
     - (159.1, 42.0)
     - 8.8
   * - ``_111_``
     - ``AND3x2_0``
     - (171.1, 39.3)
     - 14.7
   * - register
     - ``rule_vector[3][11]``
     - (173.6, 36.9)
     - 5.0

In the cluster the spares end near x = 142, so every chain still has a
last leg of 35 to 59 um. There the ``[0][0]`` chain still turns back:
``_094_`` and ``_121_`` took the x2 spares at x = 120 and 123 rather than
x1 spares further east.

Not checked
-----------

- There is no routed timing for this mapping. The figures are wire at
  placement, and the cost's weights (a side input a tenth of a path leg, 25
  um for an x1) are not calibrated against delay.
- Some side nets grew. The longest new nets in ``map-band-after`` include
  39.5 um from the OR tree's last gate ``_110_`` to ``_111_`` and 29.7 um
  from ``_099_`` to ``_111_``. We take the OR trees' inputs to arrive
  early, but have not timed them.
- The late net is named by hand from ``metal-1``. A base synthesized afresh
  renames it, and the mapper then stops with "the cone reads no base net".
  Without ``--late`` every input at equal depth counts, 33 gates become
  stages, and the ``[3][11]`` chain on the band stays at 101.7 um.
- Neither ``make eco-spares`` on a placed database nor the spare patch
  (``make eco-db``) or ``make check-spares`` was run on the new mapping.
  The patch data keeps every connection and flop line of the old one, and
  only the spare names of the gates change.
