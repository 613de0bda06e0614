Gaillac-TXC specification
=========================

Gaillac-TXC is a passive checker that sits beside one CHI home node of the
server mesh. It watches six flit header taps, keeps the phase of up to 96
live transactions (``ENTRIES``), checks every flit against the stored request and the
transaction's phase, and logs each violation as a 128-bit record that is
drained to the RAS controller. It never stalls a tap, so every stage accepts
six flits in every cycle. The block is one flat level, ``gaillac_txc``, built
in ASAP7 at 900 MHz (1.111 ns).

What is seen at the ports and registers (field maps, events, rules, records,
the stream, the register map and the resets) is specified in the interface
document. This document covers how the block is built.

Pipeline
--------

A flit on a tap in cycle t passes six stages. The stage names are used in
the RTL as signal prefixes.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - t
     - TAP
     - the flit is on the pins and is captured at the end of the cycle
   * - t+1
     - DEC
     - field split, event code, entry index and range check, line hash of
       REQ in and SNP out, stored hashes of the RSP out and DAT out entries,
       the 15 pairwise same-entry compares, SRAM read addresses; REQ in
       writes the eight request-table macros and the entry's hash
   * - t+2
     - LOOK
     - phase table merge and write, six pre-state reads; SRAM data arrive
       about 240 ps into the cycle and the field checks finish inside it;
       hash match across in-service entries and one candidate chosen, whose
       stored address is read from copy 2; snoop-target write
   * - t+3
     - RULE
     - violation vector for each tap from the pre-state, the same-cycle
       compares and the field checks; hazard candidate confirmed; rule
       enables applied
   * - t+4
     - REC
     - one record selected, the other violating taps summarized in it,
       written to the log or to the output stage; counters updated
   * - t+5
     - OUT
     - ``irq`` high and, with an empty log and ``ras_ready`` high, beat 0
       on the stream
   * - t+6
     -
     - beat 1 on the stream

The specification of the customer allows six cycles from tap to flag. We use
five, so one stage can still be added where timing needs it without any
change at the ports other than the latency.

The read-merge-write loop of the phase table is one cycle by construction:
the flits of cycle t+1 are merged in the cycle after those of cycle t, and
their checks must see that merge. Every check therefore reads the state as
it stood before its own tap cycle, and the state tables are timed so that no
stall or replay is needed:

- REQ in writes the request table and the hash at the end of DEC. A lookup
  of the same tap cycle is sampled at the same edge and returns the old word
  (the macros give the old word on a read at the writing edge), and a lookup
  one cycle later sees the new word.
- The snoop-target table is written in LOOK, because the write mask depends
  on whether the snoop is the entry's first, which the pre-state tells. A
  snoop response in the next tap cycle reads at the writing edge, so that
  one case takes the pending write through a bypass. This is the only bypass
  in the design.
- An entry allocated by REQ in in the same cycle is removed from the hazard
  candidates, so that the copy 2 read never sees the new request in place of
  the one it should confirm.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - tap decoders
     - ``txc_tap_req_in``, ``txc_tap_snp_out``, ``txc_tap_rsp_in``,
       ``txc_tap_rsp_out``, ``txc_tap_dat_in``, ``txc_tap_dat_out``
     - boundary registers on every bit, field split, event code, range check
       against ``ENTRIES``, line hash
   * - phase table
     - ``txc_phase_table``
     - ``ENTRIES`` x 14 flops, six event buses in, six pre-state reads out,
       one next-state function per entry, event registers replicated per
       quarter, one clock gate per group of entries
   * - request table
     - ``txc_req_table``
     - four copies, one per lookup channel (RSP in, RSP out, DAT in,
       DAT out), each an address half and an attribute half in two
       ``fakeregfile_128x64``
   * - snoop-target table
     - ``txc_snoop_table``
     - two ``fakeregfile_128x64`` holding the 64-bit vector of snooped
       requesters, one read by RSP in and one by DAT in
   * - address match
     - ``txc_addr_match``
     - ``ENTRIES`` x 14-bit hashes in flops, compare against every entry in
       service, one candidate a cycle
   * - rule engine
     - ``txc_rule_engine``
     - rules 0 to 13, enable mask, record build
   * - log
     - ``txc_violation_log``
     - 64 records in two ``fakeregfile_64x64``, output stage, overflow,
       interrupt
   * - counters
     - ``txc_counters``
     - flit, violation, drop and unchecked-hazard counters in ``hn_clk``
   * - configuration
     - ``txc_ahb_regs``, ``txc_cdc``
     - AHB-Lite slave and registers on ``cfg_clk``; request and acknowledge
       handshake with a held snapshot; static-control synchronizers
   * - wrappers
     - ``txc_sram_128x64``, ``txc_sram_64x64``, ``txc_clock_gate``,
       ``txc_sync``, ``txc_reset_sync``, ``txc_revision``
     - the only places where kit cells or macros are named
   * - pipeline
     - ``txc_datapath``
     - the ``hn_clk`` checking pipeline from the taps to the record

Request table words
~~~~~~~~~~~~~~~~~~~

REQ in writes the same two words into all four copies.

.. list-table::
   :header-rows: 1

   * - half
     - content
     - read by
   * - address
     - line address (42 bits), ``ns``, opcode
     - copy 0 for SNP out, copy 1 for RSP out, copy 3 for DAT out (all in
       DEC), copy 2 for the hazard candidate (in LOOK)
   * - attribute
     - requester ``src_id`` and ``txn_id``, opcode, size, order, memory and
       snoop attributes, ``exp_comp_ack``
     - copy k for lookup channel k (RSP in, RSP out, DAT in, DAT out)

Every field read from a macro is masked by the pre-state live bit before it
reaches a check or a record, and an out-of-range index never addresses an
array. A word that was never written therefore never reaches an output, and
the macros are not initialised.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - written by
     - read by
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - REQ in
     - lookups, SNP out address check, hazard confirmation
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - SNP out
     - snoop responses on RSP in and DAT in
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - record write
     - stream drain

The kit gives only a typical Liberty view for these macros (read data 218 ps
after ``rclk``, setup 50 ps), so timing derates them by 10% and every macro
figure in our documents is an estimate. The kit's Verilog models have other
pins, so we simulate our own 1R1W models (``rtl/models``) with the LEF's
pins, an active-high write mask and the old word on a read at the writing
edge.

Revision number
~~~~~~~~~~~~~~~

The revision field of ``ID`` (bits 31:24) is driven by ``txc_revision``
inside ``txc_ahb_regs``. Each bit has one ``TIEHIx1_ASAP7_75t_L`` and one
``TIELOx1_ASAP7_75t_L``, the LVT ties that the flow itself uses, named
``u_ahb_regs.u_revision.g_bit[i].u_high`` and ``u_low``. The parameter
``REVISION``, set from ``ID_REVISION`` of the package, selects the tie that
drives the bit, and the other tie's output has no load. The read
multiplexer therefore takes all eight bits as inputs instead of folding a
constant into its logic.

Both ties of every bit must survive to the routed database, so that a later
revision number can be set by a metal-only change that moves the bit's load
to the other tie. Synthesis deletes a cell whose output has no load, so the
ties carry the keep attribute. The floorplan step marks all 16 dont_touch
before the flow's tie fan-out repair, which would otherwise replace each
used tie by a new one beside its load and delete the unused ones. The
spare cells (Spare cells) are the only other dont_touch cells. Because ``global_connect`` skips dont_touch cells, the
power-grid script lifts the mark while it connects the supply pins.

The unused tie of a bit has no net, so global placement has nothing to
place it by. In a first placement every unused tie went to the west edge,
190 um from its pair. It is now moved onto the used tie before
legalization, and both ties of every bit lie within 2 um of its load.

Protocol models
---------------

Two Murphi models in ``model/`` check the protocol phases and the LOOK
pipeline beside the RTL. ``make model`` runs them. Their scope, sizes and
findings are in the verification notes.

Clocking and resets
-------------------

- ``hn_clk`` (1.111 ns) clocks everything but the AHB side. ``cfg_clk``
  (4.0 ns) is asynchronous to it.
- Crossings: the static controls (``RULE_ENABLE``, ``IRQ_ENABLE``) pass
  two-flop synchronizers without reset; register reads and the overflow clear
  pass the four-phase request and acknowledge with a held snapshot, whose
  address, write data and snapshot are held stable while they are sampled.
  Each crossing is bounded by a maximum delay in the constraints.
- Each reset has a reset synchronizer in each domain that uses it. These are
  the only flops with an asynchronous clear (ASAP7 has no scan flop with
  one), and they stay out of the scan chains. Every other flop is reset
  through its D input, and the synchronized reset opens every clock gate.
- The phase table is split into groups of entries, each behind its own
  integrated clock gate, enabled by an event on the group or by reset. The
  test enable of every gate is ``scan_en``.

Clock trees
-----------

``hn_clk`` is built by the flow's tree builder as a balanced H-tree of
``BUFx12f`` buffers, estimated on M5 wire, with the twelve clock gates of the
phase table and their groups below it. ``cfg_clk`` gets its own small tree.
The limits are 350 ps of insertion and 80 ps of skew among the registers at
the slow corner.

The macros are clocked about 50 ps ahead of the registers, because their
read data arrives 218 ps after the edge while their inputs need 50 ps of
hold. Their clock pins are taken off ``hn_clk`` before the tree is built,
since the builder would give them a tree of their own. Afterwards each
macro gets a ``BUFx12f`` in the channel beside its clock pins, fed from the
register tree at the buffer whose latency brings the pins nearest 50 ps
ahead of the registers' mean at the slow corner. A macro pin hung straight
on a distant tree net came out 280 ps late, because the wire to the macro's
large clock pin load dominates, so the buffer stands at the pins. The
buffer is then stepped through the sizes from ``BUFx4f`` to ``BUFx24``
toward the aim, and a macro still more than 12 ps early gets up to two
``BUFx4f`` in series ahead of it. The tree's levels lie far apart, so the
leads still spread (see the closure record).

The spare flops (Spare cells) hang on the ungated ``hn_clk`` and
``cfg_clk`` nets when they are placed, so the tree builder gives each one
a free-running leaf like any other register of its clock.

The tap capture registers' hold budget counts from the registers' mean
arrival, so a capture register that the tree clocks more than 5 ps late is
moved to a nearby ungated leaf clocked up to 15 ps early, where one lies
within 20 um.

The constraints are read again once the tree is built, because the port
budgets count from the registers' mean arrival, and timing is then repaired
at both corners. Slew is repaired after scan stitching, after the tree and
after global route, and setup and hold after the tree and after global
route, with the margins that the flow's configuration states.

Revision 2 lengthens paths of the rule engine, so the base leaves room on
them. Its new gates sit between the existing cones and the D
pins of ``rule_vector[0][0]``, ``[3][8]``, ``[3][9]`` and ``[3][11]`` in the
rule engine. In release 1.1, with the new cells at the means of what they
join and no repair, the change took about 300 ps of setup slack from
``rule_vector[3][11]`` (+248.2 ps on the base, -50.7 ps after routing in run
``eco-96f``), and only a repair with Vt swaps brought it back. A later
metal-only change could neither swap nor resize, and a spare stands farther
off than a new cell at its mean. Every repair of the base (placement, clock tree,
global route and the ECO stage) therefore times these four registers with
300 ps more setup uncertainty, so that the base cells on their paths come
out fast enough. The new logic also reads the copies' hit signals, which
in the base end one gate later at the load enables of ``rule_stored_txn``
and ``rule_stored_src``; in run ``metal-1`` that trunk had 238 ps to spare
there and lay outside the four registers' fan-in. Those 76 registers get
the same uncertainty. Sign-off reads the project's SDC without it.

Floorplan
---------

- The die is a 2:1 rectangle, wider than tall, sized for 48% starting
  utilization. The outline was fixed at RTL freeze (below).
- The ten 128-deep macros stand in a row along the north edge. Each copy's
  two halves are back to back with their pins facing out into channels of
  logic (R0 on the left, MY on the right), and each lookup copy sits above
  the x range of its own tap's pins, so that the address and flit fields run
  straight north. The snoop-target copies sit beside the RSP in and DAT in
  copies. The row ends west of the log macros.
- The two log macros stand at the north-east corner with pins facing west,
  which leaves the lower east edge to the stream and AHB pins.
- The phase table and hash match fill the middle band between the tap
  decoders (south) and the macros (north). The rule engine lies east of them,
  and the AHB registers and synchronizers sit in the south-east corner.
- Macros get halos and channels for about five hold buffers on each input,
  and soft blockages keep logic out of the channel mouths.
- Taps are on the south edge in the order of the interface document, each
  with an explicit x range: REQ in and SNP out packed at the west end, the
  four lookup taps about 30 um apart under their copies, and ``hn_clk``
  between two taps near the middle. Stream, interrupt and AHB pins are on
  the east edge and scan on the west edge.

The figures of the placed design at 96 entries (run ``place-96``):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, core
     - 200.5 x 100.3 um, 196.5 x 98.0 um (core margins 1 um north and south,
       2 um east and west, so both are 2:1)
   * - macro row
     - 10 x 8.36 um of 128-deep macros, the log column of 8.36 um and six
       12 um channels come to 164 um, spanning x 34.5 to 198.5 um with the
       macros' lower edge at 65.472 um on the M4 pitch
   * - macro orientation
     - address half of each copy R0 on the west, attribute half MY on the
       east; log low half in the corner and high half below it, pins west
   * - keep-outs
     - rows cut 1 um around each macro, a soft blockage over each channel
       and 5 um below it
   * - south pins
     - M5, 0.144 um apart; REQ in from 1 um inside the core's west edge and
       SNP out 1 um after it; each lookup tap centred under its copy, with
       centres 28.7, 28.7 and 49.1 um apart (the DAT in snoop copy stands
       between copies 2 and 3); ``hn_clk`` midway between RSP out and DAT in
       and ``hn_rst_n`` 2 um west of it
   * - east pins
     - from 2 um below the log column southwards: the stream, ``irq``,
       ``cfg_clk``, ``cfg_rst_n``, then the AHB-Lite inputs and outputs
   * - west pins
     - ``scan_en``, ``scan_in``, ``scan_out``

Pins are placed by our own script and fixed, so placement does not move
them.

Spare cells
~~~~~~~~~~~

The base holds spare gates and flops for a later metal-only change. Such a
change takes every gate and flop that it adds from a spare, and no base cell
is added, moved, resized or given another threshold voltage. Revision 2
(interface specification, Revision 2: early DBID release) does not use the
spares: its patch is built of new cells (RTL freeze). The placement
step adds the spares once global placement and its setup repair are done,
and the flow's detailed placement legalizes them with the other cells. The
plan is kept in ``flow/spares.tsv``, which the placing script
(``flow/scripts/spares.tcl``) and ``make check-spares`` both read.

We size the spares from revision 2's patch of release 1.1, where it was an
all-layer change of 122 cells. Its 38 cells that rebuilt the read cones of
``ahb_hrdata[24]`` and ``[25]`` are no longer needed, because the revision
field of ``ID`` moves to a wrapper of tie cells. That leaves 83 cells,
three of them flops. Traced through the patch, 75 of its cells feed the
four collision registers of the rule engine and 21 feed ``ahb_hrdata[16]``
(6 of them both), and the two synchronizer stages of ``EARLY_DBID`` join
the static-control synchronizer. Inverters were the largest kind (43 of
122, most of them on base nets whose complement alone was found), then AND3
and OR3 (21) and buffers (9).

- Each focused region holds about three times what revision 2 took there
  (244 spares for 75 cells at the collision logic, 74 for 21 at the AHB
  registers, 26 for the synchronizer pair and the few gates beside it). A
  patch can use only the kinds that stand within reach of its nets, and a
  later change of the same logic must still find spares.
- The grid holds 220 spares, about two and a half times the whole
  revision, for a change elsewhere.
- The collision spares are SLVT, in x1 and x2 where the library has both,
  since the change lies on the tightest path. The other regions use LVT,
  the base's main flavour.
- The library has no two-input multiplexer, so AO22 and AOI22 serve as one.
  AND4, OR4, AOI211 and OA211 stand only at the collision logic, where the
  patch used them.
- Every spare flop is the base's scan flop, ``SDFHx1_ASAP7_75t_L``.

The count is taken against the 50,000 placed cells of the requirements.
The 564 spares are 1.13% of that, and with their 174 tie cells 738 cells or
1.48%. On release 1.1's base, whose placement holds 46,684 standard cells
before the spares (taps aside), they are 1.21% and 1.58%. Together they
take 64.4 um2, 0.33% of the core.

.. list-table::
   :header-rows: 1

   * - region
     - found from
     - place
     - spares
     - reason
   * - collision
     - the registers ``u_datapath.u_rule_engine.rule_vector[0][0]``,
       ``[3][8]``, ``[3][9]`` and ``[3][11]`` with four levels of the logic
       that feeds them
     - groups 3 um apart along the segment from the centroid of the
       fan-in to the centroid of the four registers, nearest to it first,
       with distances scaled by the fan-in's spread, so that the last gates
       of a new chain can stand by the registers
     - 238 gates, 6 ``hn_clk`` flops
     - same-cycle collision logic of the early release, the densest region
   * - ``ahb``
     - the ``cfg_clk`` registers outside ``u_cdc`` with four levels of the
       logic that feeds ``ahb_hrdata``
     - groups 4 um apart around the centroid of those cells, nearest
       first, with distances scaled by the cells' spread
     - 70 gates, 4 ``cfg_clk`` flops
     - ``EARLY_DBID``, its write and the read multiplexer by the east edge
   * - ``sync``
     - the registers of ``u_cdc.u_static_sync``
     - as for ``ahb``, 5 um apart
     - 22 gates, 4 ``hn_clk`` flops
     - the synchronizer of a new static control
   * - ``grid``
     - the core outside the macros, 2 um around them and the channel
       blockages
     - an even grid, one group about every 13 um, clear of the groups above
     - 208 gates, 12 ``hn_clk`` flops
     - a change anywhere else

.. list-table::
   :header-rows: 1

   * - kind
     - collision (SLVT)
     - ``ahb``
     - ``sync``
     - ``grid``
   * - ``INVx1``, ``INVx2``
     - 40, 12
     - 16, 0
     - 6, 0
     - 40, 8
   * - ``BUFx2``, ``BUFx4``, ``BUFx6f``
     - 10, 6, 0
     - 4, 2, 0
     - 2, 0, 0
     - 12, 8, 4
   * - ``NAND2x1``, ``NAND2x2``
     - 12, 4
     - 6, 0
     - 2, 0
     - 16, 0
   * - ``NOR2x1``, ``NOR2x2``
     - 12, 4
     - 6, 0
     - 2, 0
     - 16, 0
   * - ``AND2x2``, ``OR2x2``
     - 10, 10
     - 4, 4
     - 2, 2
     - 12, 12
   * - ``AND3x1``, ``AND3x2``
     - 20, 4
     - 4, 0
     - 0, 0
     - 12, 0
   * - ``OR3x1``, ``OR3x2``
     - 20, 4
     - 4, 0
     - 0, 0
     - 12, 0
   * - ``AOI21x1``, ``OAI21x1``
     - 6, 6
     - 2, 2
     - 0, 0
     - 8, 8
   * - ``AO21x1``, ``AO21x2``, ``OA21x2``
     - 12, 4, 8
     - 4, 0, 2
     - 2, 0, 2
     - 10, 0, 8
   * - ``XOR2x1``, ``XOR2x2``
     - 4, 2
     - 0, 2
     - 0, 0
     - 0, 8
   * - ``AO22x1``, ``AO22x2``, ``AOI22x1``
     - 6, 2, 0
     - 6, 0, 2
     - 2, 0, 0
     - 8, 0, 6
   * - ``AND4x1``, ``OR4x1``, ``AOI211x1``, ``OA211x2``
     - 6, 6, 4, 4
     - 0
     - 0
     - 0
   * - ``SDFHx1`` (LVT)
     - 6
     - 4
     - 4
     - 12
   * - all
     - 244
     - 74
     - 26
     - 220

The spares of a region are formed into groups, each with its own
``TIELOx1_ASAP7_75t_L`` and kinds taken in turn, so that every group holds
a mix. The placing script finds every region by unit, register name and
connectivity in the placed database, never by a gate's number, because the
base will be synthesized afresh. These rules hold for every spare and are
checked on the final database:

- Every input of a spare gate is on the tie net of its own group. A tie
  feeds at most eight inputs and stands within 10 um of each of them
  (centre to centre, x plus y). The gate's output is left unconnected.
- Spare gates and ties are dont_touch, so that no repair, buffer removal
  or fill takes them. They get their supplies first, because
  ``global_connect`` skips a cell that is dont_touch. A change that uses a
  spare must lift dont_touch to rewire it, since odb refuses every edit of
  such a cell (ODB-0369, ODB-0370), and set it again.
- Spare flops are not dont_touch, because the tree builder stops on a
  sink that is. Each one's D is tied like a gate input, its clock is the
  ungated ``hn_clk`` or ``cfg_clk`` net before the tree, so that it gets a
  free-running leaf, and its scan enable is the branch of the nearest scan
  flop. Its QN drives only its scan chain, which is one of its own clock.

Three spare flops carry the names that revision 2's synthesis gives its
new registers. The constraints' synchronizer patterns and revision 2's
crossing entries then already cover them, and the clock tree's sinks,
which revision 2 keeps, stay the same once they are used.

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - placed beside
   * - ``early_dbid_cfg$_SDFFE_PN1P_``
     - ``cfg_clk``
     - the ``rule_enable_cfg`` registers
   * - ``u_cdc.u_static_sync.first_stage\[15\]$_DFF_P_``
     - ``hn_clk``
     - the other first stages
   * - ``u_cdc.u_static_sync.data_out\[15\]$_DFF_P_``
     - ``hn_clk``
     - the other second stages

A metal-only change lists the spare pins that it connects in a text file,
one line a pin with the instance, the pin and the net, separated by tabs,
and lines that begin with ``#`` are comments. Revision 2's checks pass the
file to ``make check-spares`` (``CHECK_SPARES_USED``). Every listed pin
must then be on exactly its listed net, the unlisted pins of every spare
follow the rules above, and every spare keeps its master, place and
orientation from the database that the change started from.

Routing
-------

Signals route on M2 to M7. The macros block M1 to M4, so over the macro row
M6 is the only horizontal layer. Global routing keeps 0.20 of M2, M3 and M5,
0.10 of M4 and 0.05 of M6 and M7 in reserve, whose straps already count as
blockages. These reserves were set while the phase table's read trees were
still mixed and about 2,900 nets crossed the middle third of the die (runs
``route-trial-96`` and ``route-96``). With the trees kept per event copy,
global routing ends with no overflow at 30% of the tracks, and the detailed
router reaches no violation in nine iterations (run ``route-96c``). ASAP7
has no antenna rules and no diode cell, and the router's own antenna check
finds nothing.

Power
-----

Signals route on M1 to M7, and M8 and M9 carry only power. The grid runs
from the M1 and M2 rails through M5, M6 and M7 straps to M8 and M9 straps.
M6 and M8 are both horizontal, so M7 joins them. Each macro has its own grid
of M5 straps over its M4 supply bars. Static IR drop is analysed with feed
points over each bump's pad on M9 (the staggered bump map of the interface
specification, 16 um pads) and 3 mW for every macro, against 3% on each
rail.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per rail (um)
     - direction
   * - M5
     - 0.12
     - 5.4
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.544
     - 3.24
     - vertical
   * - M8
     - 1.8
     - 6.0
     - horizontal
   * - M9
     - 1.8
     - 6.0
     - vertical
   * - M5 over each macro
     - 0.12
     - 1.08
     - vertical

The first grid (M7 at 10.8 um, 1.6 um M8 straps at 21.6 um with a second
set over the macro row, 1.6 um M9 straps at 10.8 um) dropped 8.70% on VDD
and 3.28% on VSS at the north-east log macro (run ``signoff-96c``). The
sign-off counts 8 mW a macro, which puts 96 mW of the block's 112 mW in
the twelve macros. We split that drop by layer with the flow's own
analysis on the routed database and the sign-off's power of each instance,
setting one group of layers at a time to a negligible resistance:

.. list-table::
   :header-rows: 1

   * - layers without resistance
     - VDD drop
     - VSS drop
   * - none (first grid)
     - 8.70%
     - 3.28%
   * - M8, M9 and their vias
     - 2.37%
     - 1.71%
   * - M5, M6, M7
     - 2.06%
     - 1.15%
   * - M4 (the macros' supply bars)
     - 7.60%
     - 2.71%
   * - M1, M2
     - 7.04%
     - 3.26%

Most of the drop lay in the lateral spread from the bumps through M9, M8
and M7 to the macro row and the log column. M8 and M9 carry no signals, so
their straps are made as wide and as close as the rules allow (2 um at
most on both layers, 1 um apart), and M7 straps are three times as dense.
The east end had VSS bumps only, so the bump rows are staggered. With these
the analysis gives 2.03% on VDD and 2.25% on VSS (run ``ir-grid``). Denser
M7 costs signal tracks on M7, whose use at global routing is recorded in
the run records.

Scan
----

Every functional flop is replaced by a scan flop by our own script after
floorplan, and chains are stitched by location and clock leaf after
placement, one clock domain per chain. Chains 0 to 6 carry ``hn_clk`` and
chain 7 ``cfg_clk``. No chain ends on a synchronizer's first stage. ASAP7's
``SDFH`` has only QN, so chains invert and the shift simulation expects it.
The flow's constraints leave ``scan_en`` free so that shift paths get hold
repair, and the sign-off mode ``shift`` holds it at 1.

The ``hn_clk`` flops are cut into seven strips of equal count from west to
east, one a chain. Inside a chain the flops go by clock leaf (the
``hn_clk`` net itself or one gate's output), and inside a leaf in bands of
5.4 um, serpentine. Each ``scan_in`` pin gets an input buffer and each
``scan_out`` pin an output buffer, which replaces the tie of the RTL.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 2, 4 and 5
     - ``hn_clk``
     - 758 each
   * - 3 and 6
     - ``hn_clk``
     - 759 each
   * - 7
     - ``cfg_clk``
     - 70

The counts are those of release 1.1's base with its 26 spare flops (22 on
``hn_clk``, 4 on ``cfg_clk``), which are stitched like any other flop. The
eight reset-synchronizer flops stay out of the chains.

Size
----

At 128 entries we estimate about 7,300 flops: 1,792 in the phase table,
1,792 in the hashes, about 2,500 in tap and pipeline registers, and about
1,200 in the log, stream, counters and AHB side. Logic comes to about
35,000 cells after synthesis. Layout adds hold buffers at the macro inputs
(up to five on each of about 1,080 toggling inputs, fewer when the macros
are clocked early) and on scan hops (about 800 per 2,900 flops on this kit),
so placed cells come to about 50,000. Standard-cell area is about
6,000 um2 and the macros take 3,278 um2, so 48% utilization gives a core of
about 19,500 um2, roughly 198 x 99 um.

The first synthesis at 128 entries counted 59,341 cells and the trial
placement 62,273 standard cells, because the phase table and the hash match
came out larger than estimated (about 41,700 cells together). At 96 entries
synthesis counts 46,466 cells (6,004 um2 of standard cells) and placement
48,337, before the hold buffers of the clock-tree stage. ``ENTRIES`` is
therefore 96, the value that comes nearest 50,000 placed cells within the
allowed range. The records are in ``runs/``. The spare cells add 564 cells
and 174 ties of 64.4 um2 at placement (Spare cells).

RTL freeze
----------

The RTL is frozen at commit 7b594d8, the last change to ``rtl/``, with
``ENTRIES`` at 96. The 2:1 rectangle that 48% starting utilization gives
for its netlist is fixed as the outline:

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
   * - die
     - 0, 0
     - 200.514, 100.257
   * - core
     - 2.052, 1.080
     - 198.504, 99.090

``scripts/check_floorplan.tcl`` fails on any other outline. A later RTL
change needs a reason from a report, a review finding or a failing test,
and is recorded with that reason. Since the netlist may then change size,
the flow gives the outline as fixed die and core areas rather than as a
utilization.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Each event copy of the phase table ORs the pre-state of its own 32
       entries into a kept signal before the six read ports combine the
       copies. The function is unchanged.
     - The router failed in the phase-table band, where synthesis had mixed
       the copies' read trees so that every copy's entries spread over the
       middle of the die (run ``route-96b`` in ``runs/route_96.rst``). With
       the copies kept apart, placement wirelength fell from 603,155 um to
       415,328 um and the nets across the middle of the die from 2,945 to
       1,326.
   * - The revision field of ``ID`` is driven by a pair of kept tie cells
       for each bit (``txc_revision``) instead of the constant
       ``ID_REVISION`` in the read multiplexer. ``ID`` reads as before.
     - Revision 2's netlist patch spent 38 of its cells on rebuilding the
       read cones of ``ahb_hrdata[24]`` and ``[25]`` for the new revision
       number (run ``eco-patch-96c`` in the ECO revision record, What the
       patch changes). A metal-only revision adds no cells, so each bit
       must be set by moving one connection.
   * - DAT in decodes SnpRespDataPtl (0x5) as SNPDATA.
     - A snooped RN-F that holds the line partly dirty answers with
       SnpRespDataPtl, whose two beats were never counted down, so the
       entry raised rule 10 on its CompData and never retired (bench run
       ``snoop_beats``).
   * - The reset synchronizer of ``hn_rst_n`` into ``cfg_clk``, and that of
       ``cfg_rst_n`` into ``hn_clk``, are followed by two more flops where
       they reach the other domain's logic (``u_cdc.u_hn_active_sync``,
       ``u_cdc.u_cfg_active_sync``).
     - The asynchronous assertion reached ``access_wait`` and
       ``ahb_hreadyout`` through different paths, so at one ``cfg_clk`` edge
       one could take it and the other not, which stalled the AHB-Lite
       segment or swallowed the next address phase (``make cdc``, whose bad
       input is the variant without the two flops).
   * - The RSP out event's service is a kept net, ``served_rsp``. The
       function is unchanged.
     - Revision 2 serves the reissue of an early release, and its database
       ECO inserts one gate in front of that net's loads. Without the net,
       synthesis spread the term into the candidate choice, the unchecked
       count and the pair rules, and the ECO had to copy them (over 2,000
       cells, against the limit of 300).
