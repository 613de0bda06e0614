Spare cells on the base of release 1.1
======================================

Run ``spares-96`` takes the placed database of release 1.1's base after
global placement and its repair (``3_4_place_resized``, copied from the
release build) through the placement step's detailed placement with the
spare cells, then through the clock-tree stage (flow at commit 710a67d,
four threads, ORFS steps ``do-3_5_place_dp`` to ``do-cts``). Figures use
placement parasitics. The release's own logs of the same steps are the
comparison.

First attempt
-------------

The first detailed placement gave every spare a place, but 712 of the 738
spare cells had no supply connection. The hook's ``global_connect`` runs
after the spares are made, and skips every cell that is already dont_touch::

    [WARNING ODB-0383] spare_grid_INVx1_16 is marked do not touch and will be skipped in global connections.

Only the 26 spare flops, which are not dont_touch, were connected. The
placing script now runs ``global_connect`` itself before it marks the gates
and ties dont_touch, and the spare check fails on a spare without supplies.
The rerun below connected all of them.

Regions
-------

The script's own lines::

    [INFO FLW-0051] spare early_dbid_cfg$_SDFFE_PN1P_ placed at (192.4, 25.9) beside 14 registers rule_enable_cfg*
    [INFO FLW-0051] spare u_cdc.u_static_sync.first_stage\[15\]$_DFF_P_ placed at (191.2, 29.1) beside 15 registers u_cdc.u_static_sync.first_stage*
    [INFO FLW-0051] spare u_cdc.u_static_sync.data_out\[15\]$_DFF_P_ placed at (178.7, 32.5) beside 15 registers u_cdc.u_static_sync.data_out*
    [INFO FLW-0052] spares collision: 244 cells in 78 groups at a 3.0 um pitch around (113.7, 38.6), from 71 cells spread 22.8 x 11.5 um
    [INFO FLW-0052] spares ahb: 73 cells in 23 groups at a 4.0 um pitch around (194.4, 20.8), from 199 cells spread 2.3 x 4.4 um
    [INFO FLW-0052] spares sync: 24 cells in 7 groups at a 5.0 um pitch around (184.9, 30.8), from 30 cells spread 7.8 x 2.5 um
    [INFO FLW-0053] spares grid: 220 cells in 63 groups on a 12.9 um grid of 70 free points

The ``ahb`` and ``sync`` lines count the cells of the groups; the named
flops of those regions stand in groups of their own. Distances below are
from the region's point to the cell's centre after the clock-tree stage,
ties included.

.. list-table::
   :header-rows: 1

   * - region
     - cells with ties
     - extent x, y (um)
     - from the point, mean and worst (um)
     - moved by legalization, mean and worst (um)
   * - collision
     - 322
     - 92.2 to 135.2, 29.0 to 48.5
     - 11.1, 21.5
     - 0.50, 1.84
   * - ``ahb``
     - 98
     - 182.1 to 195.1, 8.2 to 33.3
     - 9.8, 15.2
     - 0.44, 1.35
   * - ``sync``
     - 35
     - 174.7 to 194.5, 25.5 to 36.3
     - 8.2, 11.3
     - 0.50, 1.35
   * - ``grid``
     - 283
     - 7.7 to 176.2, 6.9 to 97.6
     -
     - 0.45, 1.57

No spare was legalized further than 5 um from where the script put it,
and the clock-tree stage's own legalization moved none of them again. The
``ahb`` groups reach 12 um along the east edge, because the core ends 4 um
east of the registers' centroid. In release 1.1, revision 2 put a cluster
of inverters at about (102, 54), on base nets of the phase table. That is
6 um north of the collision groups, and the grid covers it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ``spares-96``
   * - standard cells after detailed placement (taps aside)
     - 46,684
     - 47,422
   * - utilization after detailed placement, after the tree
     - 50.81%, 52.39%
     - 51.14%, 52.85%
   * - starting utilization, without and with the spares
     - 48.20%
     - 48.20%, 48.53%
   * - ``hn_clk`` register sinks of the tree (CTS-0011)
     - 3,946
     - 3,968
   * - scan chains 0 to 6, chain 7
     - 5,286 flops, 66
     - 5,308 flops, 70
   * - setup endpoints before the repair after the tree
     - 37
     - 76
   * - hold buffers (RSZ-0032)
     - 2,217
     - 2,565
   * - ``report_worst_slack -max``, ``-min`` after the tree (ps)
     - +13.04, +15.00
     - +10.38, +15.00
   * - SLVT share of the logic cells
     - 12.8%
     - 13.0%

The worst setup endpoint is the same in both runs
(``u_datapath.u_req_table.g_copy\[2\].u_address.u_macro/raddr_in[0]``),
far from any spare. The 348 further hold buffers are spread over the die:
about 170 of them lie on the inputs and scan inputs of the tap capture
registers, whose hold depends on the tree's latency there, and 8 on the
scan inputs of four spare flops. The tree has 22 more sinks and clusters them
differently, so we take this as the tree's variation and not as crowding by
the spares. A new base will show whether it repeats.

Spare flops
-----------

All 26 spare flops hang on ``BUFx12f`` leaves of their own clock's tree
with no clock gate on the way, and ``scan_chains.tsv`` lists every one of
them. The 22 ``hn_clk`` flops lie on chains 0 to 6 and the four
``cfg_clk`` flops on chain 7. Chain 7 ends on ``spare_ahb_SDFHx1_1``, and
the spare first stage sits inside chain 6 (position 439), as the other
first stages do.

.. list-table::
   :header-rows: 1

   * - flop
     - leaf
     - chain, position
   * - ``early_dbid_cfg$_SDFFE_PN1P_``
     - ``clknet_3_5__leaf_cfg_clk``
     - 7, 44
   * - ``u_cdc.u_static_sync.first_stage\[15\]$_DFF_P_``
     - ``clknet_leaf_116_hn_clk_regs``
     - 6, 439
   * - ``u_cdc.u_static_sync.data_out\[15\]$_DFF_P_``
     - ``clknet_leaf_121_hn_clk_regs``
     - 6, 444

Checks
------

- ``make check-spares`` on ``4_cts.odb``: ``CHECK PASS spares: 564 spares
  in 4 regions against the plan's 564, 174 ties``, with the largest tie
  fanout 8 and the farthest tie 2.7 um from its input.
- The spare cases of ``check-faults`` on the same database (``run_faults.py
  --only spares utilization``): 15 of 15 give their verdict. The 13 bad
  spare inputs fail with their reasons, and the consistent use passes.
- ``signoff run --early`` on ``3_place.odb``: placement, exceptions, sdc and
  constrained pass.
- ``signoff run --only structure,crossings,equiv -D layout=4_cts``: all
  three pass on a scratch copy of ``4_cts.odb``. On the database itself
  Yosys stops, because the macro clock script leaves a cell and a net both
  named ``macro_clock_delay_12`` at this stage, as release 1.1's
  ``4_cts.odb`` does too, so the copy renames the net. The three named
  spare registers, whose D is tied, pass equivalence with the base's
  synthesis with ``scan_en`` at 0.
- ``check_scan.py`` on the netlist of the same copy: ``CHECK PASS scan: 8
  chains, 5378 of 5378 scan flops, lengths 70 to 759``, and 512 bits came
  back through every chain after exactly the traced length.

Not run
-------

Nothing was routed, extracted or signed off, and the base has not been
synthesized afresh. The netlist patch of revision 2 still builds new cells
and does not yet write the list of used spares, so revision 2's checks fail
in ``check-spares`` until it does. The patch also finds the three named
flops already in the base, where it would have made them.
