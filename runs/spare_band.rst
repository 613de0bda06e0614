Collision spares in a band to the rule-vector registers
=======================================================

Revision 2's metal-only trial on the routed base (``metal-1``) missed setup
at SS by 6.2 ps into ``rule_vector[3][11]``. Its chain after base net
``_41239_`` ran through six collision spares that zig-zag between x = 105
and x = 132, and the last net to the register, at x = 173.6, was 41 um
long. The collision groups stood in a cluster at the mean of the four
registers' fan-in, (120.2, 42.0), whose east edge is at about x = 131.

The placement step now stands the collision groups in a band from that
mean to the mean of the four registers. Lattice points are ranked by their
distance to the segment between the two means, scaled by the fan-in's
spread as before, and points past the registers are left out. The region
name, kinds, counts, pitch, ties, dont_touch and named flops are unchanged,
and the ``ahb`` and ``sync`` regions, given as one point each, are placed
exactly as before. Six grid groups, on the grid rows at y = 33 and y = 46,
move to other points of the same 12.9 um grid, because the band frees some
points of those rows and takes others.

Runs
----

- ``band-place`` is ``make place`` with the band (four threads), from the
  working build's synthesis and floorplan. Revision 2 was then mapped onto
  its ``3_place.odb`` with ``make eco-spares``, on a netlist written from
  that database.
- ``cluster-place`` is the same mapping on the working build's own
  ``3_place.odb``, placed with the cluster, so that both are compared at
  the same stage.

The script's line in ``band-place``::

    [INFO FLW-0052] spares collision: 244 cells in 78 groups at a 3.0 um pitch from (120.2, 42.0) to (173.3, 38.7), from 58 cells spread 20.7 x 8.9 um

Global placement does not see the spares, and the legalization moved no
more than before (8.3 um at most, HPWL within 0.01%). The placement report
gives +2.2 ps setup against +1.7 ps, with the same cell area (6,586.2 um2).
The cone was identical in both mappings, and ``cluster-place`` put every
gate within 0.6 um of its distance on the routed base.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cluster-place``
     - ``band-place``
   * - collision spares, extent x and y (um)
     - 98.9 to 141.9, 32.8 to 51.7
     - 107.8 to 171.5, 35.8 to 45.5
   * - distance from the ideal place, worst and mean (um)
     - 82.6, 11.9
     - 39.9, 15.3
   * - longest new nets (um)
     - 87.2, 79.2, 49.6, 47.5, 35.6
     - 44.5, 38.5, 36.5, 34.1, 28.6
   * - new wire in total, of it on the rule-vector paths (um)
     - 1,131.8, 835.1
     - 951.2, 741.3
   * - chain from ``_41239_``'s driver to ``rule_vector[3][11]`` (um)
     - 125.6
     - 100.3
   * - last net of the chain (um)
     - 47.5
     - 28.6
   * - rule-vector path gates on x2 spares
     - 32 of 54
     - 32 of 54

Wire lengths are half perimeters, and the chain is the Manhattan sum of its
legs between cell centres. The worst distance in ``cluster-place`` is the
OA211x2 on the ``ahb_hrdata[16]`` path, which has no OA211 in its own
region. It now finds one at the east end of the band, and its two nets
shrink from 87.2 and 79.2 um to 44.5 and 36.5 um.

The chain into ``rule_vector[3][11]`` in ``band-place``:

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
     - ``AND3x1_3``
     - (125.8, 39.0)
     - 9.0
   * - ``_093_``
     - ``AND3x1_5``
     - (129.7, 44.7)
     - 9.6
   * - ``_096_``
     - ``AOI211x1_0``
     - (132.2, 42.0)
     - 5.2
   * - ``_111_``
     - ``AND3x2_2``
     - (150.1, 42.0)
     - 17.9
   * - register
     - ``rule_vector[3][11]``
     - (173.6, 36.9)
     - 28.6

Findings
--------

- The chain is 25 um shorter and its last net 19 um shorter, but it still
  turns back twice. The mapper puts each gate's ideal place at the mean of
  what it joins, and on this chain that mean stays west of x = 141, so the
  band's east half takes 8 of the 55 collision gates used (2 in the
  cluster). A monotone chain needs the mapper's ideal places spread along
  the path as well, not only the spares.
- ``_092_`` and ``_093_`` moved from AND3x2 to AND3x1 spares. Only four
  AND3x2 stand in the region, and the band spreads them along its length,
  where the other rule-vector gates took them. Whether the shorter wire
  pays for the weaker drive can only be seen on a routed trial.
- The mean distance from the ideal place rose from 11.9 to 15.3 um. The
  band has fewer groups at the fan-in end, and it does not reach the
  comparators north of it.

Cone inputs
-----------

The new collision logic reads 56 base nets. Their drivers stand in four
groups, given here with the distance from each driver to the nearest
collision spare, each run on its own placement:

.. list-table::
   :header-rows: 1

   * - drivers
     - place (um)
     - nearest spare, ``cluster-place`` (um)
     - nearest spare, ``band-place`` (um)
   * - 20 read by the OR trees, ``_41126_`` to ``_41147_`` and ``_04628_``
     - x 102.6 to 107.2, y 53.6 to 54.9
     - 5.2 to 8.9
     - 12.1 to 17.1
   * - 20 north of the fan-in, ``_04583_`` to ``_04633_``
     - x 109.8 to 123.0, y 50.1 to 60.3
     - 0.8 to 9.0
     - 5.3 to 15.6
   * - 15 in the fan-in, among them ``_41239_``
     - x 108.4 to 124.4, y 25.8 to 48.5
     - 0.4 to 8.3
     - 1.0 to 14.3
   * - ``_30844_``
     - (167.8, 26.9)
     - 39.0
     - 10.5
   * - the four registers that it drives
     - x 172.6 to 174.0, y 36.9 to 39.8
     - 31.2 to 34.1
     - 2.6 to 3.5

The band covers the registers and the fan-in south of y = 46, but 40 of
the 56 drivers stand north of it, between y = 50.1 and y = 60.3. The
fan-in of the four registers is centred at y = 42, south of most of the
logic that the early release reads.

Spare check
-----------

``make check-spares`` on ``band-place``'s ``3_place.odb`` fails, as it
does on ``cluster-place``'s, only on the rules that the clock-tree stage
meets: 26 spare flops on no scan chain and not on a leaf of a clock tree.
Counts by region and kind, ties (largest fan-out 8, farthest 3.2 um),
supplies, dont_touch and placement status pass.

We then took ``band-place`` through the clock-tree stage (``make cts``,
four threads), where the scan chains and trees are built, and ran the
check on its ``4_cts.odb``::

    spare flops 26, on chains 26: chain 0 (hn_clk), chain 2 (hn_clk), chain 3 (hn_clk), chain 4 (hn_clk), chain 5 (hn_clk), chain 6 (hn_clk), chain 7 (cfg_clk)
    CHECK PASS spares: 564 spares in 4 regions against the plan's 564, 174 ties

The working build's ``4_cts.odb`` passes the same check. The flow's
report after the tree gives setup +10.6 ps against +10.3 ps, with its 10
ps repair margin, and hold +15.0 ps on both.

Not checked
-----------

- No routed trial was made from this placement, so there is no timing
  figure for revision 2 on the band. The comparison is of wire only.
- The mapper was not changed.
