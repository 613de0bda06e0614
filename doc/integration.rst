Gaillac-TXC integration notes
=============================

Gaillac-TXC is delivered as one hardened block, ``gaillac_txc``, in ASAP7.
The chip places one copy beside each of its 64 home nodes. The block is
200.514 x 100.257 um, tracks 96 entries, and release 1.1 was signed off
in run ``release-1.1`` (SIGNOFF PASS for both revisions, with our own scan,
clock, SLVT, utilization, clock-wiring and four-state checks passing on
the same databases). Release 1.1 keeps the RTL, pins, placement and clock
tree of release 1.0, whose closing run was ``signoff-96e``. Release 1.1
carries three faults that the present RTL mends: DAT in does not count
down SnpRespDataPtl, ``hn_rst_n`` released at a ``cfg_clk`` edge can hang
an AHB access, and revision 2 checks the reissue of an early DBID release
against nothing. Both revisions of the mended RTL are signed off, built
by one ``make signoff`` in run ``mend-restart``, and the hand-off views of
both pass their checks (README). These
notes give what the chip level must provide and what it receives. Port
behaviour, registers and resets are specified in the interface
specification, and these notes repeat only what placement, timing, power
and test at the top need.

Every figure below names the run or command that produced it. Figures that
involve the register-file macros are estimates (see `Estimates`_).

Pins
----

Signal pins sit on three edges, one every third routing track (0.144 um):

- the six taps, with ``hn_clk`` and ``hn_rst_n``, on the south edge in M5
- the record stream, ``irq`` and the AHB-Lite port, with ``cfg_clk`` and
  ``cfg_rst_n``, on the east edge in M4
- scan on the west edge in M4

The north edge has no pins, because the register-file row stands along it.
South pins are 0.024 um wide and 0.096 um deep, east and west pins 0.096 um
deep and 0.024 um wide, all flush with the outline.

``doc/pin_map.csv`` lists every pin with its direction, use, edge, layer,
centre and order along its edge. Order runs west to east on the south edge
and north to south on the east and west edges. The two supply pins are
listed as area pins at the centre of their straps. ``make pin-map`` writes
the file again from the abstract of the base views
(``build/views/base/gaillac_txc.lef``), and stops with a message on an
abstract without pins or with a signal pin that does not touch exactly one
edge. ``make pin-map-faults``, which ``make views-faults`` also runs, shows
both on hand-made abstracts. The committed copy was written from the
abstract of ``signoff-96e``, and ``make pin-map`` from the abstract of
``release-1.1`` wrote it again unchanged. By port group:

.. list-table::
   :header-rows: 1

   * - group (in pin order)
     - edge
     - layer
     - positions (um)
     - pitch (um)
     - pins
   * - ``tap_req_in_valid``, ``tap_req_in_flit[0:127]``
     - south
     - M5
     - x 3.036 to 21.468
     - 0.144
     - 129
   * - ``tap_snp_out_valid``, ``tap_snp_out_flit[0:95]``
     - south
     - M5
     - x 22.620 to 36.444
     - 0.144
     - 97
   * - ``tap_rsp_in_valid``, ``tap_rsp_in_flit[0:63]``
     - south
     - M5
     - x 58.668 to 67.884
     - 0.144
     - 65
   * - ``tap_rsp_out_valid``, ``tap_rsp_out_flit[0:63]``
     - south
     - M5
     - x 87.372 to 96.588
     - 0.144
     - 65
   * - ``hn_rst_n``
     - south
     - M5
     - x 103.836
     -
     - 1
   * - ``hn_clk``
     - south
     - M5
     - x 105.852
     -
     - 1
   * - ``tap_dat_in_valid``, ``tap_dat_in_flit[0:79]``
     - south
     - M5
     - x 114.924 to 126.444
     - 0.144
     - 81
   * - ``tap_dat_out_valid``, ``tap_dat_out_flit[0:79]``
     - south
     - M5
     - x 164.028 to 175.548
     - 0.144
     - 81
   * - ``ras_valid``, ``ras_ready``, ``ras_last``, ``ras_data[0:63]``,
       ``irq``
     - east
     - M4
     - y 41.052 to 31.404
     - 0.144
     - 68
   * - ``cfg_clk``, ``cfg_rst_n``, ``ahb_hsel``, ``ahb_haddr``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
       ``ahb_hprot``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hwdata``, ``ahb_hrdata``
     - east
     - M4
     - y 29.244 to 15.708
     - 0.144
     - 95
   * - ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - west
     - M4
     - y 33.276 to 30.972
     - 0.144
     - 17
   * - ``VDD``
     - area
     - M9
     - 32 straps, x 5.652 to 193.452, y 1.071 to 99.099
     - 6.0
     - 1
   * - ``VSS``
     - area
     - M9
     - 33 straps, x 2.652 to 196.452, y 1.071 to 99.980
     - 6.0
     - 1

Buses run from bit 0 upwards within each group. Inside a tap the valid
comes first and the flit follows in the home node's field order
(interface specification, Flit field maps), so the home node's tap pins
should leave it in the same order to keep the 518 tap wires straight. Each
lookup tap lies under its own request-table copy, which is why the taps
are not evenly spaced. The supply straps are 1.8 um wide, and VDD and VSS
alternate 3 um apart.

The abstract obstructs M1 to M9 over the whole block up to y = 99.98 um, so
the top routes nothing across it.

Clocks
------

``hn_clk`` (1.111 ns) and ``cfg_clk`` (4.0 ns) are asynchronous to each
other. The block has its own trees, which start at the clock pins, so the
top delivers the clock to the pin and allows for the block's insertion
delay. The specification's limits for ``hn_clk`` are 350 ps of insertion
and 80 ps of skew among the registers at SS. ``make check-clock`` on the
final database of ``release-1.1`` measured, with the extracted parasitics,
no OCV derate, and the SDC's ``BUFx4_ASAP7_75t_L`` driving the pin:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, latest register (ps)
     - register mean (ps)
     - earliest register (ps)
     - skew (ps)
     - macro clock lead on the mean (ps)
   * - SS, 0.63 V, 100 C
     - 275.7
     - 226.9
     - 204.5
     - 71.2
     - 23.0 to 74.8
   * - TT, 0.70 V, 0 C
     - 215.8
     - 168.6
     - 149.8
     - 66.0
     - 17.8 to 52.8
   * - FF, 0.77 V, 25 C
     - 184.7
     - 136.9
     - 118.7
     - 66.1
     - 15.6 to 41.5

The figure that the top must match is the mean arrival at the port
registers, since every port budget counts from it. The home node's tap
launch flops must see the edge that much after the block's ``hn_clk`` pin
sees it, and the RAS controller's capture flops likewise. The fabric's AHB
flops line up with the ``cfg_clk`` figure in the same way. Sign-off's clock
check in ``release-1.1`` gave, for the same driver:

.. list-table::
   :header-rows: 1

   * - corner
     - ``hn_clk`` port registers, mean (ps)
     - largest offset from the mean (ps)
     - ``cfg_clk`` port registers, mean (ps)
     - largest offset from the mean (ps)
   * - SS
     - 219.6
     - 45.2
     - 58.4
     - 0.5
   * - TT
     - 163.7
     - 43.8
     - 43.5
     - 0.5
   * - FF
     - 133.2
     - 44.7
     - 35.0
     - 0.6

The offsets are within the 5% of the period that sign-off allows (55.6 ps
for ``hn_clk``, 200 ps for ``cfg_clk``). The farthest ``hn_clk`` port
register is ``u_datapath.u_tap_req_in.flit_q[75]``, at 264.8 ps at SS.
Sign-off counts 486 port registers on ``hn_clk`` and 58 on ``cfg_clk``. For
``cfg_clk`` we have no insertion or skew figure over all its registers,
because ``make check-clock`` measures ``hn_clk`` only.

The Liberty views carry each tree as a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc on the clock pin. They are written without the
driving cell and without OCV derate, so the top adds its own driver and
derate. The models that ``make views`` wrote from the final database of
``release-1.1`` hold these rising-edge arcs:

.. list-table::
   :header-rows: 1

   * - corner
     - ``hn_clk`` min, max (ps)
     - ``cfg_clk`` min, max (ps)
   * - SS
     - 123.4, 251.9
     - 44.4, 50.4
   * - TT
     - 97.6, 201.5
     - 34.0, 38.2
   * - FF
     - 83.1, 175.6
     - 28.1, 31.5

The largest ``hn_clk`` arc at SS is 23.8 ps below the latest register in
the table above, which is about the delay of the driving cell that the
check counts and the models leave out. The smallest arcs lie well below the
earliest register. We have not traced which clock pin gives them, and the
clock-tree arcs were not compared with the block's own timing.

Port registers
~~~~~~~~~~~~~~

Every tap bit that a rule reads is captured at the boundary, and every
output comes straight from a register. Register names are those of the
hand-off netlist. Every port has a buffer between the pin and the logic
(sign-off's electrical check in ``release-1.1``).

.. list-table::
   :header-rows: 1

   * - ports
     - registers
   * - tap flits
     - ``u_datapath.u_tap_TAP.flit_q[i]``, for the 319 flit bits that the
       checker reads (REQ in 99, SNP out 74, RSP in 31, RSP out 43, DAT in
       30, DAT out 42)
   * - tap valids
     - ``u_datapath.u_tap_TAP.dec_seen``, the RTL's ``valid_q``, which the
       netlist names after the signal it drives
   * - ``ras_valid``, ``ras_last``, ``ras_data``
     - the output stage of the violation log, named after the ports
       (``ras_valid$_SDFFE_PN0P_``, ``ras_last$_SDFFE_PP0P_``,
       ``ras_data[i]$_SDFFE_PN0P_``)
   * - ``irq``
     - ``irq$_SDFF_PN0_``
   * - ``ahb_hrdata``, ``ahb_hreadyout``
     - ``ahb_hrdata[i]$_SDFFE_PN0P_``, ``ahb_hreadyout$_SDFFE_PN1P_``
   * - ``scan_out``
     - the last flop of each chain, through an output buffer

Here TAP is one of ``req_in``, ``snp_out``, ``rsp_in``, ``rsp_out``,
``dat_in`` and ``dat_out``. The other 193 flit bits are reserved or
unchecked fields (QoS among them) and reach no register, and the same holds
for 31 AHB input bits (size, burst, protection, the byte-lane address bits,
``ahb_htrans[0]`` and ``ahb_hwdata[31:14]``). These 224 inputs have pins
but no timing arc. ``ras_ready`` and the AHB address-phase inputs are not
registered first. ``ras_ready`` feeds the output stage's enables and the
``irq`` register in its own cycle, and the address phase feeds the decode
and the transfer state. ``ahb_hresp`` is tied low.

Port budgets
------------

The budgets are the specification's and stand in the two mode SDC files.
Input delays are counted from the mean clock arrival at the port registers
(above), and so are output delays. The hand-off SDC files carry them as
numbers against a register's clock pin (``-reference_pin``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (max, min)
     - ``shift`` (max, min)
   * - ``tap_*``
     - ``hn_clk``
     - input 450 ps, 0
     - 2 ns from the pin, no clock
   * - ``ras_ready``
     - ``hn_clk``
     - input 560 ps, 0
     - 2 ns from the pin, no clock
   * - ``ras_valid``, ``ras_last``, ``ras_data``, ``irq``
     - ``hn_clk``
     - output 560 ps, 0
     - 2 ns to the pin, no clock
   * - AHB-Lite inputs
     - ``cfg_clk``
     - input 2.0 ns, 0
     - 2 ns from the pin, no clock
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``cfg_clk``
     - output 2.0 ns, 0
     - 2 ns to the pin, no clock
   * - ``scan_in[6:0]``
     - ``hn_clk``
     - input 450 ps, 0
     - input 2.0 ns, 0
   * - ``scan_out[6:0]``
     - ``hn_clk``
     - output 560 ps, 0
     - output 2.0 ns, 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - input and output 2.0 ns, 0
     - input and output 2.0 ns, 0
   * - ``scan_en``
     - none
     - 1 ns from the pin to every load, no hold check
     - held at 1
   * - ``hn_rst_n``, ``cfg_rst_n``
     - none
     - 1 ns from the pin to the reset synchronizers, no hold check
     - as ``func``

Both modes use 30 ps of setup and 8 ps of hold uncertainty, 5% OCV
(10% on the register files), ``BUFx4_ASAP7_75t_L`` driving every input and
4 fF on every output. In ``shift`` both clocks run at 100 MHz. A minimum of
0 means that an input may change no earlier than the mean arrival, and that
the receiver of an output needs no hold beyond that edge.

The closest results at the ports in ``release-1.1``:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - where
   * - input hold, ``func``
     - +18.9 ps
     - +13.4 ps
     - +7.5 ps
     - tap capture registers (``tap_req_in_flit[105]``,
       ``tap_dat_out_flit[10]`` at FF)
   * - output setup, ``func``
     - +225 ps
     - +311 ps
     - +349 ps
     - ``scan_out[6]`` (``scan_out[0]`` at FF)
   * - output hold, ``func``
     - +82 ps
     - +56 ps
     - +40 ps
     - ``irq``
   * - setup through ``ras_ready``, ``func``
     -
     - +194 ps
     - +272 ps
     - ``ras_ready`` to the ``irq`` register (the worst setup path at TT
       and FF)

At SS the worst setup path is internal (+2.3 ps, into copy 2's read
address). The tap inputs hold with 7.5 ps to spare at FF, 1.5 ps over the
goal of 6 ps that release 1.1 set; release 1.0 had 1.5 ps there (Known
weaknesses and open items).

Resets
------

``hn_rst_n`` and ``cfg_rst_n`` are active low. Each may be asserted and
released at any time, asynchronously to both clocks, and is released inside
the block through a two-flop reset synchronizer in each clock domain that
uses it (four synchronizers in all). Where one reset reaches the other
domain's logic, two more flops of that clock follow its synchronizer. The
interface specification, Resets, states what each one clears and keeps.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - first accepted transfer after release
   * - ``hn_rst_n``
     - 12 ns, with both clocks running
     - a tap flit sampled at the third rising ``hn_clk`` edge at which
       ``hn_rst_n`` is high
   * - ``cfg_rst_n``
     - 12 ns, with both clocks running
     - an AHB address phase taken at the third rising ``cfg_clk`` edge at
       which ``cfg_rst_n`` is high

The 12 ns are three ``cfg_clk`` and ten ``hn_clk`` cycles, which cover the
synchronizers, one edge for every flop reset through its D input, and the
far end of the register handshake. Either reset may be applied alone. While
``hn_clk`` logic is in reset, ``ras_valid`` and ``irq`` are low, and an AHB
access to an ``hn_clk`` register completes with no wait state and reads zero
once ``cfg_clk`` sees the reset, two edges after the synchronizer's output
falls. An access already waiting then ends at the latest two ``cfg_clk``
edges after the edge that follows the assertion. After ``hn_rst_n`` alone is
released, ``hn_clk`` registers are reached again from the fifth ``cfg_clk``
edge at which it is high. Rule and interrupt enables are kept through
``hn_rst_n`` alone.

The reset pins reach only the synchronizers' clear pins, within the 1 ns
bound of the SDC. Recovery at the synchronizers had +948 ps of slack at SS
in ``release-1.1``.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, brought out as the M9
straps listed under `Pins`_. Signals use M1 to M7, and M8 and M9 carry only
power. The block expects flip-chip bumps over it as the interface
specification (Power analysis) places them, each with a 16 um pad on M9:

.. list-table::
   :header-rows: 1

   * - row
     - VDD bumps at x (um)
     - VSS bumps at x (um)
   * - y = 25 um
     - 12.5, 62.5, 112.5, 162.5
     - 37.5, 87.5, 137.5, 187.5
   * - y = 75 um
     - 37.5, 87.5, 137.5, 187.5
     - 12.5, 62.5, 112.5, 162.5

The chip's bump map must place the block's bumps as in the table. The two
rows are staggered so that each rail has a bump near the north-east log
macros. Sign-off feeds each rail at every M9 strap of that rail that
crosses a pad, at the pad's middle and 7 um either side, which gives 69
feed points on VDD and 66 on VSS (``make power-sources``).

The specification limits static IR drop to 3% on each rail, and in a
hierarchy that limit is shared between the levels, since their drops add.
This level takes the drop from the bump pads inward, with ideal supplies at
the feed points. The package and the chip's own bump-to-block path are not
counted here, so the chip's budget must leave this level its 3% on each
rail. Measured in ``release-1.1`` (static, TT, 0.70 V), as in ``signoff-96e``:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - worst point
   * - VDD
     - 1.95% (13.6 mV)
     - ``macro_clock_buffer_1`` at (72.954, 97.470) um
   * - VSS
     - 2.24% (15.7 mV)
     - the low log macro at (194.324, 85.008) um

Power on the bench's sustained workload (all six taps valid in every
cycle) is 112.6 mW at TT in ``release-1.1``, of which 95.8 mW is in the
twelve register files and 1.68 mW is leakage. The kit ships no power for
these macros beyond their typical Liberty view, so sign-off adds the 3 mW a
macro of the specification to what that view gives, which comes to about
8 mW for each. The same power feeds the IR-drop analysis. At that workload
the 64 blocks of the chip draw 7.2 W. Leakage at SS, dynamic drop and
current density were not measured (ASAP7 states no current limits).

Registers
---------

Registers are 32-bit words on ``ahb_haddr``. Bits 1:0 of the address,
``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored, and every
response is OKAY. Addresses and bits not listed read zero and ignore writes.
``cfg_clk`` registers answer with no wait state. Registers in ``hn_clk``
are read through a request and acknowledge handshake with a held snapshot,
so their transfers have wait states (interface specification, AHB-Lite
transfers).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - clock
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - constant
     - RO
     - 0x010E0660 (revision 1), 0x020E0660 (revision 2)
     - [7:0] ``ENTRIES`` (96), [15:8] taps (6), [23:16] rules (14),
       [31:24] revision
   * - 0x004
     - ``RULE_ENABLE``
     - ``cfg_clk``
     - RW
     - 0x3FFF (revision 1), 0x13FFF (revision 2)
     - [13:0] one enable a rule, [16] ``EARLY_DBID`` (revision 2 only)
   * - 0x008
     - ``IRQ_ENABLE``
     - ``cfg_clk``
     - RW
     - 0
     - [0] interrupt enable
   * - 0x00C
     - ``STATUS``
     - ``hn_clk``
     - RO, W1C
     - 0
     - [6:0] records in the log, [8] overflow (write 1 to clear),
       [9] output stage holds a record
   * - 0x010
     - ``LOG_DROPS``
     - ``hn_clk``
     - RO
     - 0
     - dropped records
   * - 0x014
     - ``UNCHECKED``
     - ``hn_clk``
     - RO
     - 0
     - served events with a hazard candidate left unconfirmed
   * - 0x020 + 4k
     - ``FLITS[k]``
     - ``hn_clk``
     - RO
     - 0
     - valid flits seen on tap k, k = 0 to 5 in tap order
   * - 0x040 + 4r
     - ``VIOLATIONS[r]``
     - ``hn_clk``
     - RO
     - 0
     - flits that raised rule r after masking, r = 0 to 13

Counters are 32 bits and wrap. Software tells the revisions apart by
``ID[31:24]``. Revision 2 (interface specification, Revision 2: early DBID
release) adds ``EARLY_DBID`` in ``RULE_ENABLE[16]``, which is set by
``cfg_rst_n`` and turns on the early DBID release. Every write of
``RULE_ENABLE`` loads bit 16, so software written for revision 1, which
writes the upper bits as zero, turns the release off. Software that keeps
it on writes bit 16 as 1 with every write. Revision 2 keeps every port,
pin, the outline, the clock tree and the power grid of revision 1.
``ahb_hwdata[16]``, which revision 1 leaves unread, drives an input buffer
(BUFx2) in revision 2, so its pin capacitance is that buffer's input.

Scan
----

The block has full scan with eight chains, one clock each. Every flop is an
ASAP7 ``SDFHx1`` on a chain, except the eight flops of the four reset
synchronizers, which need an asynchronous clear that no ASAP7 scan flop
has. The twelve register files are not scanned. ``make check-scan`` on the final
database of ``release-1.1`` traced and shifted every chain:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - data at ``scan_out``
   * - 0 to 5
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``hn_clk``
     - 755 each
     - inverted
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``hn_clk``
     - 756
     - true
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``cfg_clk``
     - 66
     - true

That is 5,352 scan flops in all. ``SDFHx1`` has only a QN output, and each
flop's QN drives the next flop's SI, so the data inverts at every hop. A
chain of odd length therefore returns its input inverted, and the value
held in a flop is the shifted bit inverted once for every flop between it
and ``scan_in``. The test program must take the polarity of each flop from
the chain order in the netlist.

``scan_en`` is the only test control. When it is high every scan flop takes
SI and every clock gate is open through its test enable. When it is low the
block is in functional operation, which is also the capture. The SDC
bounds ``scan_en`` to 1 ns from the pin to every load and gives it no hold
check, while the clock reaches the flops up to 275.7 ps after the clock
pin at SS. The tester should therefore change ``scan_en`` in the middle of
a shift period, which leaves more than 1 ns on each side. Both resets stay
high during shift and capture, as they did in the shift simulation,
because the reset synchronizers are not scanned. With the resets high, the
synchronizers release within two edges of their clocks, which the first
shift cycles provide.

Shift is signed off at 100 MHz on both clocks, with 2 ns each way at every
scan port. In ``release-1.1`` the ``shift`` mode had +269 ps of setup at SS,
on a crossing bounded to 1 ns rather than a scan hop, and +27.7, +19.6 and
+10.6 ps of hold at SS, TT and FF on scan paths. No faster shift was timed.
No capture mode of its own was timed, no ATPG was run, and fault coverage
is not measured.

Views
-----

``make views`` writes the hand-off views of the base revision into
``build/views/base``, and ``make views FLOW_VARIANT=eco`` those of revision
2 into ``build/views/eco`` from revision 2's database:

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

On the final databases of release 1.1 (run ``release-1.1``) the
abstract's 702 pins and each corner's model arcs, 1,664 on the base and
1,668 on revision 2, agreed with the block (``make views``). The
timing models carry no OCV derate and no clock uncertainty, so the top
applies its own. In release 1.0, revision 2's tap inputs needed up to 34.9
ps more setup at SS than the base's, and its AHB address up to 24.5 ps
more (Hand-off views run record, run ``eco-96g``); release 1.1's two sets
of views were not compared that way. The top takes each revision's own
views.

Estimates
---------

The kit gives the register files a typical Liberty view only, which every
corner reads with a 10% derate. These figures rest on it and are
estimates:

- Setup at SS, whose worst path (+2.3 ps in ``release-1.1``) ends at the
  read address of request-table copy 2, and every other path into or out
  of a register file, at every corner.
- The macro clock leads in the clock table, and the hold of the macro
  inputs that those leads set.
- The 95.8 mW of the register files and so the 112.6 mW in total, and the
  IR drop that uses that power.

By design every port arc of the Liberty views starts or ends at a boundary
register, but we have not traced whether any arc passes through a register
file.

Known weaknesses and open items
-------------------------------

- A losing hazard candidate is counted in ``UNCHECKED`` and not retried
  (review R17). A false hash match during a long snoop burst takes the one
  confirmation read in every cycle, so a real hazard on RSP out in that
  window is only counted.
- Two mutants survive the testbench, bit 24 of a ``FLITS`` counter stuck at
  zero and the reset value of one stored hash inverted. Neither is reached
  by a short run (Verification notes, Known weaknesses).
- The testbench of revision 2 does not exercise a change of ``EARLY_DBID``
  within two cycles of an early release, or SNP out or DAT in beside one.
- The home node must send no forwarding snoop, return read data only as
  CompData, and allocate an entry only for a request that it accepts
  (interface specification, Protocol scope and Events). A transaction
  outside that scope leaves its entry live, and later flits on its line or
  index raise rules 13 and 0.
- Revision 2's route in release 1.0 (run ``eco-96g``) rests on a second
  check of the router's leftover violations, on the written database in a
  session of its own, and its clock trunks were routed again near the
  changed cells without their non-default rule (release record). Both ECO
  stages now hold every clock net's wiring and rule, and a check of the
  project's own compares them with the stage's starting database
  (``runs/release_1_1.rst``). Release 1.1 is built that way, and in its run
  (``release-1.1``) that check found no clock net changed on either
  revision but the three leaves that gain a flop. The netlist patch removes the same 19 base cells there as on
  the earlier base, so its frozen-design exceptions stand. It adds an
  input buffer, ``eco_dbid_input_1``, behind ``ahb_hwdata[16]``, which the
  base leaves unread.
- The macro clocks lead the registers' mean by 22.8 to 74.9 ps at SS
  instead of about 50 ps, and the tap capture registers were not moved
  nearer the mean. Hold at those inputs rests on the repair margins.
- Tap input hold is +1.5 ps at FF in release 1.0. Hold inside a block read
  flat at the top has been 4 to 6 ps worse than alone on this kit, so the
  top should time the block flat and may find misses there that the block
  alone does not show. From release 1.1 the block keeps at least 6 ps of
  hold at every corner and mode, a goal of its sign-off configurations: the
  base's ECO stage repairs hold to 8 ps, and release 1.1's base and
  revision 2 signed off with +7.5 ps at FF, 1.5 ps over the goal (run
  ``release-1.1``, ``runs/release_1_1.rst``).
  6 ps is only the top of the kit's 4 to 6 ps, so the advice to time the
  block flat stands.
- The snoop-target write-mask fanout has no planned buffer tree. Its slew
  is repaired at every stage instead.
- In releases 1.0 and 1.1 the macro clock's delay stages named a cell and
  its net alike, and the finish stage renamed the net. From release 2.0
  the tree step names the nets ``macro_clock_delay_net_N`` at the source;
  the finish stage's renaming stays for any other such pair.
- Insertion and skew over all ``cfg_clk`` registers, leakage at SS,
  dynamic IR drop and fault coverage are not measured.
- The abstract's obstructions end at y = 99.98 um, 0.277 um short of the
  north edge. The GDS of both revisions holds no shape in that strip but
  the boundary, so the top may route there (``make views``, edge strip
  check; ``runs/views.rst``, Edge strips).
