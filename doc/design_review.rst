Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was worked as a concrete case, the plan was changed as
the fix column says, and the last column names the test or run that covers
it. R14 to R17 come from a second reading of the plan and the requirements,
R18 to R22 from a review of the plan for release 1.1, and R23 to R27 from a
review of the plan for release 2.0 (spare cells and a metal-only revision 2).
Bench runs are named by their plusargs (``+test=NAME``) in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With ``ras_ready`` registered at the boundary, ready low in one
       cycle and high in the next while beat 0 is shown sends beat 0 twice,
       and ready high then low loses a beat. A registered ``ahb_hreadyout``
       cannot stall the data phase of a read captured at the end of its
       address phase.
     - Outputs come from registers, while ``ras_ready`` and the AHB
       address-phase inputs feed the transfer enables directly (about 490 ps
       left after the 560 ps budget). ``ras_valid`` never waits for ready,
       and IDLE completes with no wait state.
     - bench ``ras_random`` (ready random every cycle, back-to-back AHB
       reads and writes with IDLE between), every port compared with the
       reference model
   * - R2
     - high
     - The hazard match flagged a SNP out against its own entry, flagged a
       legal queued second request to one line on REQ in, and missed a
       CompData sent without snoops while another entry on that line awaited
       CompAck.
     - The rule applies when an entry is served (SNP out, first Comp,
       CompDBIDResp or CompData). Candidates are other entries in service,
       the own entry is excluded, and a REQ in match raises nothing.
     - bench ``hazard`` (the three cases); Murphi message model with two
       requesters on one line
   * - R3
     - high
     - One confirmation read for two hashed taps loses a check, and a 12-bit
       hash gives a false candidate on about 3.1% of lookups at 127 live
       entries, so a false pick hides the true one.
     - Copies 0, 1 and 3 read the SNP out, RSP out and DAT out entries in
       DEC, and copy 2 reads one candidate a cycle in LOOK by a stated
       priority. Extra candidates are counted as unchecked and never
       flagged. The hash is 14 bits.
     - bench ``hazard`` (two candidates in one cycle, a forced hash alias,
       ``UNCHECKED`` read back)
   * - R4
     - medium
     - With one count for snoop responses and data, a read snooping three
       requesters, one answering with two SnpRespData beats at cycles 131
       and 133, reaches zero at 132 and flags the second beat.
     - Snoop progress is counted in beats (SnpResp a line's two beats, each
       SnpRespData beat one) and the requester's data beats apart. The
       14-bit entry is rechecked in the interface document.
     - bench ``snoop_beats``; Murphi message model with snoop data
   * - R5
     - medium
     - The kit's Verilog models of the register files are single-port and
       OR each write, unlike the LEF and Liberty, so a first snoop writing
       0x08 over 0x88 keeps 0x88 in gate simulation.
     - Own 1R1W models with the LEF's pins, an active-high mask and the old
       word on a read at the writing edge, named as the macros' models in
       the sign-off configuration.
     - sign-off check ``gatesim``; bench ``protocol`` (entry reused after a
       snoop with another target set)
   * - R6
     - high
     - Asynchronously reset flops map to a cell with no scan twin, and with a
       synchronous reset instead, gated phase-table groups get no edge
       during reset when taps are idle, keep their random start and flag the
       first REQ in after reset.
     - Asynchronous-reset flops only in reset synchronizers, outside the
       chains. All other flops are reset through D, and the synchronized
       reset opens every clock gate.
     - sign-off check ``gatesim`` (random and all-ones starts); four-state
       Icarus run (``make xprop``); scan shift simulation through all eight
       chains of the final netlist (``make check-scan``)
   * - R7
     - high
     - ``cfg_rst_n`` pulsed for one cycle during a counter read leaves a
       stale acknowledge, synchronizers that reset to defaults make the first
       flit after ``hn_rst_n`` follow a disabled rule, and a counter read
       during ``hn_clk`` reset stalls the fabric.
     - Both ends of each handshake are reset by either reset, a request is
       raised only after the acknowledge is seen low, the snapshot and the
       static-control synchronizers have no reset, and an access behind an
       asserted ``hn_rst_n`` completes at once, reading zero.
     - bench ``resets``
   * - R8
     - high
     - A DBID-reissue change that edits the merged next state touches the
       merge of every entry (288 to 384 cells), over the 300-cell limit.
     - The merge order (inbound before outbound) already gives the reissued
       state, the base flags only from the pre-state, and the change
       qualifies flags in the rule engine. Setup margin is kept on that path
       at netlist freeze.
     - bench ``protocol`` (CompAck and reissue in one cycle, base outcome);
       on revision 2 the same case with the enable bit cleared and 15
       directed cases of the early release, all in the rule engine's LOOK
       stage (``make eco-bench``); the synthesis of revision 2 adds three
       flops and changes seven registers' input logic; on the closing base
       the four rule-vector registers that it changes had +218.1 ps of setup
       at SS, the rule engine +56.4 ps and the block +2.5 ps elsewhere
       (``make eco-path``), and the patch adds 121 cells and moves none
       (run ``eco-96e``); on revision 2 of ``eco-96g`` the patch adds 122
       cells (an input buffer for the new register bit among them) and
       moves none, and the changed registers have +5.4 ps of setup at SS,
       the rule engine's tightest path (``make eco-path``); without a
       setup margin on those registers in the ECO stage's repair they read
       -50.7 ps after routing (``eco-96f``), which sign-off failed
   * - R9
     - medium
     - With ``scan_en`` held at 1 in the flow, every clock gate passes no
       edge in OpenSTA, so the flow repairs no hold on shift paths.
     - The flow's constraints leave ``scan_en`` free, and sign-off's
       ``shift`` mode holds it at 1.
     - sign-off timing in mode ``shift`` at both corners (``make signoff``),
       with hold repaired after the tree and after global route; in the
       closing run ``signoff-96e`` shift hold passes at SS, TT and FF
       (+27.7, +19.5 and +10.6 ps)
   * - R10
     - medium
     - A DAT in flit for a never-allocated entry reads a never-written word
       in DEC, and an unmasked bit is X in Icarus and differs between random
       starts. So do a lookup in the same cycle as its REQ in and TxnID 100
       with ``ENTRIES`` at 96.
     - SRAM-derived checks and record fields are masked by the pre-state
       live bit, out-of-range indices are marked not live before any array
       is indexed, and the same-cycle outcome is stated.
     - bench ``protocol``; sign-off check ``gatesim``; ``make xprop``
   * - R11
     - high
     - The macros alone draw about 1.84 W/mm2 over the planned core, above a
       case that measured 2.7% drop with one feed point per bump, and a grid
       without M7 cannot join M6 to M8.
     - M7 straps, denser M8 and M9 over the macro row, feed points over each
       bump's pad, bump pitch stated.
     - sign-off check ``ir`` with the feed points of
       ``signoff/power_sources.toml`` (``make signoff``); it failed in run
       ``signoff-96c`` (VDD 8.70%, VSS 3.28% at the north-east log macro)
       and passes in the closing run ``signoff-96e`` (VDD 1.95%, VSS 2.24%)
       on the grid and staggered bumps of the specification's Power section
   * - R12
     - medium
     - Hold buffers at about 1,080 macro inputs and on scan hops make a
       synthesis count of 50,000 place near 57,500.
     - The size is derived with these buffers, ``ENTRIES`` is set from the
       trial placement's count, and the macros are clocked about 50 ps early.
     - trial placement cell count in ``runs/``; macro clock latencies
       printed by the clock-tree stage and ``make check-clock``
   * - R13
     - medium
     - With 520 south pins spread evenly, the lookup taps fall too close for
       back-to-back copies, the DAT out pair overlaps a log column, and the
       middle of the edge falls inside the RSP in run.
     - Explicit x range for each tap, REQ in and SNP out packed west, lookup
       taps about 30 um apart, the macro row ends west of the log macros,
       ``hn_clk`` between two taps.
     - ``scripts/check_floorplan.tcl`` in CI
   * - R14
     - high
     - Two entries on one line enter service in the same cycle (Comp for one
       on RSP out, CompData for the other on DAT out). Each is compared only
       with entries already in service, so neither is flagged and both then
       await CompAck on one line.
     - Served events of one cycle on different entries are also compared
       pairwise by line address, and the later one raises rule 13. The three
       addresses are already read, so no SRAM port is added.
     - bench ``hazard``
   * - R15
     - high
     - Under the early DBID release, the new request's REQ in, the old
       requester's CompAck and the reissue meet in one cycle. In the base
       the reissue raises rule 8, and rule 11 because its lookup returns the
       old request, and the REQ in raises rule 0. Qualifying only the
       reissue flag leaves two false flags.
     - The interface document states the same-cycle outcome. The change
       must qualify every flag of that sequence (rules 0, 8, 9 and 11 on the
       two taps), still in the rule engine.
     - bench ``protocol`` (base outcome); on revision 2 the legal sequence
       with Comp, CompDBIDResp and DBIDResp gives no record with the bit set
       and the base records with it clear, and the sequences that stay
       illegal (CompAck not the only open phase, a cycle early or late, for
       another entry, the reissue without CompAck) still flag
       (``signoff run`` of the revision's configuration with bench,
       coverage and mutants: 16 of 16 runs, mutants 93.3% and 100%)
   * - R16
     - medium
     - An unsolicited SnpResp on an entry that never sent a snoop is checked
       against a snoop vector that was never written, or that of an earlier
       transaction, so rule 5 depends on power-up data.
     - Rule 5 applies only with snoop beats outstanding in the pre-state.
       Otherwise rule 4 fires alone.
     - bench ``protocol`` and ``rules``
   * - R17
     - medium
     - A false hash match during a 40-snoop burst takes the one confirmation
       read in every cycle, so a real hazard on RSP out in that window is
       only counted as unchecked.
     - A SNP out is served, and checked, only when its entry is not yet in
       service. Any later conflict is caught when the other entry is served.
       A losing candidate is not retried.
     - bench ``hazard``
   * - R18
     - high
     - The ECO stage read hold at FF +10.6 ps where sign-off read +1.5 ps on
       the same database. It timed with the SDC that the flow wrote, whose
       reference pin for each port budget was fixed when the clock tree was
       built, on placement estimates and before the hold buffers. A repair
       in that view adds nothing at the tap inputs.
     - The stage reads the project's SDC again once the parasitics are in,
       and times each corner and mode in a session of its own before and
       after the repair. Hold is repaired to 8 ps, above the 6 ps goal by
       the measured difference between the stage's view and sign-off's.
     - runs ``hold-cause`` and ``hold-96h`` (``runs/release_1_1.rst``,
       Hold margin): the stage's figures against sign-off's on one
       database; in run ``release-1.1`` the stage's sessions after the ECO
       read sign-off's figures to 0.1 ps on both revisions
   * - R19
     - high
     - Held trunks made special carry no non-default rule, so changed nets
       can route beside them at default spacing while the wiring compare,
       the router and the deck all pass.
     - Each rule shape on M2 to M5 near the nets to route is framed by
       routing obstructions as wide as the rule's extra spacing; frames that
       meet wiring that stays are left out. A verification after each route
       measures every net routed again against the trunks and sends an
       offender back to the router with frames. The clock-wiring check
       measures every other net's clearance to each rule trunk.
     - ``make check-clock-wiring``, failing on a changed wire at default
       spacing beside a trunk (``make check-faults``); the verification
       finding ``net7525`` at 18 nm on ``hold-96h``'s route (run
       ``verify-96h``), and in run ``release-1.1`` again in the base's
       second attempt, and no such place after the third attempt or on
       revision 2's route; with every unchanged net held (from release
       2.0), no such place on the routes of ``base-2`` and ``metal-1``
   * - R20
     - high
     - A held clock wire cannot step aside, so a new cell legalised under a
       leaf wire shorts with it, and the DRT-1231 fallback could strip a
       held leaf. The leaves that gain new flops change pins.
     - New and resized cells are placed again, with the shapes blocked,
       while they lie under held clock shapes on M1, V1 or M2. A pin of a
       held net without access point stops the stage. Leaves whose pins
       changed are routed whole and listed.
     - revision 2's route with no router violation and 24 cells placed
       again (runs ``eco-96h``, ``eco-96i``, ``release-1.1``), the
       clock-wiring check and ``make check-clock`` on both revisions (run
       ``release-1.1``)
   * - R21
     - medium
     - The base's own ECO stage routed clock trunks again too, so a hold
       repair through it moves the released tree. +6 ps is only the top of
       the kit's 4 to 6 ps.
     - One held-clock route serves both stages, and the clock-wiring check
       runs on both. The integration notes keep the advice to time the block
       flat and state the margin left.
     - the clock-wiring check on both revisions and sign-off's hold per
       corner: +7.5 ps at FF on each (run ``release-1.1``); +8.4 ps at FF
       on both revisions and 379 clock nets unchanged through both stages
       (runs ``base-2`` and ``metal-1``)
   * - R22
     - medium
     - Proving the held route on revision 2 after the hold repair builds
       revision 2 twice, and using the address match's low-density area
       means a new placement under the released tree.
     - The held route was proven on copies of release 1.0's databases,
       then the hold repair, then revision 2 once. The low density is
       explained in the placement record, not used.
     - runs ``eco-held-1``, ``hold-96h``, ``hold-96i`` and ``eco-96i``,
       then run ``release-1.1``: one ``make -j2 signoff`` from an empty
       ``build/`` that built the base and revision 2 once each
   * - R23
     - high
     - Revision 2's new paths into ``rule_vector[3][11]`` read -50.7 ps at
       SS after routing in ``eco-96f`` where placement had them met, and
       +18.2 ps came only from a repair with 90 ps of setup uncertainty and
       SLVT swaps. A metal-only change can neither swap nor resize, and a
       spare stands farther off than a new cell at its mean, so a trial
       timed on placement estimates passes and the base is finished with
       spares that cannot close the change.
     - Every repair of the base times the four changed registers with 300 ps
       more setup uncertainty. The collision logic's spares are SLVT x1 and
       x2 near what the new cells join. The trial maps the patch onto the
       spares of a copy of the routed base, routes, extracts and times it
       before the base is accepted, and a miss is mended in the base.
     - revision 2 in metal only on the routed base after its ECO stage,
       before the base was accepted (run ``metal-1``, ``runs/metal_1.rst``):
       routed, extracted and signed off, the four registers read +22.1,
       +16.1, +16.9 and -6.2 ps at SS, against +49.2 to +23.7 ps on
       placement estimates (run ``trial-1``), so the trial misses and the
       base is to be mended and placed again. The two causes found are the
       collision spares' cluster 50 um west of the four registers and a
       base path into the new logic that the margin does not cover. The
       margin on release 1.1's netlist (run ``margin-cts``: +311.8 to
       +323.5 ps into the four registers after the tree, against +260.8 to
       +289.0 ps); on ``base-2`` the four read +305.0 to +379.6 ps at
       sign-off. Mends judged before routing: the spares in a band to the
       registers (``band-place``), chains mapped one way
       (``map-band-after``: 79.7 to 82.3 um against 99.4 to 103.6 um of
       path wire) and the margin on the stored-entry registers
       (``margin-grt``: the shared trunk 48 ps earlier on estimates). The
       mended base is not built yet.
   * - R24
     - medium
     - Revision 2 leaves 19 base cells dead; freeing each dead gate's output
       leaves the inputs of the gates behind it on nets with no driver.
     - The dead cone stays wired; only the connections into the changed
       register pins move (``eco/spare_patch.tcl`` stops on a touched net
       with loads and no driver).
     - the patch on the stand-in spare base (run ``metal-standin``: no net
       without a driver before or after); sign-off's structure, design and
       equivalence checks on revision 2 of ``metal-1`` pass
   * - R25
     - medium
     - A used spare keeps its own name, so its D would be timed as an
       ordinary ``cfg_clk`` to ``hn_clk`` path and the crossing entry would
       match nothing, and renaming it changes the tree's sinks.
     - The synchronizer pair and the ``cfg_clk`` spare carry revision 2's
       register names in the base (``u_cdc.u_static_sync.first_stage[15]``,
       ``data_out[15]``, ``early_dbid_cfg``).
     - the three named spares on the base's placement (run ``base-2``);
       sign-off's crossings on revision 2 of ``metal-1`` (18 crossings on
       the named pair's entry, none unlisted) and its frozen clock tree with
       no exception
   * - R26
     - medium
     - A spare check that fails on every spare that is not tied would fail
       revision 2 on each spare it uses.
     - The netlist patch writes the used spare pins with their nets; the
       check holds the listed pins to exactly those nets and the other
       spares to the spare rules.
     - ``make check-faults`` (spare family: a used spare missing from the
       list and a listed connection that is not in the database each fail,
       run ``spares-96``); ``make eco-checks`` on revision 2 of ``metal-1``
       passes with 69 used spares listed
   * - R27
     - medium
     - The sign-off record holds revision 2's 122 added cells; a metal-only
       revision gives 0 and fails the record check under ``--release``.
     - In the release clone after the build, ``--record`` on both
       configurations, committed with its reason, then ``--release`` on each.
     - not run yet (release 2.0). On ``base-2`` and ``metal-1`` the record
       check fails as expected, on ``excepted_endpoints`` (the spares' tied
       inputs) and on revision 2's ``eco_cells_added_or_moved`` (0 against
       122)
   * - R28
     - high
     - A snooped RN-F holding the line partly dirty answers with
       SnpRespDataPtl (DAT 0x5). The event table counted only SnpRespData,
       so a ReadUnique snooped once kept two beats outstanding: both
       CompData beats raised rule 10 and the entry never retired, so later
       events on its line raised rule 13 and its next ALLOC rule 0.
     - DAT in decodes 0x5 as SNPDATA, in RTL and model. The Events table is
       checked against the CHI opcodes of the tracked transactions, and
       those that are not events are listed with their reasons; forwarding
       snoops are outside the protocol scope.
     - bench ``snoop_beats`` (fails on the RTL before the mend with two
       records of rule 10)
   * - R29
     - high
     - ``hn_rst_n`` asserted tens of ps before a ``cfg_clk`` edge during an
       access to an ``hn_clk`` register reached ``access_wait`` and
       ``ahb_hreadyout`` through different paths. One flop could take the
       fall and the other not: ``ahb_hreadyout`` stayed low until
       ``cfg_rst_n`` (the segment stalls), or the read ended at once and
       the next address phase was swallowed. ``cfg_active_hn`` reached the
       ``hn_clk`` end of the handshake the same way.
     - Both synchronizer outputs pass two more flops of the reading clock
       before the logic that the other reset does not clear. A waiting
       access ends two edges later, as the interface specification states.
     - ``make cdc`` and ``make cdc-fault`` (64 of 80 trials fail on the
       variant without the flops), bench ``resets``; sign-off crossings
   * - R30
     - high
     - Revision 2's reissue under an early release was checked against
       nothing: its service used the old request's ``comp_sent``, line and
       hash, so every early-released Comp or CompDBIDResp escaped the
       address hazard check, and rules 9 and 11 were cleared instead of
       being judged against the new request.
     - The ALLOC, CompAck and reissue of one entry are found in DEC, the
       REQ in flit's hash goes to the lookup and its line to LOOK, and under
       an early release the reissue serves the new request and is judged
       against its class, ``src_id`` and ``txn_id``.
     - revision 2 bench ``protocol`` (fails before the mend on the hazard,
       target and kind cases); revision 2's ECO stage and sign-off
   * - R31
     - medium
     - The mend of R30 changes the service flag of RSP out, the line of
       the pair rules and the hash of the lookup. Copied as cones, those
       changes took 3,670 cells on the synthesized netlists, since the
       candidate choice, the unchecked count and the comparators behind
       them would all be copied, against revision 2's limit of 300.
     - The base keeps the service flag as one net (``served_rsp``). The
       patched RTL makes its three changes in kit gates in front of the
       base's nets, and the ECO moves those nets' loads onto them
       (``cone_copy.py --insert``), checked by simulation with a fresh word
       on both ends. Hashes get correlated words in the matching, and every
       leaf that the matching takes is proved equal to its ECO net with
       yosys before it is used.
     - 200 cells added and 6 removed on the clock-tree database of this
       base; on the routed base the leaf proof refused one leaf (201 added,
       12 removed, runs ``mend-eco-d`` and ``mend-eco-e``); ``make
       eco-insert-fault`` (a base that reads the service through a second
       copy of its logic is refused, on this base through the net
       ``_18218_`` that the cone data names); ``make eco-leaf-fault``; sign-off's
       ``goals``, ``equiv`` and ``rtl`` passed on revision 2 of run
       ``mend-restart``, built by one ``make signoff`` from a clean
       checkout (SIGNOFF PASS, 30 checks)
   * - R32
     - high
     - The reissue's service in the R30 mend waits for REQ in's phase read
       and for the snoop and data counts of RSP out's read. On the
       clock-tree database the service then reached copy 2's read address
       218 ps after the base's (setup -240.0 ps at SS), and the repair of
       an earlier build resized 232 base cells, which would move cells
       that revision 2 must keep in place.
     - The early release reads RSP out's phase alone, since the three
       ports name one entry. The reissue is served whenever the entry's
       completion was sent, without the counts; that differs only where
       the ALLOC already raises rule 0 (interface specification, Revision 2).
     - revision 2 bench case ``served reissue with snoops outstanding``
       (fails on the earlier patch); runs ``served-cts-1`` and
       ``served-cts-2``; revision 2's sign-off ``slack``, ``frozen`` and
       ``goals``
