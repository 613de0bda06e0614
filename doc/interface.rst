Gaillac-TXC interface
=====================

Gaillac-TXC watches the six flit header taps of one CHI home node and checks
each flit against the stored request and the phase of its transaction. It
never stalls a tap. Violations are written as 128-bit records to a 64-deep log
that drains on a 64-bit valid/ready stream, and a level interrupt tells the
RAS controller that records are waiting. Configuration and counters are read
over a 32-bit AHB-Lite slave on the fabric clock.

This document is the contract for verification. The reference model
(``model/txc_ref_model.sv``) and the testbench are written from it alone.

Ports
-----

Tap pins run west to east along the south edge in the order of the table.
Inside a tap, the valid comes first and the flit follows from bit 0 upwards,
so the pin order is the field order given under `Flit field maps`_.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - function
   * - ``tap_req_in_valid``, ``tap_req_in_flit``
     - 1, 128
     - in
     - ``hn_clk``
     - south
     - REQ channel, requester to home node
   * - ``tap_snp_out_valid``, ``tap_snp_out_flit``
     - 1, 96
     - in
     - ``hn_clk``
     - south
     - SNP channel, home node to a snooped requester
   * - ``tap_rsp_in_valid``, ``tap_rsp_in_flit``
     - 1, 64
     - in
     - ``hn_clk``
     - south
     - RSP channel, requester to home node
   * - ``tap_rsp_out_valid``, ``tap_rsp_out_flit``
     - 1, 64
     - in
     - ``hn_clk``
     - south
     - RSP channel, home node to requester
   * - ``tap_dat_in_valid``, ``tap_dat_in_flit``
     - 1, 80
     - in
     - ``hn_clk``
     - south
     - DAT channel header, requester to home node
   * - ``tap_dat_out_valid``, ``tap_dat_out_flit``
     - 1, 80
     - in
     - ``hn_clk``
     - south
     - DAT channel header, home node to requester
   * - ``hn_clk``, ``hn_rst_n``
     - 1, 1
     - in
     -
     - south
     - home node clock (900 MHz) and its active-low reset
   * - ``ras_valid``, ``ras_last``, ``ras_data``
     - 1, 1, 64
     - out
     - ``hn_clk``
     - east
     - record stream to the RAS controller
   * - ``ras_ready``
     - 1
     - in
     - ``hn_clk``
     - east
     - record stream ready
   * - ``irq``
     - 1
     - out
     - ``hn_clk``
     - east
     - level interrupt
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - in
     - ``cfg_clk``
     - east
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 32, 1, 1
     - out
     - ``cfg_clk``
     - east
     - AHB-Lite slave outputs
   * - ``cfg_clk``, ``cfg_rst_n``
     - 1, 1
     - in
     -
     - east
     - fabric clock (250 MHz) and its active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - both
     - west
     - scan shift enable and chains; ``scan_out`` is low in the RTL

The two clocks are asynchronous to each other. The tap, stream and interrupt
ports belong to ``hn_clk`` and the AHB ports to ``cfg_clk``. Chains 0 to 6
hold ``hn_clk`` flops and chain 7 holds ``cfg_clk`` flops. Scan is inserted
after synthesis, so in the RTL ``scan_in`` is unused and ``scan_out`` is
tied low; ``scan_en`` already drives the test enable of every clock gate.

The scan ports are timed like the ports of their clock. In the functional
mode a scan input may arrive up to 450 ps and a scan output is valid 560 ps
after the registers' mean clock arrival, as for the taps and the stream
(chain 7 has 2 ns on ``cfg_clk``). In the shift mode, at 100 MHz, every
scan port has 2 ns.

Protocol scope
--------------

We track the CHI transactions that a home node allocates: reads, dataless
requests and writes, with their snoops, snoop responses, completions, write
data and CompAck. A cache line is 64 bytes and the data channel is 256 bits
wide, so every data transfer of a line is two beats. Every read and every
write moves a whole line (partial writes are counted as two beats as well).
The home node sends no forwarding snoop (SnpSharedFwd and the other
SnpXFwd snoops), since with forwarding the requester's CompData would come
from the snooped RN-F and never pass DAT out. Opcodes outside the tables
below are counted by the flit counters and not checked.

The home node's TxnID is the entry index. REQ in carries the index that the
home node allocated in ``hn_txn_id``. A snoop carries it in ``txn_id``, the
requester returns it in ``txn_id`` of CompAck, write data, SnpResp and
SnpRespData, and the home node sends it as ``dbid`` on RSP out and DAT out.
An index at or above ``ENTRIES`` is out of range.

The low six bits of a NodeID select a requester's bit in the 64-bit snoop
vector. Each of the 64 requesters of the mesh has distinct low six bits.

Flit field maps
---------------

Fields are listed from bit 0 upwards. Unlisted bits are reserved and ignored.

REQ in (128 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``qos``
   * - 10:4
     - ``tgt_id``
   * - 17:11
     - ``src_id`` (requester)
   * - 29:18
     - ``txn_id`` (requester's TxnID)
   * - 41:30
     - ``hn_txn_id`` (entry index allocated by the home node)
   * - 48:42
     - ``opcode``
   * - 51:49
     - ``size``
   * - 99:52
     - ``addr[47:0]``
   * - 100
     - ``ns``
   * - 102:101
     - ``order``
   * - 106:103
     - ``mem_attr``
   * - 107
     - ``snp_attr``
   * - 108
     - ``exp_comp_ack``
   * - 127:109
     - reserved

SNP out (96 bits)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``qos``
   * - 10:4
     - ``tgt_id`` (snooped requester)
   * - 17:11
     - ``src_id``
   * - 29:18
     - ``txn_id`` (entry index)
   * - 34:30
     - ``opcode``
   * - 79:35
     - ``addr[47:3]``
   * - 80
     - ``ns``
   * - 81
     - ``ret_to_src``
   * - 95:82
     - reserved

RSP in and RSP out (64 bits each)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``qos``
   * - 10:4
     - ``tgt_id``
   * - 17:11
     - ``src_id``
   * - 29:18
     - ``txn_id``
   * - 34:30
     - ``opcode``
   * - 36:35
     - ``resp_err``
   * - 39:37
     - ``resp``
   * - 51:40
     - ``dbid``
   * - 63:52
     - reserved

DAT in and DAT out (80 bits each, header only)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``qos``
   * - 10:4
     - ``tgt_id``
   * - 17:11
     - ``src_id``
   * - 29:18
     - ``txn_id``
   * - 33:30
     - ``opcode``
   * - 35:34
     - ``resp_err``
   * - 38:36
     - ``resp``
   * - 40:39
     - ``data_id``
   * - 52:41
     - ``dbid``
   * - 54:53
     - ``ccid``
   * - 79:55
     - reserved

The line address of a request is ``addr[47:6]`` of REQ in, and that of a
snoop is ``addr[47:6]``, bits 44:3 of the SNP out address field. Two
addresses are on the same line when their line addresses and ``ns`` are equal.

Events
------

Each valid flit whose opcode is in this table is an event on the entry that
its index field names.

.. list-table::
   :header-rows: 1

   * - tap
     - opcode
     - event
     - entry index
   * - REQ in
     - 0x01 to 0x04, 0x07 (ReadShared, ReadClean, ReadOnce, ReadNoSnp,
       ReadUnique)
     - ALLOC, class read
     - ``hn_txn_id``
   * - REQ in
     - 0x08 to 0x0D (CleanShared, CleanInvalid, MakeInvalid, CleanUnique,
       MakeUnique, Evict)
     - ALLOC, class dataless
     - ``hn_txn_id``
   * - REQ in
     - 0x15, 0x17 to 0x1D (WriteEvictFull, WriteCleanFull, WriteUniquePtl,
       WriteUniqueFull, WriteBackPtl, WriteBackFull, WriteNoSnpPtl,
       WriteNoSnpFull)
     - ALLOC, class write
     - ``hn_txn_id``
   * - SNP out
     - any but 0x00
     - SNOOP
     - ``txn_id``
   * - RSP in
     - 0x01 (SnpResp)
     - SNPRESP
     - ``txn_id``
   * - RSP in
     - 0x02 (CompAck)
     - COMPACK
     - ``txn_id``
   * - RSP out
     - 0x04 (Comp)
     - COMP
     - ``dbid``
   * - RSP out
     - 0x05 (CompDBIDResp)
     - COMPDBID
     - ``dbid``
   * - RSP out
     - 0x06 (DBIDResp)
     - DBID
     - ``dbid``
   * - DAT in
     - 0x1, 0x5 (SnpRespData, SnpRespDataPtl)
     - SNPDATA, one beat
     - ``txn_id``
   * - DAT in
     - 0x2, 0x3 (CopyBackWrData, NonCopyBackWrData)
     - WRDATA, one beat
     - ``txn_id``
   * - DAT out
     - 0x4 (CompData)
     - COMPDATA, one beat
     - ``dbid``

We checked the table against the CHI opcodes that
take part in the transactions we track. Those that are not events:

- SnpRespFwded (RSP 0x9) and SnpRespDataFwded (DAT 0x6) answer forwarding
  snoops, which the home node does not send (`Protocol scope`_).
- RetryAck (RSP 0x3) and PCrdGrant (RSP 0x7): the home node allocates an
  entry only for a request that it accepts, so a retried request never
  reaches REQ in with an index.
- ReadReceipt (RSP 0x8) is an ordering response and moves no phase.
- RespSepData (RSP 0xB) and DataSepResp (DAT 0xB): the home node returns
  every read's data and completion together as CompData.
- WriteDataCancel (DAT 0x7) and NCBWrDataCompAck (DAT 0xC) are not used by
  the requesters, which send every write's data as CopyBackWrData or
  NonCopyBackWrData and CompAck on its own.

Phase entry
-----------

Each entry keeps 14 bits of phase. All bits are zero when the entry is free.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - ``live``
     - allocated by REQ in and not yet retired
   * - 1
     - ``write``
     - class write
   * - 2
     - ``exp_ack``
     - CompAck expected and not yet received
   * - 3
     - ``comp_sent``
     - Comp, CompDBIDResp or the first CompData beat has been sent
   * - 4
     - ``dbid_sent``
     - DBIDResp or CompDBIDResp has been sent
   * - 11:5
     - ``snp_beats``
     - snoop response beats outstanding
   * - 13:12
     - ``data_left``
     - beats of the requester's own data transfer still to come

Snoop progress is counted in data beats. A SNOOP adds two (a line's beats),
a SnpResp takes two and each SnpRespData or SnpRespDataPtl beat takes one
(SnpRespDataPtl carries a partly dirty line in the same two beats). Because the
requester itself is never snooped, at most 63 snoops are outstanding, which
is 126 beats, and seven bits hold that. ``data_left`` counts the read data
(CompData) or the write data (WRDATA) of the transaction, at most two beats.
The field widths add up to the 14 bits of the plan.

An entry is **in service** when it is live and has snoop beats outstanding,
has sent its completion and still awaits CompAck, or is a write that has
sent its completion and still awaits write data::

    in_service = live & (snp_beats != 0 | (comp_sent & exp_ack)
                         | (write & comp_sent & data_left != 0))

The last term was added after the message model showed a write-back whose
data was still on its way while the next reader of the line was served, with
no rule raised.

Timing of state
~~~~~~~~~~~~~~~

Every check of a flit that is on a tap in cycle t uses the **pre-state**:
the phase entries, stored requests, stored hashes and snoop vectors as left
by all flits of cycles before t, and by none of cycle t. This holds for every
tap and every table, including a lookup in the same cycle as the REQ in that
allocates its entry (that lookup sees the old entry, normally not live) and
a snoop response in the cycle right after the SNP out that set its bit (that
response sees the bit).

Next state
~~~~~~~~~~

The events of one cycle are applied to their entries in this fixed order,
inbound before outbound: RSP in, DAT in, REQ in, SNP out, RSP out, DAT out.
Each event acts on the entry as left by the events before it. An event other
than ALLOC, or one whose index is out of range, changes nothing when the
entry is not live at that point. Counts saturate at zero and at their top.

.. list-table::
   :header-rows: 1

   * - event
     - change
   * - COMPACK
     - ``exp_ack = 0``
   * - SNPRESP
     - ``snp_beats -= 2``
   * - SNPDATA
     - ``snp_beats -= 1``
   * - WRDATA
     - ``data_left -= 1``
   * - ALLOC
     - entry set to ``live = 1``, ``write`` from the class,
       ``exp_ack = exp_comp_ack``, ``data_left = 2`` for read and write and 0
       for dataless, all other bits 0
   * - SNOOP
     - ``snp_beats += 2`` (saturates at 127)
   * - COMP
     - ``comp_sent = 1``
   * - COMPDBID
     - ``comp_sent = 1``, ``dbid_sent = 1``
   * - DBID
     - ``dbid_sent = 1``
   * - COMPDATA
     - ``comp_sent = 1``, ``data_left -= 1``

After the six events, an entry that is live, has ``comp_sent`` set,
``exp_ack`` clear, and ``snp_beats`` and ``data_left`` zero is **retired**:
all 14 bits return to zero.

ALLOC also writes the request's fields (line address, ``ns``, opcode,
``src_id``, ``txn_id``, size, order, attributes, ``exp_comp_ack``) to the
request table and the 14-bit line hash to the entry. The first SNOOP of an
entry (``snp_beats`` zero in the pre-state) replaces its snoop vector with
the target's bit alone, and each later SNOOP sets the target's bit. ALLOC
does not clear the snoop vector. Whether a SNOOP is the first is judged from
the pre-state, so a SNOOP in the same cycle as an ALLOC that re-initialises a
live entry with snoops outstanding sets its bit in the old vector. Every
SNOOP whose index is in range writes the vector, even one that raises rule 2,
so a SNOOP in the same cycle as the ALLOC of a free entry replaces the vector
with its target's bit. A SNOOP out of range writes no vector, and an ALLOC
out of range writes no request or hash.

Rules
-----

Each rule is checked on one flit against the pre-state of its entry (``p``),
the stored request of that entry (``s``), and the other flits of the same
cycle where a rule says so. An out-of-range index raises rule 1 and nothing
else. A non-ALLOC event on an in-range entry that is not live in the
pre-state raises rule 2 and nothing else. Every other rule applies only to an
event whose entry is live in the pre-state, so that no field of a word that
was never written reaches a check or a record.

.. list-table::
   :header-rows: 1

   * - rule
     - name
     - raised by
   * - 0
     - ``ALLOC_LIVE``
     - ALLOC on an entry that is live
   * - 1
     - ``INDEX_RANGE``
     - any event whose index is at or above ``ENTRIES``
   * - 2
     - ``NOT_LIVE``
     - any event but ALLOC on an entry that is not live
   * - 3
     - ``SNOOP_ADDRESS``
     - SNOOP whose line address or ``ns`` differs from ``s``
   * - 4
     - ``SNOOP_RESPONSE``
     - SNPRESP with ``p.snp_beats < 2``; SNPDATA with ``p.snp_beats == 0``;
       SNPDATA in the same cycle as a SNPRESP on the same entry with
       ``p.snp_beats < 3`` (raised on DAT in)
   * - 5
     - ``SNOOP_RESPONDER``
     - SNPRESP or SNPDATA with ``p.snp_beats != 0`` whose ``src_id[5:0]`` bit
       is clear in the entry's snoop vector
   * - 6
     - ``COMPACK``
     - COMPACK unless ``p.comp_sent`` and ``p.exp_ack``
   * - 7
     - ``SOURCE``
     - COMPACK or WRDATA whose ``src_id`` differs from ``s.src_id``
   * - 8
     - ``REPEATED``
     - COMP or COMPDBID with ``p.comp_sent``; DBID or COMPDBID with
       ``p.dbid_sent``
   * - 9
     - ``KIND``
     - COMP with ``p.write`` and not ``p.dbid_sent``, or with
       ``p.data_left != 0`` and not ``p.write``; COMPDBID or DBID without
       ``p.write``; COMPDATA with ``p.write`` or ``p.data_left == 0``
   * - 10
     - ``EARLY_COMPLETION``
     - COMP, COMPDBID or COMPDATA with ``p.snp_beats != 0``
   * - 11
     - ``TARGET``
     - COMP, COMPDBID, DBID or COMPDATA whose ``tgt_id`` differs from
       ``s.src_id`` or whose ``txn_id`` differs from ``s.txn_id``
   * - 12
     - ``WRITE_DATA``
     - WRDATA unless ``p.write``, ``p.dbid_sent`` and ``p.data_left != 0``
   * - 13
     - ``HAZARD``
     - a served event while another entry on the same line is in service
       (see `Address hazard`_)

A flit raises each rule at most once. Its **violation vector** is the set of
rules that it raises, masked by ``RULE_ENABLE`` as it stands in cycle t+3
after its two-flop synchronizer into ``hn_clk``. ``UNCHECKED`` counts
whether rule 13 is enabled or not.

Address hazard
~~~~~~~~~~~~~~

An event **serves** its entry when the entry is live in the pre-state and
the event is a SNOOP on an entry that is not in service, or a COMP, COMPDBID
or COMPDATA with ``p.comp_sent`` clear. The line address of a served SNOOP is
the one in its flit; that of a served RSP out or DAT out event is its
entry's stored line address.

Each entry keeps a 14-bit hash of its line address, written by ALLOC::

    hash = line[13:0] ^ line[27:14] ^ line[41:28] ^ (ns << 13)

where ``line = addr[47:6]``. For each served event, the **candidates** are
the entries that are in service in the pre-state, are not the event's own
entry, are not allocated by the REQ in of the same cycle, and have the
event's hash. The served events are taken in the order SNP out, RSP out,
DAT out. The first one with a candidate gets the single confirmation read,
of its lowest-numbered candidate. If that candidate's stored line address and
``ns`` equal the event's, the event raises rule 13. No other candidate is
checked. The unchecked-hazard counter grows, in the flit's cycle t+3, by the
number of served events with a candidate that did not get the read, plus one
if the event that got it had more than one candidate.

Two served events of the same cycle on different entries with the same line
address and ``ns`` are also a hazard: the later of the two in the order
SNP out, RSP out, DAT out raises rule 13. A REQ in that matches another
entry's line raises nothing, since the home node may queue requests to one
line.

Same-cycle outcomes
~~~~~~~~~~~~~~~~~~~

Rules read the pre-state, and the next state follows the fixed order, so the
outcome of every pair of events on one entry in one cycle follows from the
two tables above. The pairs that come up in practice:

.. list-table::
   :header-rows: 1

   * - pair on one entry
     - outcome
   * - CompAck (RSP in) and the last write beat (DAT in), or a SnpResp
       (RSP in) and a SnpRespData beat (DAT in), with outbound events
     - each is checked alone against the pre-state, and all apply in order;
       the six taps can put six events on one entry in one cycle
   * - SnpResp and SnpRespData
     - legal only with at least three beats outstanding (rule 4 on DAT in)
   * - SNOOP and a snoop response
     - the response is checked before the snoop is counted, so with no
       snoop outstanding it raises rule 4
   * - ALLOC and any other event
     - the other event sees the old entry; ALLOC re-initialises the entry
       after RSP in and DAT in and before the outbound events, which then act
       on the new entry
   * - CompAck and a completion
     - CompAck raises rule 6 (no completion in the pre-state); the entry
       retires at the end of the cycle if nothing else is open
   * - CompAck and COMP or COMPDBID reissuing the DBID (with ALLOC of the new
       request in the same cycle)
     - the reissue raises rule 8 from the pre-state, and rule 11 because it
       is checked against the old request; ALLOC raises rule 0
   * - two events on one tap
     - impossible, one flit a tap a cycle

Every other pair (SNP out with RSP out, RSP out with DAT out, and so on) is
checked independently, and its order only decides the next state.

A home node acts on a flit no earlier than the cycle after the flit is on
its tap, and does not reallocate an entry in the cycle in which it retires.
A reply in the same cycle as its cause, or an ALLOC in the cycle of the
retiring CompAck, is checked against the pre-state like any other flit, so
it raises rule 2 or rule 0.

Records
-------

In each cycle in which some flit has a non-empty violation vector, one record
is built for the lowest-numbered such tap (0 REQ in, 1 SNP out, 2 RSP in,
3 RSP out, 4 DAT in, 5 DAT out). It is written to the log at the end of
cycle t+4.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - violation vector of the recorded flit
   * - 18:16
     - recorded tap
   * - 29:24
     - taps with a non-empty violation vector in this cycle, bit per tap
   * - 43:32
     - entry index field of the flit (``hn_txn_id``, ``txn_id`` or ``dbid``)
   * - 50:44
     - ``opcode``, zero-extended
   * - 70:64
     - ``src_id``
   * - 77:71
     - ``tgt_id``
   * - 89:78
     - ``txn_id``
   * - 103:90
     - pre-state phase of the entry, zero for an out-of-range index
   * - 110:104
     - stored ``src_id`` of the entry
   * - 122:111
     - stored ``txn_id`` of the entry
   * - others
     - zero

The stored fields are filled for RSP in, RSP out, DAT in and DAT out flits
whose entry is live in the pre-state, and are zero otherwise. Records of
REQ in and SNP out flits carry the pre-state phase and zero stored fields.
``VIOLATIONS[r]`` counts every flit that raises rule r after masking,
including flits not chosen for the record and records that are dropped.

Beat 0 carries bits 63:0 and beat 1 bits 127:64.

Record stream and interrupt
---------------------------

The log holds up to 64 records in order, and an output stage holds the
record being sent. Outputs come from registers. ``ras_valid`` is high while
the output stage holds a record, ``ras_last`` is high on beat 1, and
``ras_data`` carries the current beat. Both ``ras_last`` and ``ras_data`` are
zero while ``ras_valid`` is low. A beat moves in a cycle in which
``ras_valid`` and ``ras_ready`` are both high. ``ras_valid`` never waits for
``ras_ready``, and ``ras_ready`` acts in its own cycle.

At each ``hn_clk`` edge, with ``n`` the number of records in the log during
the cycle that ends:

1. The output stage is free when it holds nothing, or when beat 1 moves.
   If it holds beat 0 and beat 0 moves, it goes on to beat 1.
2. A log entry is readable one full cycle after it was written and after the
   previous record left the log: the head is readable in a cycle when ``n``
   was non-zero in the cycle before and no record left the log at the edge
   between.
3. When the output stage is free and the head is readable, the head moves to
   the output stage (beat 0).
4. When the output stage is free and ``n`` is zero, a new record of this
   cycle moves straight to the output stage, bypassing the log.
5. Any other new record is written to the log if ``n`` is below 64, and is
   dropped otherwise, even when the head leaves the log at the same edge. A drop adds one to ``LOG_DROPS`` and sets the overflow
   status.

So with an empty log and ``ras_ready`` high, beat 0 of a flit's record is on
the stream in cycle t+5 and beat 1 in t+6.

``irq`` is a register. In each cycle it is high when the interrupt enable (as
synchronized into ``hn_clk``) was set in the cycle before, and, after the
edge that starts the cycle, the output stage holds a record, the log is not
empty, or the overflow status is set.

The **flag latency** of a violating flit is the number of cycles from its
tap cycle to the first cycle with ``irq`` high and its record counted, five
in this design. The specification allows six.

Register map
------------

Word registers at byte addresses on ``ahb_haddr``. Bits 1:0 of the address
are ignored, as are ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot``: every
access is taken as a word access. Addresses and bits not listed read zero
and ignore writes. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - constant
     - RO
     - 
     - [7:0] ``ENTRIES``, [15:8] 6 (taps), [23:16] 14 (rules),
       [31:24] 1 (revision)
   * - 0x004
     - ``RULE_ENABLE``
     - ``cfg_clk``
     - RW
     - 0x3FFF
     - [13:0] one enable a rule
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
     - [6:0] records in the log (0 to 64, output stage not counted),
       [8] overflow (write 1 to clear), [9] output stage holds a record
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
     - valid flits seen on tap k (k = 0 to 5 in tap order)
   * - 0x040 + 4r
     - ``VIOLATIONS[r]``
     - ``hn_clk``
     - RO
     - 0
     - flits that raised rule r, after masking (r = 0 to 13)

Counters are 32 bits and wrap. A flit in tap cycle t is counted in
``FLITS`` at the end of cycle t+1. ``UNCHECKED`` counts at the end of cycle
t+3, and ``VIOLATIONS``, ``LOG_DROPS`` and the overflow status change at the
end of cycle t+4. Where a drop and a clear of the overflow status meet at one
edge, the status stays set. Counters count only while ``hn_clk``'s logic is
out of reset.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

A transfer's address phase is taken at a ``cfg_clk`` edge with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high. IDLE and BUSY transfers complete
with no wait state. ``ahb_hreadyout`` is high except in the wait cycles of a
transfer to an ``hn_clk`` register.

- ``cfg_clk`` registers and unlisted addresses: no wait state. Read data is
  loaded at the end of the address phase and shown in the data phase. A
  write takes ``ahb_hwdata`` at the end of its data phase. A read whose
  address phase ends at the edge where a write to the same register ends its
  data phase returns the written value.
- A write to a ``cfg_clk`` register takes effect at the first edge after its
  address phase at which ``ahb_hready`` is high.
- ``hn_clk`` registers: the access is carried to ``hn_clk`` by a four-phase
  request and acknowledge. ``ahb_hreadyout`` goes low at the end of the
  address phase. At each later edge, the request is raised (and the write
  data taken) when neither the request nor the synchronized acknowledge is
  high. The ``hn_clk`` side passes the request through two flops; when it
  sees the request and has not yet acknowledged, it loads the register's
  value into a held snapshot, clears the overflow status if the access is a
  write of 1 to ``STATUS[8]``, and raises the acknowledge. The acknowledge
  is dropped when the synchronized request falls. The ``cfg_clk`` side passes
  the acknowledge through two flops; at the edge where it sees it high, it
  loads the snapshot into ``ahb_hrdata`` (for a read), drops the request and
  raises ``ahb_hreadyout``, which ends the transfer. A side sees a
  synchronized signal at the first edge of its own clock at which the second
  flop was high through the cycle before that edge, and the snapshot holds
  the register's value of that cycle.
- While the ``hn_clk`` logic is in reset as seen from ``cfg_clk`` (through
  its reset synchronizer into ``cfg_clk`` and two more flops, see `Resets`_),
  an access to an ``hn_clk`` register completes with no wait state, reads
  zero and writes nothing. An access already waiting completes at the first
  ``cfg_clk`` edge at which the second of the two flops shows reset, reading
  zero even if the acknowledge is seen at the same edge. So with ``hn_rst_n``
  falling in the cycle before ``cfg_clk`` edge k, a waiting access completes
  at edge k+2 at the latest. A write completed this way leaves ``ahb_hrdata``
  unchanged.
- Unlisted addresses inside the counter ranges (0x018, 0x01C, 0x038, 0x03C,
  0x078 and above) behave like other unlisted addresses. Writes to read-only
  ``hn_clk`` registers pass the handshake and change nothing.

``ahb_hrdata`` keeps the data of the last completed read, and is zero after
``cfg_rst_n``. ``ahb_hresp`` is always low (OKAY).

Resets
------

``hn_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through a two-flop reset synchronizer in each clock domain that
uses them. Logic is reset through the D input of its flops by the
synchronized reset, which also opens every clock gate. Where one domain's
reset reaches logic of the other clock that its own reset does not clear
(``hn_rst_n`` into the ``cfg_clk`` end of the register handshake and the
AHB transfer state, ``cfg_rst_n`` into the ``hn_clk`` end of the handshake),
the synchronizer's output passes two more flops of that clock. Its
assertion then reaches every flop that reads it at the same edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``hn_rst_n``
     - phase table, hashes, pipeline, log pointers, stream, ``irq``,
       counters, overflow status, the ``hn_clk`` end of the register
       handshake, and the ``cfg_clk`` end of it too
     - ``RULE_ENABLE``, ``IRQ_ENABLE`` and their synchronizers; SRAM contents
       (never read unmasked)
   * - ``cfg_rst_n``
     - ``RULE_ENABLE`` (to 0x3FFF), ``IRQ_ENABLE`` (to 0), ``ahb_hrdata``,
       the AHB state, both ends of the register handshake
     - everything else in ``hn_clk``

The snapshot register and the static-control synchronizers have no reset,
so a rule that software disabled stays disabled through an ``hn_rst_n``
alone.

Each reset must be held low for at least 12 ns (three ``cfg_clk`` cycles and
ten ``hn_clk`` cycles) with both clocks running. That covers the two
synchronizer flops, one edge for every flop reset through D, and the far end
of the handshake, whose two more flops take the assertion from the
synchronizer, which holds it until two edges after the release.

After release, count the rising edges of the domain's clock at which its
reset input is high. Tap flits sampled at the third such ``hn_clk`` edge or
later are accepted; earlier ones are ignored and not counted. An AHB address
phase taken at the third such ``cfg_clk`` edge or later is accepted. One
taken at the first or second such edge is ignored: it completes with no wait
state and OKAY, writes nothing and leaves ``ahb_hrdata`` unchanged. After
``hn_rst_n`` alone is released, an access to an ``hn_clk`` register whose
address phase is taken at the fifth such ``cfg_clk`` edge or later is carried
to ``hn_clk``; one taken earlier completes with no wait state and reads zero.
While
``hn_clk`` logic is in reset, ``ras_valid`` and ``irq`` are low, from the
first ``hn_clk`` edge after ``hn_rst_n`` falls. Flits whose cycle t+4 falls
at or after that edge leave no record and no count.

The ``cfg_clk`` end of the handshake is cleared by ``hn_rst_n`` through its
own reset synchronizer into ``cfg_clk`` and the two flops after it, and the
``hn_clk`` end by ``cfg_rst_n`` through one into ``hn_clk`` and the two flops
after it, so the block has four reset synchronizers.

Power analysis
--------------

The block is fed from flip-chip bumps in two rows, at y = 25 um and
y = 75 um from the die's south edge. Along each row VDD and VSS alternate
every 25 um, so each rail has a bump every 50 um, and the two rows are
staggered: each 16 um pad lies on M9.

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

The rows are staggered so that every point of the die is within one pitch
of a bump of each rail. With both rows alike, the east end of the die had
VSS bumps only, and the log register files in the north-east corner, which
draw 16 mW of the block's 112 mW, were fed with VDD from 30 um away. The
chip's bump map must place the block's bumps as in the table.

Revision 2: early DBID release
------------------------------

Revision 2 adds the home node's early DBID release. Under it the home node
may give the index of an entry to a new request in the cycle in which the old
requester's CompAck arrives, when CompAck is all that the old transaction
still waits for. Revision 1 flags that cycle (see `Same-cycle outcomes`_).
Revision 2 accepts it while ``EARLY_DBID`` is set, and behaves as revision 1
while it is clear. The ports are unchanged, and everything else in this
document holds for both revisions.

Early release
~~~~~~~~~~~~~

An **early release** takes place on entry e in tap cycle t when all of the
following hold:

- REQ in carries an ALLOC for e (the new request);
- RSP in carries a COMPACK for e (the old requester's);
- RSP out carries a COMP, COMPDBID or DBID for e (the reissued DBID);
- in the pre-state, e is live, has ``comp_sent`` and ``exp_ack`` set, and
  its ``snp_beats`` and ``data_left`` are zero.

The condition reads only the event codes, the indices and the pre-state. The
other fields of the CompAck and of the reissue take no part in it.

With ``EARLY_DBID`` set in cycle t+1, as synchronized into ``hn_clk``, an
early release raises no rule 0 on REQ in, and the reissue is checked against
the new request instead of the old one. The new request's fields are those
of the REQ in flit of the same cycle, and its phase is the one that ALLOC
gives it (``comp_sent``, ``dbid_sent`` and ``snp_beats`` zero). So on RSP out:

- rule 8 is not raised;
- rule 9 compares the reissue with the new request's class (a Comp to a read
  or a write, a CompDBIDResp or DBIDResp to a read or a dataless request);
- rule 10 is not raised;
- rule 11 compares ``tgt_id`` and ``txn_id`` with the REQ in flit's
  ``src_id`` and ``txn_id``;
- a COMP or COMPDBID serves the new request, with the REQ in flit's line,
  ``ns`` and hash, in the candidates, the confirmation read and the pair rule
  of `Address hazard`_ (rule 13).

The reissue's record carries the entry's pre-state phase and stored fields,
as every record does, and these are the old request's. Every other check of
the cycle applies as in revision 1. This includes the CompAck itself (rule 7
for a CompAck from another requester) and any SNP out, DAT in or DAT out flit
for e, which are checked against the pre-state of the old transaction. A
flag that an early release removes is neither recorded nor counted in
``VIOLATIONS``.

With ``EARLY_DBID`` set, a COMP or COMPDBID for e in a cycle with an ALLOC and
a CompAck for e is looked up with the REQ in flit's line and hash even when
the cycle is no early release, and it is served whenever e is live. With the
old request's completion sent and beats still outstanding, rule 0 on REQ in
and the reissue's rules from the old request stand as well. With no
completion sent, the CompAck raises rule 6. Serving these reissues without
waiting for the beat counts keeps the phase table's slower fields off the
candidate choice.

The next state follows the fixed order of `Next state`_ unchanged. CompAck
clears ``exp_ack`` of the old transaction, ALLOC re-initialises the entry for
the new request, and the reissue then acts on the new entry. The entry thus
holds the new request with ``comp_sent`` (COMP), ``comp_sent`` and
``dbid_sent`` (COMPDBID) or ``dbid_sent`` (DBID) set, and retires at the end
of the cycle if nothing of it is open. Its later flits are checked against
the new request as usual.

Register changes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - change in revision 2
   * - 0x000
     - ``ID``
     - [31:24] reads 2
   * - 0x004
     - ``RULE_ENABLE``
     - [16] ``EARLY_DBID``, read and write, set to 1 by ``cfg_rst_n``; the
       register reads 0x13FFF after reset

``EARLY_DBID`` is held in ``cfg_clk`` with the rule enables and reaches
``hn_clk`` through the same two-flop static-control synchronizer, which has
no reset, so the bit is kept through ``hn_rst_n`` alone. It acts on a flit in
its cycle t+1, two cycles before the ``RULE_ENABLE`` mask. A write to
``RULE_ENABLE`` takes bit 16 of the data into ``EARLY_DBID``, so software
written for revision 1, which writes bits 31:14 as zero, turns the early
release off. Software that keeps the release on writes bit 16 as 1 with every
write of ``RULE_ENABLE``.

Same-cycle outcomes in revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of every case in which the events of an early
release meet on entry e, with ``EARLY_DBID`` set unless the row says
otherwise. Rules are raised from the pre-state as in `Rules`_.

.. list-table::
   :header-rows: 1

   * - events for entry e
     - outcome
   * - ALLOC, COMPACK and COMP, COMPDBID or DBID in cycle t, with CompAck
       the only open phase
     - early release: no rule on REQ in, the reissue checked against the new
       request (rules 9, 11 and 13), the CompAck as usual
   * - the same with ``EARLY_DBID`` clear
     - as revision 1: rule 0 on REQ in, and rules 8, 9 and 11 on RSP out
       wherever the pre-state and the old request give them
   * - the same with snoop beats outstanding, a data beat still to come or
       no completion sent
     - as revision 1, for instance rule 9 with a CompData beat to come,
       rule 10 with snoop beats outstanding, and rule 6 on the CompAck
       before any completion, and a COMP or COMPDBID is served with the REQ
       in flit's line and hash
   * - ALLOC and the reissue with no CompAck (nothing, or a SnpResp, on
       RSP in)
     - as revision 1: rule 0 on REQ in and the reissue's rules on RSP out
   * - CompAck and the reissue with no ALLOC
     - as revision 1: rules 8, 9 and 11 on RSP out from the old request,
       and the entry retires at the end of the cycle
   * - ALLOC and CompAck with no reissue
     - rule 0 on REQ in, as revision 1
   * - the CompAck or the ALLOC for another entry
     - each entry is checked as in revision 1
   * - CompAck in cycle t-1, ALLOC and reissue in t
     - the entry retired at the end of t-1, so the ALLOC raises nothing and
       the reissue raises rule 2
   * - ALLOC and reissue in t, CompAck in t+1
     - in t as revision 1 (rule 0 and the reissue's rules); in t+1 the
       CompAck is checked against the new request, which raises rule 7 when
       the requesters differ and rule 6 when the new request has no
       completion sent or expects no CompAck
   * - SNP out, DAT in or DAT out for e in the cycle of an early release
     - checked against the pre-state as in revision 1, so that a CompData
       beat raises rule 9, and rule 11 when it targets the new requester
