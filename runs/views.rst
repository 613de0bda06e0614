Hand-off views
==============

``make views`` writes the views that chip integration takes for each
revision into ``build/views/REVISION/``, from that revision's final flow
results. The revision is the flow variant (``FLOW_VARIANT``, ``base`` by
default, ``eco`` for the ECO revision). Nothing in ``build/views`` is
committed.

We built the base views once from a copy of the final results of run
``route-96c``, the database that ``signoff-96c`` judged, with
``VIEWS_RESULTS`` pointing at the copy and ``VIEWS_STAGE`` left empty so that
the flow was not run again. The run took 6 minutes on four threads.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``gaillac_txc.gds``
     - layout
     - the flow's ``6_final.gds``
   * - ``gaillac_txc.lef``
     - abstract: pins, power pins on M9, every used layer blocked
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``gaillac_txc.v``
     - netlist
     - the flow's ``6_final.v``
   * - ``gaillac_txc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
     - ``write_timing_model``, one openroad session a corner
   * - ``gaillac_txc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics
     - the flow's ``6_final.spef``
   * - ``gaillac_txc_func.sdc``, ``gaillac_txc_shift.sdc``
     - constraints of each mode
     - the committed SDC files, read in the slow corner's session on the
       final database and written out flat (``scripts/views/write_sdc.tcl``)

Each corner's session reads only that corner's Liberty: the kit's LVT and
SLVT files (``WC_NLDM_LIB_FILES``, ``TC_NLDM_LIB_FILES`` or
``BC_NLDM_LIB_FILES``) and the register files' typical view. With several
corners loaded in one session, the fast model takes the slow clock-to-output.
The models are written from the functional SDC with ``set_driving_cell``
removed, because ``write_timing_model`` counts the clock port's driving cell
into every arc.

ASAP7 ships one set of extraction rules, so the three SPEF files hold the same
parasitics under the names of the three corners.

Checks
------

Two scripts check the views on every ``make views``, and the target fails on
any mismatch.

``scripts/views/check_abstract.py`` reads the abstract into the routed
database and compares it with the block. It passed on all 702 pins:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size against the die
     - 200.514 x 100.257 um, equal
   * - pins missing or extra
     - 0 and 0
   * - pins with another direction or use
     - 0
   * - pins with another layer or shape
     - 0 (signal pins on M4 and M5, power on M9)
   * - used routing layers not blocked over the core
     - 0 (M1 to M9 used)

``scripts/views/check_model.py`` compares every setup, hold and
clock-to-output arc of each model with the block's own timing at the same
corner. The reference session reads the same database, Liberty, SPEF and SDC
as the model's session, and then sets aside what ``write_timing_model`` sets
aside: port delays, output loads, derates and clock uncertainty. Each port is
then given a delay of 0 against its own clock, and ``get_property`` returns
its setup and hold slack. Setup and clock-to-output are the period less the
setup slack, and hold is the negative hold slack. The tolerance is 1 ps.
For ``tap_req_in_flit[10]`` and ``ras_data[5]`` at SS we also printed the
paths with ``report_checks``, which gave the same slacks (1,187.857 ps setup
and -130.884 ps hold on the tap bit, 791.858 ps on the stream bit).

At every corner all 1,664 arcs agree within 0.01 ps. The tables give, for
each interface and check, the largest figure in the model. Setup and hold are
at the block's clock pin, and clock-to-output includes the clock tree.

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1

   * - interface
     - check
     - arcs
     - model (ps)
     - reference (ps)
     - port
   * - taps
     - setup
     - 650
     - -49.15
     - -49.15
     - ``tap_snp_out_flit[8]`` fall
   * - taps
     - hold
     - 650
     - 151.93
     - 151.93
     - ``tap_req_in_flit[102]`` fall
   * - record stream
     - setup
     - 2
     - 226.56
     - 226.56
     - ``ras_ready`` rise
   * - record stream
     - hold
     - 2
     - 125.36
     - 125.36
     - ``ras_ready`` rise
   * - record stream
     - clock-to-output
     - 132
     - 392.30
     - 392.30
     - ``ras_valid`` fall
   * - interrupt
     - clock-to-output
     - 2
     - 306.56
     - 306.56
     - ``irq`` rise
   * - AHB-Lite
     - setup
     - 56
     - 341.87
     - 341.87
     - ``ahb_haddr[4]`` rise
   * - AHB-Lite
     - hold
     - 56
     - 1.84
     - 1.84
     - ``ahb_haddr[2]`` fall
   * - AHB-Lite
     - clock-to-output
     - 66
     - 172.48
     - 172.48
     - ``ahb_hrdata[8]`` rise
   * - scan
     - setup
     - 16
     - 114.10
     - 114.10
     - ``scan_in[7]`` rise
   * - scan
     - hold
     - 16
     - 164.01
     - 164.01
     - ``scan_in[3]`` fall
   * - scan
     - clock-to-output
     - 16
     - 545.17
     - 545.17
     - ``scan_out[6]`` rise

.. list-table:: TT, 0.70 V, 0 C
   :header-rows: 1

   * - interface
     - check
     - arcs
     - model (ps)
     - reference (ps)
     - port
   * - taps
     - setup
     - 650
     - -49.96
     - -49.96
     - ``tap_snp_out_flit[8]`` rise
   * - taps
     - hold
     - 650
     - 116.70
     - 116.70
     - ``tap_req_in_flit[102]`` fall
   * - record stream
     - setup
     - 2
     - 148.13
     - 148.13
     - ``ras_ready`` rise
   * - record stream
     - hold
     - 2
     - 97.11
     - 97.11
     - ``ras_ready`` rise
   * - record stream
     - clock-to-output
     - 132
     - 281.59
     - 281.59
     - ``ras_valid`` fall
   * - interrupt
     - clock-to-output
     - 2
     - 224.64
     - 224.64
     - ``irq`` rise
   * - AHB-Lite
     - setup
     - 56
     - 236.72
     - 236.72
     - ``ahb_haddr[4]`` rise
   * - AHB-Lite
     - hold
     - 56
     - 2.94
     - 2.94
     - ``ahb_haddr[2]`` fall
   * - AHB-Lite
     - clock-to-output
     - 66
     - 122.57
     - 122.57
     - ``ahb_hrdata[8]`` rise
   * - scan
     - setup
     - 16
     - 77.70
     - 77.70
     - ``scan_in[7]`` rise
   * - scan
     - hold
     - 16
     - 120.41
     - 120.41
     - ``scan_in[3]`` fall
   * - scan
     - clock-to-output
     - 16
     - 384.12
     - 384.12
     - ``scan_out[6]`` rise

.. list-table:: FF, 0.77 V, 25 C
   :header-rows: 1

   * - interface
     - check
     - arcs
     - model (ps)
     - reference (ps)
     - port
   * - taps
     - setup
     - 650
     - -47.59
     - -47.59
     - ``tap_snp_out_flit[8]`` rise
   * - taps
     - hold
     - 650
     - 105.24
     - 105.24
     - ``tap_req_in_flit[61]`` fall
   * - record stream
     - setup
     - 2
     - 103.64
     - 103.64
     - ``ras_ready`` rise
   * - record stream
     - hold
     - 2
     - 81.70
     - 81.70
     - ``ras_ready`` rise
   * - record stream
     - clock-to-output
     - 132
     - 217.97
     - 217.97
     - ``ras_valid`` rise
   * - interrupt
     - clock-to-output
     - 2
     - 179.52
     - 179.52
     - ``irq`` fall
   * - AHB-Lite
     - setup
     - 56
     - 178.94
     - 178.94
     - ``ahb_haddr[4]`` rise
   * - AHB-Lite
     - hold
     - 56
     - 7.46
     - 7.46
     - ``ahb_haddr[2]`` fall
   * - AHB-Lite
     - clock-to-output
     - 66
     - 94.27
     - 94.27
     - ``ahb_hrdata[8]`` rise
   * - scan
     - setup
     - 16
     - 67.06
     - 67.06
     - ``scan_in[7]`` fall
   * - scan
     - hold
     - 16
     - 97.34
     - 97.34
     - ``scan_in[3]`` fall
   * - scan
     - clock-to-output
     - 16
     - 301.03
     - 301.03
     - ``scan_out[6]`` fall

The full comparison of each corner is in
``build/views/base/work/check_CORNER/comparison.tsv``, and the summary that
the script prints in ``build/views/base/work/model_CORNER_check.log``.

Bad views
---------

``make views-faults`` makes bad views from the good ones and expects each
check to fail. All five were caught::

    caught abstract_size: FAIL size 199998 x 100257 dbu, database die 200514 x 100257 dbu
    caught abstract_missing_pin: FAIL 1 database pins missing from the abstract ['irq']
    caught abstract_pin_layer: FAIL 1 pins differ in layer or shape ['ras_valid']
    caught model_slow_as_fast: MODEL FAIL fast: 1654 of 1664 arcs differ by more than 1.0 ps
    caught model_driving_cell: MODEL FAIL slow: 1660 of 1664 arcs differ by more than 1.0 ps
    VIEWS FAULTS PASS: every bad view failed its check

The slow model checked as the fast one stands for a fast view written with
both corners loaded. Its clock-to-output at ``scan_out[6]`` is 545.17 ps
against 296.59 ps at FF. The model written with the driving cell still in
the SDC is up to 23.56 ps late on clock-to-output and up to 19.28 ps off in
hold.

What is not checked
-------------------

- The models carry no OCV derate and no clock uncertainty, since
  ``write_timing_model`` sets them aside. The integrating level applies its
  own.
- Three inputs bounded by ``set_max_delay`` (``hn_rst_n``, ``cfg_rst_n`` and
  ``scan_en``) get setup arcs to both clocks and no hold arc. Their figures
  are path delays and were not compared.
- The check compares every arc that a model holds, but does not prove that
  no arc is missing. The 224 data inputs without arcs are exactly the inputs
  that the sign-off configuration lists as unread, which we compared once by
  hand against the slow model. ``ahb_hresp`` is constant and has no arc.
- The clock-tree arcs on ``hn_clk`` and ``cfg_clk`` (``min_clock_tree_path``
  and ``max_clock_tree_path``) were not compared.
- We did not trace whether any port arc passes through a register file. A
  figure that did would rest on their typical-only view and be an estimate.
- The committed mode SDC files source sign-off's port-budget helper
  (``/opt/signoff/sdc.tcl``). The hand-off copies are written out flat, so
  their input and output delays refer to a register's clock pin at the
  registers' mean arrival (``-reference_pin``) and need no helper. On the
  database of ``signoff-96c`` both were written and contain no reference to
  the helper; they were not read back in another tool.
- The register files have no layout in the kit and stand in the GDS as empty
  cells of their LEF size.

Closing run
-----------

``make views VIEWS_STAGE=`` on the final database of ``signoff-96e`` (four
threads) wrote every view and passed every check::

    ABSTRACT PASS 702 pins
    MODEL PASS slow: 1664 arcs within 1.0 ps
    MODEL PASS typical: 1664 arcs within 1.0 ps
    MODEL PASS fast: 1664 arcs within 1.0 ps

``make views-faults`` on the same views (commit 2beb132, with the pin map's
two bad abstracts added) caught every bad view::

    caught pin_map_no_pins: PIN MAP FAIL: macro gaillac_txc in tests/cases/views/no_pins.lef has no pins
    caught pin_map_pin_off_edge: PIN MAP FAIL: pin irq at (150.466, 31.404) um touches no edge of the 200.514 x 100.257 um outline
    caught abstract_size: FAIL size 199998 x 100257 dbu, database die 200514 x 100257 dbu
    caught abstract_missing_pin: FAIL 1 database pins missing from the abstract ['irq']
    caught abstract_pin_layer: FAIL 1 pins differ in layer or shape ['ras_valid']
    caught model_slow_as_fast: MODEL FAIL fast: 1649 of 1664 arcs differ by more than 1.0 ps
    caught model_driving_cell: MODEL FAIL slow: 1659 of 1664 arcs differ by more than 1.0 ps
    VIEWS FAULTS PASS: every bad view failed its check

``doc/pin_map.csv`` was written from this abstract (``make pin-map``):
702 pins, 520 on the south edge, 163 on the east, 17 on the west and the two
supply pins.

Revision 2
----------

``make views FLOW_VARIANT=eco`` (four threads, commit 8ae25cb) on revision
2's final database of run ``eco-96g`` wrote every view into
``build/views/eco`` and passed every check::

    ABSTRACT PASS 702 pins
    MODEL PASS slow: 1668 arcs within 1.0 ps
    MODEL PASS typical: 1668 arcs within 1.0 ps
    MODEL PASS fast: 1668 arcs within 1.0 ps

The abstract's size, pins, layers and blockages equal the base's. The
models hold four arcs more than the base's: the setup and hold of
``ahb_hwdata[16]``, which revision 2 reads. At SS, each model's largest
figures, and what they were on the base:

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1

   * - interface
     - check
     - revision 2 (ps)
     - port
     - base (ps)
   * - taps
     - setup
     - -14.23
     - ``tap_req_in_flit[49]`` rise
     - -49.15
   * - taps
     - hold
     - 159.76
     - ``tap_req_in_flit[103]`` fall
     - 151.93
   * - record stream
     - clock-to-output
     - 389.90
     - ``ras_valid`` fall
     - 392.30
   * - AHB-Lite
     - setup
     - 366.36
     - ``ahb_haddr[3]`` rise
     - 341.87
   * - AHB-Lite
     - hold
     - -15.62
     - ``ahb_hwdata[11]`` rise
     - 1.84
   * - AHB-Lite
     - clock-to-output
     - 174.34
     - ``ahb_hrdata[8]`` rise
     - 172.48
   * - scan
     - clock-to-output
     - 485.90
     - ``scan_out[6]`` fall
     - 545.17

The tap inputs' largest setup grew by 34.9 ps and the AHB address setup by
24.5 ps. The early release's new logic reads REQ in and AHB fields, and the
ECO stage's router routed again clock trunks and neighbours of the changed
windows; which of the two moved each arc was not traced. The top must take
revision 2's own views, not the base's, for its port timing.
``make views-faults FLOW_VARIANT=eco`` on revision 2's views (commit
e76b768) caught every bad view::

    caught pin_map_no_pins: PIN MAP FAIL: macro gaillac_txc in tests/cases/views/no_pins.lef has no pins
    caught pin_map_pin_off_edge: PIN MAP FAIL: pin irq at (150.466, 31.404) um touches no edge of the 200.514 x 100.257 um outline
    caught abstract_size: FAIL size 199998 x 100257 dbu, database die 200514 x 100257 dbu
    caught abstract_missing_pin: FAIL 1 database pins missing from the abstract ['irq']
    caught abstract_pin_layer: FAIL 1 pins differ in layer or shape ['ras_valid']
    caught model_slow_as_fast: MODEL FAIL fast: 1650 of 1668 arcs differ by more than 1.0 ps
    caught model_driving_cell: MODEL FAIL slow: 1663 of 1668 arcs differ by more than 1.0 ps
    VIEWS FAULTS PASS: every bad view failed its check

Edge strips
-----------

The abstract's obstructions end at y = 99.98 um, 0.277 um short of the north
edge, and reach the other three edges. ``scripts/views/edge_strip.py``
reads the strip between the obstructions and each edge from the GDS and
fails if any layer but the boundary (235/0) holds a shape there. ``make
views`` now runs it on each revision. At commit 181e390, on the views of
both revisions above (``make views-faults`` and ``make views-faults
FLOW_VARIANT=eco`` in the clone of ``signoff-96e``)::

    north: strip of 0.277 um holds no shape but the boundary
    EDGE STRIP PASS
    caught edge_strip_wire: EDGE STRIP FAIL: shapes outside the abstract's obstructions

The bad view adds a 10 um M3 wire inside the north strip of the GDS. The
other seven bad views were caught again on both revisions, with the figures
above, so ``make views-faults`` catches 8 of 8 on each. The strip is free
for the top's wires, at the spacing that the obstruction's edge asks.

Release 1.1
-----------

In the clone of run ``release-1.1`` at commit b9f490c, after ``make -j2
signoff``, ``make views`` and ``make views FLOW_VARIANT=eco`` (four
threads) wrote the views of both revisions from their final databases and
passed every check::

    base:       ABSTRACT PASS 702 pins
                EDGE STRIP PASS
                MODEL PASS slow: 1664 arcs within 1.0 ps
                MODEL PASS typical: 1664 arcs within 1.0 ps
                MODEL PASS fast: 1664 arcs within 1.0 ps
    revision 2: ABSTRACT PASS 702 pins
                EDGE STRIP PASS
                MODEL PASS slow: 1668 arcs within 1.0 ps
                MODEL PASS typical: 1668 arcs within 1.0 ps
                MODEL PASS fast: 1668 arcs within 1.0 ps

``make views-faults`` and ``make views-faults FLOW_VARIANT=eco`` on those
views caught 8 of 8 bad views on each revision (the pin map's two, the
abstract's three, the edge strip's one and the model's two), and ``make
pin-map`` from the base's abstract wrote ``doc/pin_map.csv`` again
unchanged (702 pins: 520 south, 163 east, 17 west, 2 supply). The two
revisions' port arcs were not compared with each other as for release 1.0
above.
