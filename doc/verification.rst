Verification notes
==================

The interface document came first, and the reference model
(``model/txc_ref_model.sv``), the testbench and the RTL were written from it
by different engineers. The testbench reads no RTL other than the top's port
list and the package.

Testbench
---------

``tb/txc_tb.sv`` instantiates the design as ``dut`` and the reference model
beside it, drives both with the same inputs and compares every output but
``scan_out`` on the falling edge of its own clock in every cycle.
``cfg_clk`` runs at 4 ns with an odd phase offset, and ``ahb_hready`` is the
design's ``ahb_hreadyout``. Independently of the model, the directed runs
check records field by field, counters read over AHB, the stream rules, the
interrupt and the reset behaviour, so a fault shared by the model and the
design is still caught.

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - rules
   * - ``workload``
     - all six taps valid for 3,000 cycles, FLITS read back,
       ``FIGURE flits_per_cycle``; the activity for power
     -
   * - ``rules``
     - 49 records checked field by field, ``RULE_ENABLE`` masking,
       ``VIOLATIONS`` read back, ``FIGURE flag_latency_cycles``
     - 0 to 13
   * - ``protocol``
     - same-cycle outcomes, six events on one entry, lookup in and after the
       ALLOC cycle, snoop response right after its snoop, indices
       ``ENTRIES-1``, ``ENTRIES``, 200 and 4095, never-allocated entries,
       reuse after a snoop with another target set, CompAck with a DBID
       reissue (base outcome)
     - 0, 1, 2, 4 to 11
   * - ``hazard``
     - every entry as candidate and as served event, the three cases of R2,
       two candidates in one cycle, a forced hash alias, ``UNCHECKED`` read
       back, two served events in one cycle (R14), a later snoop of an entry
       in service leaving the confirmation read to RSP out (R17)
     - 9, 10, 13
   * - ``snoop_beats``
     - SnpRespData beats at cycles 131 and 133 (R4), 64 snoops saturating
       the count at 127, a ReadUnique snooped and answered with two
       SnpRespDataPtl beats that retires with no record (R28), the two data
       responses mixed in both orders, SnpRespDataPtl with no snoop
       outstanding and from a requester not snooped
     - 2, 4, 5, 9, 10
   * - ``log_full``
     - 65 records kept and 8 dropped, ``STATUS`` 0x340, overflow cleared by
       a write of 1, drain
     - 1
   * - ``ras_random``
     - ``ras_ready`` random every cycle, records checked in order,
       back-to-back AHB with IDLE, BUSY and unselected transfers (R1)
     - 1, 2
   * - ``resets``
     - each reset alone and both together in traffic at 12 ns, accesses
       during ``hn_rst_n``, third-edge acceptance, a disabled rule kept
       through ``hn_rst_n``, each reset cutting a register read in each of
       cfg cycles 0 to 7 (R7), ``hn_rst_n`` falling 35 ps before each edge
       of a ``STATUS`` read with the edge at which it ends, its data and the
       ``ID`` read after it (R29), accesses at the third to fifth edges after
       ``hn_rst_n`` is released
     - 1, 2
   * - ``random``, seeds 1 to 4
     - constrained traffic with planted violations, hazard lines, random
       ready and AHB, ``RULE_ENABLE`` changes, FLITS checked exactly
     - 1 to 8, 11, 13

The random runs answer 30% of their snoop-data slots with SnpRespDataPtl.
Revision 2's bench adds to ``protocol`` the early releases of R30: the
hazard of a write-back allocated by an early release to a line in service,
the reissue's target and kind against the new request, a legal reissue, the
pair rule with a served SNP out, the same cycle with ``EARLY_DBID``
clear, and a reissue with snoop beats outstanding that is served beside an
entry in service on the new line (R32). The twelve runs take about 1.1 s together after a build of about
45 s.

Each of the three tests of R28 to R30 failed on the RTL and model before
their mends and passes after: ``snoop_beats`` with 22 errors (two records
with rule 10 on tap 5, ``VIOLATIONS[10]`` at 10 for 2), ``resets`` with 11
(a read cut at edge 0 ended at edge 0, expected 2), revision 2's
``protocol`` with 17 (no record of the hazard, target or kind cases).
The R32 case fails on the patch before R32 (``VIOLATIONS[13]`` at 3 for
4) and passes on the present one.

A zero-delay bench cannot show flops that take one asynchronous change at
different edges. ``make cdc`` (``tests/cdc/``, Icarus) lets ``ahb_hreadyout``
or ``access_wait`` take ``hn_active`` as it was before a change within
300 ps of a ``cfg_clk`` edge, and the acknowledge likewise for
``cfg_active_hn``, and checks that neither signal changes within 300 ps of
an edge of the clock that reads it. It sweeps ``hn_rst_n`` over the address
and wait edges of a ``STATUS`` read (60 trials) and ``cfg_rst_n`` over the
edges of a ``STATUS`` clear (20 trials). It passes on both revisions' RTL,
and ``make cdc-fault`` requires it to fail on the variant without the two
flops after the synchronizers, where 64 of 80 trials fail (a stalled
segment, an ``ID`` read of zero).

Results on the RTL of commit 7b594d8 (``signoff run --only
lock,design,bench,mutants,coverage``, ``signoff`` 1.6d):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - runs passing
     - 12 of 12
   * - ``bench_flits_per_cycle``
     - 6 (the specification asks 6.0)
   * - ``bench_flag_latency_cycles``
     - 5 (the specification allows 6)
   * - coverage
     - 100% of lines (496 of 496), 99.4% of branches (160 of 161; the else
       arm at ``txc_ahb_regs.sv`` line 113 is not reached)
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic

The two surviving mutants are listed as weaknesses rather than answered:

- Bit 24 of a ``FLITS`` counter stuck at zero. Reaching it takes 2^24 flits
  on one tap, far beyond a run of under a second.
- The reset value of one entry's stored hash inverted. A hash is read only
  for an entry in service, which ALLOC has written first, so this mutant
  changes no output.

The bench was also run against the reference model mutated in ten ways and
standing in as the design: the directed runs caught all ten. A fault in the
model alone makes ``log_full`` and the random runs fail on mismatches.

Known weaknesses
----------------

These are design or test limits that stay as they are, each with its
reason:

- A losing hazard candidate is counted, not retried (review R17). A false
  hash match during a long snoop burst takes the one confirmation read in
  every cycle, so a real hazard on RSP out in that window is only counted in
  ``UNCHECKED``. Bench ``hazard`` shows the count. The RTL keeps this
  behaviour because no report or failing test asks for a retry port.
- The two surviving mutants above.
- Revision 2 (early DBID release): a change of the enable bit within two
  cycles of an early release, and SNP out or DAT in beside an early release,
  are not exercised.
- An ECO stage's route counts as clean only when its verification session
  (``flow/scripts/eco_verify.tcl``) finds no marker of the router's
  checker on a net routed again, in boxes around those nets on the written
  database, and no new place nearer a rule trunk than its rule. The
  checker is not run over the whole die there. ``make eco-verify-fault``
  moves one cell on a net routed again onto its neighbour in a copy of
  the base's verified ECO database and requires the verification to
  refuse it; it needs a routed base and is not in CI. A marker between a
  cell on a net routed again (a new flop, say) and a held net counts too,
  from the marker's cell sources: sign-off had found two such
  corner-spacing markers on M2 at the new flops ``look_req_address_n[33]``
  and ``[36]`` of revision 2 (trial ``eco-trial``, runs record "Three
  faults mended in one new layout"), which the verification passed while it
  counted only markers with a net routed again. No bad input for that case
  was made.
- On that trial's database of revision 2, sign-off's equivalence and RTL
  checks found that the next state of ``u_rule_engine.rule_vector[3][11]``
  differed from revision 2's RTL, while revision 2's bench, coverage,
  mutants and gate-level runs passed on it. The bench does not reach the
  input that tells the two apart (an early release whose reissue is judged
  by rule 11). The cause was a false leaf in ``eco/cone_copy.py``'s
  matching, which every leaf's proof now refuses (``make
  eco-leaf-fault``).
- ``make eco-insert-fault`` takes the replaced service net from the cone
  data of the last patch (``make eco-cone`` or ``make eco-db`` must have
  run), since the base's final netlist does not keep the RTL's name
  ``served_rsp``; without that data it fails.

Four-state check
----------------

``make xprop`` builds the RTL with Icarus in four-state mode, applies both
resets, runs idle cycles and a few flits, and fails if ``ras_valid``,
``ras_last``, ``irq``, ``ahb_hreadyout`` or ``ahb_hresp`` is X or Z after
reset has acted. It fails on a copy of the RTL whose reset synchronizer never
asserts. The kit ships Verilog only for its RVT cells, so the script renames
the models of the cells named in the RTL to their LVT names and drops their
timing blocks.

``make eco-xprop`` runs the same check, with the same testbench, on revision
2's patched RTL (``build/eco/src/rtl``): it passed, and it failed (1,380
unknown output samples, exit status 1) on a copy of that RTL whose reset
synchronizer never asserts. CI runs it after revision 2's bench.

Protocol models
---------------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time (4 threads)
     - result
   * - message model (``txc_message.m``)
     - three requesters, two entries, one line, exhaustive
     - 1,796,444
     - 87 s
     - pass, no rule on a legal run
   * - LOOK model, snoop-target table group
     - six cycles from reset
     - 1,029,761
     - 128 s
     - pass
   * - LOOK model, request table and hazard group
     - five cycles from reset
     - 1,198,785
     - 91 s
     - pass

The message model checks one unique owner, every valid copy equal to the
last write, no two entries on one line in service at once, the order of
CompAck and write data, and that every transaction can complete. Beside the
legal protocol it runs the checker's phase entry and rules 0 to 12, and no
rule may fire. The LOOK model compares the pipelined checker, with the
table timing of the specification, against the sequential definition of the
interface document, and tracks a written bit for every table word.

What they found, and where it went:

- A write whose data was still on its way after CompDBIDResp was not in
  service, so the next reader of the line was served with no rule raised.
  The interface document now counts such an entry as in service.
- A home node that answers in the cycle its cause reaches the tap, or that
  reallocates an entry in the cycle it retires, raises rule 2 or rule 0.
  The interface document states that a home node does neither.
- A request-table bypass of the kind the plan first mentioned would forward
  the new word to a same-cycle lookup and raise rule 3 falsely. The design
  has no such bypass: REQ in writes at the end of DEC and lookups of the same
  cycle read the old word.
- A snoop-target write gated by the pre-state live bit lets a never-written
  word reach rule 5 after a same-cycle re-allocation. The design writes on
  every in-range snoop, which the model shows is safe.

What the models leave out: the LOOK model is bounded (five and six cycles),
its environment drives only dataless requests, CompAck, snoops, SnpResp from
one requester, Comp, SnpRespData and CompData, at most two flits a cycle,
and one key stands for line, SrcID and TxnID, so hash aliasing is not
explored there. The message model has one line (no rule 3 or hash miss),
only in-range indices, and never reaches the 127 saturation. Neither covers
the six-event merge, ReadOnce, ReadNoSnp, the Clean requests, errors,
retries or the early DBID release.

Netlist checks
--------------

On the routed database, the whole sign-off run by ``make signoff`` (runs
``signoff-96c`` and ``signoff-96e``) passes structure (7 items, with the unread inputs and the
constant ``ahb_hresp`` listed), equivalence with the synthesized netlist and
with the RTL (scan held off by ``scan_en = 0``, ``scan_out`` not compared),
gate simulation of the twelve runs from random and all-ones starts (24
items) and crossings (219, every one listed). ``signoff run --release`` on
the same base database at commit 2beb132 passed them again, and its figures
lay within the record's 2%. The same checks had passed on
the clock-tree database of run ``cts-96`` before the change after the RTL
freeze.

Our own layout checks
---------------------

``make checks`` runs these scripts on the final database, and
``make check-faults`` runs each on bad inputs made from a good build, all
of which must fail with the expected reason.

.. list-table::
   :header-rows: 1

   * - check
     - what it requires
     - bad inputs
   * - ``check-scan``
     - eight chains traced from ``scan_in`` to ``scan_out`` through QN to
       SI hops only, every scan flop on one chain, one clock a chain,
       no chain ending on a synchronizer's first stage, the reset
       synchronizers on none, and 512 pseudo-random bits shifted through
       every chain in Icarus, returned after exactly the traced length and
       inverted for an odd length
     - a skipped flop, a first stage at a chain's end, a reset
       synchronizer spliced in, a ``cfg_clk`` flop on an ``hn_clk`` chain,
       an SE or a clock gate's test enable tied low, no netlist
   * - ``check-clock``
     - ``hn_clk`` insertion at most 350 ps and register skew at most 80 ps
       at SS, one corner a session, with the extracted SPEF; the macros'
       lead on the registers' mean is reported apart
     - a register moved onto the clock port, ten buffers at the root, no
       SPEF, a SPEF without the clock nets
   * - ``check-vt``
     - SLVT at most 35% of the logic cells
     - a swap to 44% SLVT, no database
   * - ``check-utilization``
     - starting utilization of the synthesized netlist over the core
       within 48 +/- 1%, the spares' count and area and the starting
       figure with them, final figure reported
     - a netlist with five points of extra cells, no final database
   * - ``check-spares``
     - the spares of every region and kind of the plan, and the rules of
       the specification (Spare cells): tied inputs, free outputs,
       dont_touch gates, supplies, and flops with a tied D on a
       free-running leaf and a complete chain of their clock; for a
       metal-only change the listed pins on their nets and every spare's
       master and place unchanged from the start
     - a spare removed, an input untied, an output driving a net, a gate
       without dont_touch, a flop's D untied, a flop off its chain or on
       the other clock, a used spare not listed, a listed connection that
       is absent, an unparsed list, a spare moved, no database; a use
       that matches its list must pass

The scan simulation is zero delay, so shift timing rests on sign-off's
``shift`` mode. A clock gate whose test enable is stuck is caught only if
its functional enable drops during the test.

Layout and timing sign-off
--------------------------

The closing run ``signoff-96e`` (``make signoff`` on a fresh clone) passes
every check that applies: placement, macros, grid, routing, parasitics,
DRC, LVS, IR drop, clocks, corners, slack and electrical rules in both
modes at every corner, port budgets, exceptions, constrained paths and
power. ``signoff/pending`` is empty. Our own checks pass on the final
database, and ``make check-faults`` gives 15 of 15 bad inputs failing
their check on it (``runs/closure_96.rst``).
