Release 1.0
===========

Release 1.0 is commit 64f304f. In a new clone at that commit, with an
empty ``build/``, one ``make -j2 signoff`` (run ``release-1.0``) built both
revisions from the RTL to GDS, signed each off and ran our checks on each
final database. It took 4 h 58 min, on four threads, fourteen for
detailed routing and eight for sign-off. Both revisions gave SIGNOFF PASS, and our
checks passed on both.

The run's databases are byte for byte those of the earlier builds below
(the closing run ``signoff-96e`` and the ECO run ``eco-96g``) by their MD5
sums: for the base ``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``,
``5_3_fillcell``, ``5_route``, ``6_1_fill`` and ``6_final.odb`` and the
final netlist, for revision 2 ``6_final.odb`` and its netlist. The
synthesized netlist differs only in its source-path attributes, and the
SPEF only in its date line. The final GDS of each revision has the same
9.9 million records as before, and only the timestamps of the library and
of its 150 structures differ. So the figures in the README and in this
record, measured on those builds, are the release's figures. ``signoff run
--release`` on each configuration, in the same clone at the same commit,
gave SIGNOFF PASS.

The earlier builds: the base was built in the clone of ``signoff-96e``,
whose ``build/`` started empty at commit f4337bf, and every base stage kept
its stamp through the later commits, since none of its inputs changed. Its
first release run was made at commit 2beb132. Revision 2 was built on that
base by ``make eco-db`` at commit 8ae25cb (run ``eco-96g``), signed off
with its record at that commit, and its first release run was made at
commit e76b768.

One build from an empty ``build/``
----------------------------------

The verdicts of ``make -j2 signoff`` at 64f304f::

    SIGNOFF PASS gaillac_txc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    CHECK PASS scan: 8 chains, 5352 of 5352 scan flops, lengths 66 to 756, 8 of 8 reset synchronizer flops off chain, 512 bits per chain returned after exactly the traced length
    CHECK PASS clock: hn_clk ps, limits 350/80 at slow; slow insertion 275.8 skew 71.1 macro lead 22.8 to 74.9; fast insertion 184.9 skew 66.1 macro lead 15.4 to 41.6; typical insertion 216.0 skew 66.1 macro lead 17.6 to 53.0; parasitics SPEF
    CHECK PASS vt: SLVT 6361 of 49867 logic cells, 12.8% (limit 35%); not counted: 30398 fill, 39765 decap, 3168 tap, 0 physical-only, 12 macro
    CHECK PASS utilization: start 48.20% (target 48 +/- 1, synthesized netlist), final 52.51% of 6_final.odb; standard cells, taps and macros over the core
    XPROP PASS
    SIGNOFF PASS gaillac_txc-eco: 30 passed; not applicable: lock, antenna, levels, faults
    CHECK PASS scan: 8 chains, 5355 of 5355 scan flops, lengths 67 to 758, 8 of 8 reset synchronizer flops off chain, 512 bits per chain returned after exactly the traced length
    CHECK PASS clock: hn_clk ps, limits 350/80 at slow; slow insertion 276.3 skew 71.6 macro lead 22.9 to 75.4; fast insertion 185.2 skew 66.4 macro lead 15.6 to 42.0; typical insertion 216.3 skew 66.4 macro lead 17.8 to 53.4; parasitics SPEF
    CHECK PASS vt: SLVT 6380 of 49970 logic cells, 12.8% (limit 35%); not counted: 30537 fill, 39729 decap, 3168 tap, 0 physical-only, 12 macro
    CHECK PASS utilization: start 48.20% (target 48 +/- 1, synthesized netlist), final 52.55% of 6_final.odb; standard cells, taps and macros over the core

The base's sign-off read the same figures as its record::

    figures: bench_flits_per_cycle=6 bench_flag_latency_cycles=5 synth_cells=46727 die_area_um2=20103 core_area_um2=19254 cell_area_um2=6740.2 wire_length_um=5.1044e+05 power_mw=112.55 period_ns=1.111 setup_slack_ns=0.002539 hold_slack_ns=0.001526 timed_endpoints=28822 exceptions=25 excepted_endpoints=11728 max_delays_ns=3

The flow's stage metrics up to global route equal those of
``signoff-96e``, and the router's violation count at each step of detailed
routing is the same. The base ECO stage stopped once on ``DRT-1231`` and
routed again, as it did in ``signoff-96e``. In revision 2's ECO stage the
router's counts and the stage's own messages repeat those of ``eco-96g``,
except the session's time. Stage times in this run:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - base: synthesis, floorplan, placement
     - 5, 2 and 11 min
   * - base: clock tree, global route
     - 13 and 14 min
   * - base: detailed route and fill
     - 102 min
   * - base: ECO stage, finish
     - 57 and 5 min
   * - base: sign-off (beside revision 2's build)
     - 22 min
   * - revision 2: synthesis of the patched RTL
     - 5 min
   * - revision 2: ECO stage, finish
     - 62 and 6 min
   * - revision 2: sign-off
     - 19 min

The release runs in the same clone at 64f304f, after the build::

    signoff run signoff/gaillac_txc.toml --release -j 4
    SIGNOFF PASS gaillac_txc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff run signoff/gaillac_txc_eco.toml --release -j 4
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gaillac_txc-eco: 30 passed; not applicable: lock, antenna, levels, faults

The lock check is not applicable in that clone, which has no copy of the
locked limits beside it. ``signoff lock`` in the working checkout gave
``LOCK PASS``. ``make views`` and ``make eco-path`` were not run again in
this clone: they read the same final databases, and their records stand
(Hand-off views run record, and Rule engine paths below).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - base, release
     - ``signoff run signoff/gaillac_txc.toml --release`` (2beb132)
     - SIGNOFF PASS, 29 checks passed, the record among them
   * - ``eco-96e``
     - ``make -j2 signoff`` up to ``make eco-db`` (2beb132)
     - 121 cells added, 19 removed, none moved; the router ended at 125
       violations, and the stage stopped (FLW-0073) without a database
   * - ``eco-96e-b``
     - ``make eco-db`` (3762a87)
     - the router ended at 76 violations, and at the same 76 after a full
       route; no database
   * - ``eco-96f``
     - ``make eco-db`` (a3625e1), then ``signoff run
       signoff/gaillac_txc_eco.toml -j 4`` on a copy of its results
     - to GDS; SIGNOFF FAIL: setup -50.7 ps at SS, 14 AHB inputs with no
       buffer, 26 checks passed
   * - ``eco-96g``
     - ``make eco-db`` (8ae25cb)
     - to GDS: 122 cells added, 19 removed, none moved; after the ECO,
       setup +1.4 ps and hold +10.6 ps by the stage's own extraction
   * - revision 2, record
     - ``make eco-signoff SIGNOFF_FLAGS=--record`` on ``eco-96g``
     - SIGNOFF PASS, 29 checks passed; our scan, clock, SLVT and utilization checks pass
   * - revision 2, release
     - ``signoff run signoff/gaillac_txc_eco.toml --release``
     - SIGNOFF PASS, 30 checks passed, the record among them (18 of 18),
       at commit e76b768

Sign-off refuses ``--release`` together with ``--record``, since a release
compares its figures with the record, so each configuration's record and
release are runs of their own. The lock check is not applicable in that
clone, which has no copy of the locked limits beside it; ``signoff lock``
in the working checkout gave ``LOCK PASS``.

The base's release run::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.002539 hold_slack_ns=0.001526 timed_endpoints=28822 ...
    SIGNOFF PASS gaillac_txc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Revision 2 on the closing base
------------------------------

The netlist patch found the same changes as on the ``signoff-96c`` base and
removed the same 19 cells, so the ``[frozen]`` exceptions of the revision's
configuration stand as written::

    registers: 3 new, 7 with changed inputs
    [INFO FLW-0096] removed: _76811_ _76812_ _76813_ _76820_ _76822_ _76843_ _76844_ _76845_ _80541_ _80757_ _80762_ _80767_ _80772_ _80773_ _80774_ _80856_ _80857_ _80858_ _80860_

Two faults of the ECO stage on this revision were found in ``eco-96e`` and
mended in ``eco/`` only, so that the base's ECO stage keeps its stamp:

- The repair refused to start (``EST-0104 inconsistent parasitics state``),
  because the edits leave nets that the estimator has not updated. The
  patch estimates every net again and reads the routed base's extraction
  back for the nets whose pins it left alone.
- The routed base's SDC names each synchronizer input one by one, so the
  new first stage ``u_cdc.u_static_sync.first_stage[15]`` was timed as a
  path from ``cfg_clk`` and showed a hold miss of 121 ps. The patch reads
  the crossing exceptions of the project's SDC again after the edits, and
  the revision's copy of the SDC carries them for the later sessions.

In ``eco-96e`` the router then ended at 125 violations after seven
iterations and left them through iteration 64; ripping up every net named
in them and routing again gave the same 125. Of the first run's 125, 32
lay between two unchanged nets, a clock trunk with its non-default rule in
most, 28 between ``clknet_0_hn_clk_regs`` and ``VDD``, 51 between a changed
net and an unchanged one, 10 between two changed nets, and 3 were shorts of
``clknet_leaf_118_hn_clk_regs`` with the new flop ``early_dbid_cfg``.

Routing revision 2
------------------

Three runs on the closing base found why the ECO stage's router could not
finish revision 2, and what it took. Each ran ``make eco-db`` in the clone
of ``signoff-96e``, with every base stage keeping its stamp.

``eco-96e-b`` (commit 3762a87) changed three things in ``eco/`` only:

- The new cells keep one free site on either side when the stage's
  legaliser places them (total displacement 92.3 um, at most 2.4 um).
- The 33 clock trunks lose their non-default rule (double spacing on M2 to
  M5) for the ECO route. The router's first passes rip up and route again
  the trunks that cross the changed windows, and the rule then left some 60
  spacing violations at pins beside the rails all over the die, as it had
  on the base's own ECO stage, where 87 of the 90 violations after the
  first pass were on clock nets and the tile passes then cleared them. The
  router's tile passes start only at 100 violations or fewer; with the
  trunks' rest and the changed nets' own, revision 2 had stayed above that
  through all 64 iterations. With the rule off, no clock net was left in a
  violation, and the count fell to 83 after the fourth iteration.
- Leftover violations send every signal net back to its guides for one
  full route.

The router again stopped on a pin without access point
(``u_datapath.u_rule_engine.rule_phase[2][12]/SI``, beside the new cells)
in its third iteration; the stage routed that pin's net again and ran the
router once more, which ended at 76 violations, all between changed nets
and their neighbours, and left them through iteration 64, each later
iteration taking no time. The full route of all 50,188 signal nets from
their guides then ended at the same 76 violations, at the same coordinates
to the nanometre. On the database written after it, the router's own
checker (``drt::check_drc``), run in a session of its own over the four
windows that hold most of them, found none. We take the 76 to be state
that the router keeps within one session after the restart, not geometry
of the database; we have not traced it in the router's code. The same
checker run in 33 tiles over the whole die reports single-net spacing and
end-of-line markers along the tiles' edges, as it does on the signed-off
base, so the tiled check is not used as a verdict.

``eco-96f`` (commit a3625e1): when the router reports violations, the
patch now writes the database, runs that checker in a session of its own
over a window 2 um around each group of them (``eco/drc_windows.tcl``),
and keeps in the report that the stage counts only what the checker finds
inside a reported violation's box. The router's own report stays beside
it (``5_4_eco_drc_router.rpt``). A bad input shows it fail: with the new
cell ``eco_dbid_23`` moved one gate pitch onto its neighbour and one
violation reported there, the confirmation keeps 3 of the 8 violations that
the checker finds in the window (``tests/cases/eco/drc_confirm_fault.tcl``,
run on the database of ``eco-96e-b``). In ``eco-96f`` the router reported
the same 76, the checker found none in nine windows, and the stage went on
to GDS::

    [INFO FLW-0070] ECO cells: 121 added, 19 removed, 0 resized, 0 moved, 0 swapped to a Vt twin in place
    [INFO FLW-0101] 33 clock trunks lose their non-default rule for this route
    [INFO FLW-0106] the router reported 76 violations; its checker, in a session of its own on the written database, found 0 in 9 windows around them, 0 of them inside a reported violation
    [INFO FLW-0069] session took 3258 s, peak memory 26.3 GB
    [INFO FLW-0060] after the ECO: setup WNS -50.7 ps, TNS -78.1 ps, hold WNS 10.6 ps, 0 slew and 0 capacitance violations

Sign-off of ``eco-96f`` (``signoff run signoff/gaillac_txc_eco.toml -j 4``
on a copy of its results, build/signoff/eco_a) ended ``SIGNOFF FAIL``: 26
passed, and DRC (0 violations), LVS, frozen (121 cells added, none moved,
350 nets routed again), equivalence, crossings, gate simulation and
mutants among them. It failed on:

- ``slack``: setup at SS -50.7 ps, from
  ``u_datapath.u_phase_table.g_copy[2].offset[1]`` to
  ``u_datapath.u_rule_engine.rule_vector[3][11]``; 3 of 16,986 endpoints
  miss, 78.1 ps in all. The stage's repair had worked on placement
  estimates of the new nets, which put these paths above the block's
  +1.5 ps. The new gates stand at the means of what they join, so the
  path zigzags through the rule engine (x 113 to 133 um), and its last new
  gate drives 10.4 fF with a 197 ps slew.
- ``electrical``: 14 AHB input ports met new gates with no buffer between,
  since the cone data names the port nets, which in the base feed only
  their input (and hold) buffers, and ``ahb_hwdata[16]``, which the base
  leaves unread, has no buffer at all.
- ``goals`` (the setup goal) and ``record`` (revision 2 had no row yet).

Hold at FF was +1.1 ps (base +1.5 ps), and ``make eco-path``'s script on
that database read -50.7 ps into the changed registers.

The patch then got three more changes, all in ``eco/``:

- The registers whose next state the patch changes, and the new ones,
  get 60 ps more setup uncertainty for the stage's repair (90 ps in place
  of the SDC's 30 ps, in that session only). The repair then swapped seven
  cells on those paths to SLVT (six of them in place) and left an
  estimated +0.6 ps with the margin.
- New gates join an input port behind the last buffer of its input chain.
- A port that the base leaves unread gets an input buffer of its own
  (``eco_dbid_input_1``, BUFx2), placed at the nearest point of the core.

Revision 2 sign-off (``eco-96g``)
---------------------------------

``make eco-db`` at commit 8ae25cb built revision 2 to GDS::

    [INFO FLW-0110] 14 input ports joined behind their buffers
    [INFO FLW-0111] input port ahb_hwdata[16], which the base leaves unread, gets the buffer eco_dbid_input_1
    [INFO FLW-0095] ECO netlist patch: 122 cells added (3 registers), 19 removed, 0 moved; 121 nets added, 19 removed, 233 nets to route again
    [INFO FLW-0108] 10 changed or new registers get 90 ps of setup uncertainty for the repair
    [INFO FLW-0060] after the setup repair: setup WNS 0.6 ps, TNS 0.0 ps, hold WNS 10.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0070] ECO cells: 122 added, 19 removed, 0 resized, 0 moved, 6 swapped to a Vt twin in place
    [INFO FLW-0071] ECO nets: 233 changed, 247 to route
    [INFO FLW-0106] the router reported 72 violations; its checker, in a session of its own on the written database, found 17 in 11 windows around them, 0 of them inside a reported violation
    [INFO FLW-0069] session took 3376 s, peak memory 26.9 GB
    [INFO FLW-0060] after the ECO: setup WNS 1.4 ps, TNS 0.0 ps, hold WNS 10.6 ps, 0 slew and 0 capacitance violations

The repair's setup figures include the 60 ps margin on the ten changed and
new registers. The router stopped once more on DRT-1231 at
``rule_phase[2][12]/SI`` in its third iteration and was run again by the
stage. The 17 findings of the second check lie along the windows' edges,
away from every reported violation.

``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` at the same
commit::

    PASS  frozen       11 of 11 items passed, 293 s
            note: clock_tree: frozen.except allows 3 changes
            note: placement: frozen.except allows 19 changes
    PASS  electrical   13 of 13 items passed, 405 s
    PASS  slack        42 of 42 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6748.6 wire_length_um=5.1139e+05 power_mw=112.57 period_ns=1.111 setup_slack_ns=0.001355 hold_slack_ns=0.001104 timed_endpoints=28837 ... eco_cells_added_or_moved=122
    SIGNOFF PASS gaillac_txc-eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Sign-off counted 122 cells added, 19 removed, 6 resized (the in-place SLVT
swaps), 0 moved and 372 nets routed again. Setup at SS, TT and FF was
+1.4, +194.8 and +272.9 ps (func) and +269.2 ps at SS in shift; hold was
+14.0, +9.3 and +1.1 ps (func) and +28.1, +19.3 and +10.6 ps (shift). IR
drop 2.24%, power 112.57 mW on the workload, 0 DRC violations. Our checks
on the same database::

    CHECK PASS scan: 8 chains, 5355 of 5355 scan flops, lengths 67 to 758, 8 of 8 reset synchronizer flops off chain, 512 bits per chain returned after exactly the traced length
    CHECK PASS clock: hn_clk ps, limits 350/80 at slow; slow insertion 276.3 skew 71.6 macro lead 22.9 to 75.4; fast insertion 185.2 skew 66.4 macro lead 15.6 to 42.0; typical insertion 216.3 skew 66.4 macro lead 17.8 to 53.4; parasitics SPEF
    CHECK PASS vt: SLVT 6380 of 49970 logic cells, 12.8% (limit 35%); not counted: 30537 fill, 39729 decap, 3168 tap, 0 physical-only, 12 macro
    CHECK PASS utilization: start 48.20% (target 48 +/- 1, synthesized netlist), final 52.55% of 6_final.odb; standard cells, taps and macros over the core

``make xprop`` was not run on revision 2 in that build. Its four-state
check was added later as ``make eco-xprop`` (after the release commit) and
passed on revision 2's patched RTL; it reads the RTL, not the database.

The release run, ``signoff run signoff/gaillac_txc_eco.toml --release -j 8``
at commit e76b768, with that record committed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gaillac_txc-eco: 30 passed; not applicable: lock, antenna, levels, faults


Rule engine paths
-----------------

``make eco-path`` reads the worst setup and hold at SS, with the final
database's extraction and the functional SDC, into the four rule-vector
registers whose next state the early release qualifies, into every register
of the rule engine, and the worst setup of the block. On the base
(``signoff-96e``)::

    base changed_registers setup 218.1 ps at u_datapath.u_rule_engine.rule_vector[0][0]$_SDFF_PN0_/D
    base changed_registers hold 113.9 ps at u_datapath.u_rule_engine.rule_vector[3][8]$_SDFF_PN0_/D
    base rule_engine setup 56.4 ps at u_datapath.u_rule_engine.rule_cand_valid$_SDFF_PN0_/D
    base rule_engine hold 42.2 ps at u_datapath.u_rule_engine.rule_tgt[0][5]$_DFF_P_/D
    base block setup 2.5 ps at u_datapath.u_req_table.g_copy[2].u_address.u_macro/raddr_in[5]

The block's worst setup equals sign-off's (+2.5 ps). The registers that the
ECO changes are not on the block's tightest path: they had 218.1 ps of setup
slack before the change. The script stops with an error when a register
pattern matches nothing (tried once with ``rule_vector[9][0]``, which does
not exist).

After the change, on revision 2 of ``eco-96g`` (``make eco-path`` at
commit 8ae25cb)::

    eco changed_registers setup 5.4 ps at u_datapath.u_rule_engine.rule_vector[3][11]$_SDFF_PN0_/D
    eco changed_registers hold 146.2 ps at u_datapath.u_rule_engine.rule_vector[3][11]$_SDFF_PN0_/D
    eco rule_engine setup 5.4 ps at u_datapath.u_rule_engine.rule_vector[3][11]$_SDFF_PN0_/D
    eco rule_engine hold 42.2 ps at u_datapath.u_rule_engine.rule_tgt[0][5]$_DFF_P_/D
    eco block setup 1.4 ps at u_datapath.u_req_table.g_copy[2].u_address.u_macro/raddr_in[5]

The early release takes 212.7 ps of the changed registers' setup slack, and
they became the rule engine's tightest path (+5.4 ps, against +56.4 ps
before). On ``eco-96f``, without the repair margin, the same script read
-50.7 ps there. The block's worst path is still the request table's read
address, 1.1 ps less than on the base; that path is not in the change, so
the difference comes from the routing around it, which the router redid
near the changed windows and on the clock trunks it routed again.

