Gaillac-TXC integration notes
=============================

Gaillac-TXC is delivered as one hardened block, ``gaillac_txc``, in ASAP7,
for placement beside a CHI home node. These notes list what the chip level
must provide and what it receives. Ports, registers, resets and timing
budgets are specified in the interface specification.

Views
-----

``make views`` writes the hand-off views of the base revision into
``build/views/base``, and ``make views FLOW_VARIANT=eco`` those of revision 2
into ``build/views/eco`` once its database is built:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``gaillac_txc.gds``
     - the register files stand as empty cells of their LEF size, since the
       kit has no layout for them
   * - abstract
     - ``gaillac_txc.lef``
     - pins on their routed layers, M1 to M9 blocked over the core
   * - timing
     - ``gaillac_txc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one corner per session; written without the SDC's driving cell, so
       the top adds its own
   * - netlist
     - ``gaillac_txc.v``
     -
   * - parasitics
     - ``gaillac_txc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ASAP7 has one set of extraction rules, so the three files are equal
   * - constraints
     - ``gaillac_txc_func.sdc``, ``gaillac_txc_shift.sdc``
     - written out flat, with the port budgets counted from a register at
       the registers' mean clock arrival

Every timing figure that involves the register files rests on their
typical-only Liberty view and is an estimate.

Clocks and ports
----------------

- ``hn_clk`` (1.111 ns) and ``cfg_clk`` (4.0 ns) are asynchronous to each
  other. The block's own trees start at the pins, so the models count from
  the clock ports, and the top's tree must allow for the block's insertion
  delay (see the run records for the figure at each corner).
- Tap inputs are budgeted 450 ps, the record stream and ``irq`` 560 ps, and
  AHB-Lite 2.0 ns each way, all from the registers' mean clock arrival.
  The tap launch flops of the home node and crosspoint must line up with
  that mean.
- Hold inside a block read flat at the top has been 4 to 6 ps worse than
  alone on this kit, so the top should time the block flat before sign-off.

Power
-----

The block needs the bump map of the interface specification (Power
analysis): two rows, VDD and VSS alternating every 25 um, the rows
staggered. The block's own static IR drop is held under 3% on each rail
with those bumps and 3 mW counted for each register file. In a hierarchy
the drop of the package and the top's grid adds to the block's, so the
chip's budget must leave the block its share.

Revision 2
----------

Revision 2 (early DBID release) keeps every port, pin, the outline, the
clock tree and the power grid of the base. Software that writes
``RULE_ENABLE`` as it did for revision 1 clears the new enable bit, which
resets to 1; the interface specification gives the bit and the ID value
that tells the revisions apart.
