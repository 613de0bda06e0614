ECO revision: netlist patch on the routed base
==============================================

Revision 2 (interface specification, Revision 2: early DBID release) is made
from the routed database of the base revision by a netlist patch, not by a
new run of the flow. Run ``eco-patch-96c`` applies the patch to the routed
and filled database of run ``signoff-96c`` and proves the result equivalent
to the synthesis of the patched RTL. It stops before the ECO stage's
legalisation, routing and repair, so it gives no timing or layout figures.

How the patch is made
---------------------

No tool computes a functional patch, so it is made in two steps:

- ``eco/cone_copy.py`` reads the synthesis of the patched RTL (``make
  eco-synth``) and the base's final netlist, and simulates both on the same
  16,384 random words, with every port and every register or macro output
  of one name given the same word in both. A register, macro or clock-gate
  input whose word differs, or whose logic reads a register that only the
  ECO has, is changed. Its fan-in cone is copied from the ECO synthesis
  back to the first nets whose words equal a base net's, and those base
  nets become the cone's leaves. A leaf whose complement alone is found in
  the base is taken through a new inverter. The script writes the result as
  Tcl data, with the driving pin of every leaf.
- ``eco/netlist_patch.tcl`` is sourced by the ECO stage with that data. It
  checks every leaf net, its driver and every rewired register before the
  first edit, then builds the cells, rewires the changed inputs, removes the
  logic that fed only the old inputs, places the new cells, puts the new
  flops on clock leaves and scan chains, and writes the lists of changed
  nets and cells for the stage's routing.

Random words cannot show a difference that only a rare condition exposes.
The revision number in ``ID[31:24]`` (1 to 2) changes ``ahb_hrdata[24]``
and ``[25]`` only in a read of ``ID``, which no word of the simulation
exercised, so the script found five changed registers and not seven. These
two registers are named to the script (``--changed``), which then copies
their cones down to ports and register outputs. The equivalence check below
is the proof that nothing else is missed.

Commands
--------

All of it ran on scratch copies of the database and of the netlist that
sign-off wrote from it (``final.v``), with four threads::

    python3 eco/cone_copy.py --eco build/eco/flow/results/asap7/gaillac_txc/eco/1_2_yosys.v \
        --base final.v --liberty (LVT and SLVT slow-corner views, register files) \
        --changed 'ahb_hrdata\[24\]' 'ahb_hrdata\[25\]' --out cone.tcl

then, in OpenROAD with the flow's libraries and the base's SDC, the steps of
the ECO stage up to its edits (``remove_fillers``, ``global_route
-start_incremental``), ``source eco/netlist_patch.tcl``, and for the trial
only a ``detailed_placement`` with every unchanged cell locked, as the
stage does next. The patched database went to ``signoff run
signoff/gaillac_txc_eco.toml --only equiv,frozen`` with ``[files]`` pointed at
it.

What the patch changes
----------------------

The script's summary and the patch's own lines::

    registers: 3 new, 7 with changed inputs
    cells: 96 copied, 22 inverters on base nets, 3 registers, 19 base cells dead; nets: 121 new, 91 base leaves
    [INFO FLW-0095] ECO netlist patch: 121 cells added (3 registers), 19 removed, 0 moved; 121 nets added, 19 removed, 232 nets to route again

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - logic cells copied from the ECO synthesis
     - 96
   * - inverters on base nets
     - 22
   * - new scan flops
     - 3
   * - cells added, in all
     - 121
   * - base cells removed
     - 19
   * - cells moved
     - 0
   * - nets added, removed
     - 121, 19
   * - nets whose pins changed (listed for rerouting)
     - 232
   * - base nets used as leaves
     - 91

The whole cones of ``ahb_hrdata[24]`` and ``[25]`` cost 38 cells: without
them the patch adds 83 cells and removes 14.
The cell budget of the ECO (300 added or moved) leaves room for the stage's
repair.

The changed and new registers are:

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``u_datapath.u_rule_engine.rule_vector[0][0]``, ``[3][8]``, ``[3][9]``, ``[3][11]``
     - next state gated by the early release
   * - ``ahb_hrdata[16]``
     - reads ``EARLY_DBID``
   * - ``ahb_hrdata[24]``, ``ahb_hrdata[25]``
     - read the new revision number
   * - ``early_dbid_cfg``, ``u_cdc.u_static_sync.first_stage[15]``, ``u_cdc.u_static_sync.data_out[15]``
     - new

Yosys also gives 45 unread flit bits a register in the ECO synthesis. The
base flow has none of them, since nothing reads them, and the script leaves
them out as well.

New flops
---------

Each new flop is an ``SDFHx1_ASAP7_75t_L``, as the base's scan swap makes
from the synthesis's ``DFFHQNx1``. It takes the clock leaf and the
``scan_en`` branch of the nearest register with the same clock source, and
goes into one chain of its clock domain between the two neighbours where
the detour is shortest. The synchronizer stages start beside the other
stages of the static-control synchronizer, and ``early_dbid_cfg`` at the
mean of the logic that it joins.

.. list-table::
   :header-rows: 1

   * - flop
     - place after legalising (um)
     - clock leaf
     - scan chain, between
   * - ``early_dbid_cfg``
     - 191.38, 28.35
     - ``clknet_3_5__leaf_cfg_clk``
     - ``rule_enable_cfg[1]`` and ``rule_enable_cfg[4]`` (``cfg_clk``)
   * - ``u_cdc.u_static_sync.first_stage[15]``
     - 192.62, 29.16
     - ``clknet_leaf_116_hn_clk_regs``
     - ``u_cdc.u_static_sync.first_stage[8]`` and ``irq`` (``hn_clk``)
   * - ``u_cdc.u_static_sync.data_out[15]``
     - 178.31, 35.10
     - ``clknet_leaf_112_hn_clk_regs``
     - ``ras_data[17]`` and ``ras_valid`` (``hn_clk``)

The first stage lies inside a chain, as the base's first stages do, so no
chain ends on it. Each of the three chains is one flop longer and inverts
once more.

The trial legalisation placed all 121 new cells with a mean displacement
of 0.53 um and a worst of 1.94 um (``eco_dbid_38``), and ``check_placement``
passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``equiv``
     - pass: 5363 of 5363 registers' next states, clocks and resets, 101 of 101
       outputs and 1748 of 1748 macro inputs equal to the ECO synthesis
       (``scan_en`` held at 0)
   * - ``frozen``
     - pass: ports, pins, pin order, outline, clock tree (three new flops
       excepted) and the layers V7 to M9 unchanged, no base cell moved
       (``cells_added`` 121, ``cells_moved`` 0). Placement failed on the 19
       removed cells until they were listed under ``except``
   * - patch without ``--changed``
     - ``equiv`` fails, as it should: ``2 of 5363 registers' next states
       differ from the synthesised netlist: ahb_hrdata[24], ahb_hrdata[25]``
   * - a base register renamed
     - ``[ERROR FLW-0084] base register u_datapath.u_rule_engine.rule_vector\[3\]\[8\]$_SDFF_PN0_ or its pin D is missing``,
       before any edit
   * - a leaf net renamed
     - ``[ERROR FLW-0082] base net _04441_ is missing``
   * - cone data with a wrong driver
     - ``[ERROR FLW-0083] base net _04442_ is not driven by u_datapath.look_index\[28\]$_DFF_P_/QN``

Open points
-----------

- Nothing was routed, extracted or timed here: the setup goal of the
  revision and the frozen layers are judged only after the ECO stage. The
  database ECO on the closing base, and the changes that its routing and
  sign-off needed (padding of the new cells, the clock trunks' rule, a
  fresh check of the router's leftover violations, a setup margin on the
  changed registers and buffers at the AHB inputs), are recorded with
  release 1.0.
- The list of nets to route again holds the two ``hn_clk`` leaves (26 and
  23 pins), the ``cfg_clk`` leaf (9 pins) and two ``scan_en`` branches (46
  and 30 pins), which the stage reroutes whole.
- The removed cells are listed by name in the ``[frozen]`` exceptions of the
  ECO configuration. A new base database can remove others, and the patch's
  log line FLW-0096 then gives the list. On the closing base the list was
  the same (run ``eco-96e``, in the record of release 1.0).
- The scan shift simulation and the crossings check were not run in this
  record. On revision 2's final database both later passed (``make
  eco-checks`` and sign-off's crossings group, in the record of release
  1.0).
