Revision 2 on spare cells: metal-only patch trial
=================================================

The next release makes revision 2 (interface specification, Revision 2:
early DBID release) as a metal-only change on a base that holds spare
cells. No cell is added, removed, moved, resized or given another Vt. The
new logic is mapped onto free spare gates, the three new registers are
spare scan flops of the base with the synthesis's names, and the revision
number comes from tie cells whose loads move. The spare base did not exist
yet, so the patch was tried on a stand-in that we made from release 1.1's
final base database (run ``metal-standin``). Nothing was routed or signed
off.

How the patch is made
---------------------

``make eco-db`` now runs these steps (``ECO_METHOD = cells`` keeps release
1.1's patch with new cells):

- ``eco/cone_copy.py`` finds the changed registers' cones as before and
  writes them also as a Verilog module, with the base nets and the new
  registers' outputs as inputs and the register pins as outputs. A base
  flop with D tied and only scan loads is taken as a spare, so the three
  spare flops count as new registers. Tie cells that the RTL names and
  whose loads move between the two netlists are paired by the indices in
  their names and listed.
- ``eco/spare_sites.tcl`` reads the base's routed database and lists every
  free spare gate (``spare_*``, every input on a tie net, output free), the
  leaves behind their input buffers, the changed registers and the spare
  flops, whose clock it checks against the synthesis's.
- ``eco/spare_map.py`` maps the module with Yosys and ABC onto the smallest
  drive of each spare kind found, proves the result equal to the module
  (Yosys ``sat``), places each gate at the mean of what it joins as release
  1.1 placed its new cells, and assigns spares kind by kind: first the
  smallest worst distance that lets every gate have a spare, then the
  least total under it. A gate on the paths into ``rule_vector[0][0]``,
  ``[3][8]``, ``[3][9]`` and ``[3][11]`` pays 40 um for an LVT spare and
  8 um for one below x2. A kind with too few free spares stops the map
  with the kind and the counts.
- ``eco/spare_patch.tcl``, the ECO stage's edit script, checks every name,
  moves the used spares' inputs off their tie nets, connects their outputs
  and the spare flops' D, moves the changed register inputs last, and moves
  each revision bit's net to the other tie cell. The base gates that fed
  the old inputs stay wired. It stops if a touched net with loads has no
  driver or two, and writes ``5_5_eco_spares.tsv``.
- The stage runs with ``ECO_METAL_ONLY = 1`` and ``ECO_REPAIR = 0``: no Vt
  swap, no filler removed or placed, no legalisation, and FLW-0188 if any
  cell was added, removed, moved, resized or swapped.

Kinds needed
------------

The remapping alone, on release 1.1's patched synthesis against its
base's final netlist, with the planned kinds (INV, BUF, NAND2, NOR2, AND2,
OR2, AND3, OR3, AOI21, OAI21, AO21, OA21, AO22, XOR2):

.. list-table::
   :header-rows: 1

   * - kind
     - without the revision cones
     - of them on the rule-vector paths
     - with the revision cones
   * - AND2
     - 4
     - 4
     - 3
   * - AND3
     - 14
     - 13
     - 8
   * - AO21
     - 10
     - 8
     - 9
   * - AO22
     - 1
     - 0
     - 4
   * - AOI21
     - 2
     - 1
     - 6
   * - INV
     - 14
     - 10
     - 17
   * - NAND2
     - 0
     - 0
     - 6
   * - NOR2
     - 6
     - 6
     - 5
   * - OA21
     - 4
     - 3
     - 8
   * - OAI21
     - 3
     - 3
     - 3
   * - OR2
     - 6
     - 5
     - 9
   * - OR3
     - 9
     - 7
     - 25
   * - total
     - 73
     - 60
     - 103

Without the revision cones the cone data holds 80 gates (57 copied, 23
inverters on base nets); the cones of ``ahb_hrdata[24]`` and ``[25]`` add
38, which map onto 30 spares. ABC maps the module as a whole, so the
rule-vector part comes out differently in the two runs. With AOI22 in place
of AO22 the counts are 72 and 105 (one AOI22, INV 13). Besides the logic,
revision 2 needs one spare buffer for ``ahb_hwdata[16]``, which the base
leaves unread, and the three spare flops. No XOR2 is used, and BUF only at
that port.

The stand-in
------------

A test input in ``build/``, not committed: release 1.1's final base with
its fillers and decaps taken out, spare groups added and legalised with
every other cell locked, and the fill placed again. Each group has a
TIELOx1 that ties every input. 35 groups on a 12 x 8 um grid over the
collision logic (x 98 to 170 um, y 26 to 58 um) hold every planned kind in
SLVT, in x1 and x2 where both exist, and BUFx2 to x4. 37 groups on a
22 x 20 um grid elsewhere hold the smallest LVT drive of each kind and
BUFx2 and x3, 1,395 spare gates in all. The three spare flops sit beside their
siblings, D tied, on the siblings' clock leaves and scan chains, and eight
stand-in revision bits (a TIEHIx1 and a TIELOx1 each, one BUF as the load)
sit by ``ahb_hrdata[24]``. The real spare plan will differ, and with it
every distance below.

Results on the stand-in
-----------------------

The stage's first two sessions ran on the stand-in with the committed
scripts, on four threads, in 2.2 and 2.8 GB. The patch's lines::

    [INFO FLW-0182] standin_revision_0 moves from standin_revision_0_high to standin_revision_0_low
    [INFO FLW-0182] standin_revision_1 moves from standin_revision_1_low to standin_revision_1_high
    [INFO FLW-0184] ECO spare patch: 74 spare gates and 3 spare flops used, 5 register inputs rewired, 74 nets added, 2 revision bits moved; 181 nets to route again
    [INFO FLW-0134] 378 clock nets held, 0 routed whole:
    [INFO FLW-0070] ECO cells: 0 added, 0 removed, 0 resized, 0 moved, 0 swapped to a Vt twin in place

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cells against the start (names, masters, places, orientation, status)
     - 124,303 before and after, none added, removed, changed or moved
   * - pins on another net
     - 263 on 86 cells: the 259 that the patch data names, all on their
       nets, and the four tie pins of the two revision bits
   * - spare list
     - 266 lines on 77 cells, all as in the database
   * - nets with loads and no driver, or several drivers
     - none, before and after
   * - mapped logic against the cone module
     - equal (Yosys ``sat``)
   * - patched netlist against the ECO synthesis, 16,384 random words
     - no register differs
   * - dont_touch of the spares
     - kept

Bad inputs were refused: a moved spare (FLW-0188), a base gate named as a
spare (FLW-0175), a new net that exists (FLW-0172), a missing register
(FLW-0178), a spare output on a driven net (FLW-0183), three free AND3
spares for fourteen AND3 gates (``not enough spare cells: AND3: 14
needed, 3 free``), and a mapping with one AND3 turned into an OR3.

Of the 73 mapped gates, 60 lie on the rule-vector paths and all took SLVT
spares, 49 of them x2 (AOI21 and OAI21 have no x2). The distance from each gate's
ideal place to its spare (Manhattan):

.. list-table::
   :header-rows: 1

   * - gates
     - worst (um)
     - mean (um)
   * - all 73 and the port buffer
     - 28.7
     - 8.6
   * - the 60 on the rule-vector paths
     - 14.8
     - 6.9
   * - a greedy assignment, all
     - 29.4
     -

The worst are INV gates of the register read path near the east edge,
where the stand-in has one LVT group. The new nets total 913 um, the
longest 43 um.

Setup at SS into the changed registers, with the changed nets on placement
estimates and the others from the base's extraction, in a session of one
corner. These are estimates: the real trial will be routed. For
comparison, the stage's first two sessions ran by hand with release 1.1's
patch on release 1.1's final base, with ``ECO_REPAIR = 0``, so legalised
and not repaired. The patch added 122 cells and removed 19, as in release
1.1.

.. list-table::
   :header-rows: 1

   * - register
     - spares, stand-in (ps)
     - new cells, release 1.1's base (ps)
   * - ``rule_vector[0][0]``
     - +42.8
     - +83.1
   * - ``rule_vector[3][11]``
     - +31.5
     - +3.2
   * - ``rule_vector[3][8]``
     - +27.3
     - +37.6
   * - ``rule_vector[3][9]``
     - +26.4
     - +39.3
   * - ``ahb_hrdata[16]``
     - +803.1
     -
   * - ``early_dbid_cfg``
     - +1775.6
     -
   * - ``u_cdc.u_static_sync.first_stage[15]``, ``data_out[15]``
     - +804.4, +944.4
     -

In release 1.1 the route without repair read -50.7, -16.0 and -11.4 ps on
three of these registers, about 50 ps below such estimates. If the spares'
wiring loses as much, the rule-vector paths end near -20 ps and need spare
buffers or a faster mapping. The new cells' path into ``[3][11]`` takes
four LVT gates after ``_08713_`` (AND5, AO21, OR4, AOI211 with a 156 ps
slew) and arrives at 1237.7 ps; the spares' path takes six SLVT gates and
arrives at 1220.1 ps.

The block's worst stays +2.3 ps at SS and hold +8.0 ps at FF in the stage's
two-corner view. All four rule-vector paths start at
``u_phase_table.g_copy[2].offset[1]``. The path into ``rule_vector[3][11]``
enters the new logic at ``_08713_``, whose driver now sees 8.8 fF.

Estimates of the changed nets
-----------------------------

The first run of the patch read +141.4 ps into ``rule_vector[3][11]``, and
a session of one corner read +31.5 ps. In the stage's two-corner session,
``read_spef -corner`` had dropped the placement estimates of every net
that the base's extraction lacks, so the new and changed nets carried only
their pin loads (1.49 fF on ``_08713_`` against 8.83 fF). A second SPEF for
the same corner replaced the first (+301.3 ps). The stage now writes the
estimates, converts them to the extraction's units and appends the changed
nets to the extraction without them, one file a corner; it then reads
+31.5 ps, as the session of one corner does. Release 1.1's repair of the
changed registers worked on the same view, where the estimates had them
above +1.5 ps and the route read -50.7 ps.

Frozen table
------------

``signoff/gaillac_txc_eco.toml`` now keeps ports, pins, pin order, outline,
clock tree, placement and base layers with no exception, and the layers V7
to M9. Its old exceptions (three flops, 19 removed cells) would each match
nothing on the spare base. The table is unproved until the spare base is
routed and signed off.

Not done
--------

- The spare base itself. The distances and the timing rest on the
  stand-in, and the revision bits' wrapper is a stand-in too: the cone data
  had no tie moves, so the two moves were named by hand. The wrapper's tie
  cells must keep their names through the flow (dont_touch, so that
  ``repair_tie_fanout`` leaves them), or ``cone_copy.py`` stops.
- Routing, extraction and sign-off, equivalence among them. No spare
  buffer was put on a long net, since the estimates did not ask for one.
- ABC assumes every input arrives at once. It put ``_08713_``, the latest
  leaf, six gates before the rule-vector registers, where the ECO synthesis
  had it four. A mapping that knows the arrival times would shorten these
  paths.
- The changes to ``flow/scripts/eco*.tcl`` and the ECO settings change the
  inputs of the base's own ECO stage, which will run again.
