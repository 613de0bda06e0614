Release 1.0
===========

Release 1.0 is commit 2beb132. Both revisions were built and signed off
from it in the clone of the closing run ``signoff-96e``, whose ``build/``
started empty at commit f4337bf. Every base stage kept its stamp, since
none of its inputs changed after that run, so the base database is the one
that ``signoff-96e`` signed off. Revision 2 was built on it by ``make
eco-db`` (run ``eco-96e``). The runs used four threads, fourteen for
detailed routing, and six for sign-off.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - base, release
     - ``signoff run signoff/gaillac_txc.toml --release``
     - SIGNOFF PASS, 29 checks passed, the record among them
   * - ``eco-96e``
     - ``make -j2 signoff`` up to ``make eco-db``
     - 121 cells added, 19 removed, none moved; repair and legalisation
       passed; the router ended at 125 violations, and again at 125 after
       a full rip-up of the nets involved; the last retry was still
       running, and the stage stops (FLW-0073) without a database on
       any violation
   * - revision 2, record
     - ``make eco-signoff SIGNOFF_FLAGS=--record``
     - not run: no database
   * - revision 2, release
     - ``signoff run signoff/gaillac_txc_eco.toml --release``
     - not run: no database

Sign-off refuses ``--release`` together with ``--record``, since a release
compares its figures with the record. The base's record dates from
``signoff-96e``, and revision 2's was written by its own run first. The
first ``make -j2 signoff SIGNOFF_FLAGS="--release --record"`` therefore
stopped at both sign-off steps with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``, after it
had built revision 2. The lock check is not applicable in that clone, which
has no copy of the locked limits beside it; ``signoff lock`` in the
working checkout gave ``LOCK PASS``.

The base's release run::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.002539 hold_slack_ns=0.001526 timed_endpoints=28822 ...
    SIGNOFF PASS gaillac_txc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Revision 2 on the closing base (run ``eco-96e``)
------------------------------------------------

The netlist patch found the same changes as on the ``signoff-96c`` base and
removed the same 19 cells, so the ``[frozen]`` exceptions of the revision's
configuration stand as written::

    registers: 3 new, 7 with changed inputs
    [INFO FLW-0096] removed: _76811_ _76812_ _76813_ _76820_ _76822_ _76843_ _76844_ _76845_ _80541_ _80757_ _80762_ _80767_ _80772_ _80773_ _80774_ _80856_ _80857_ _80858_ _80860_
    [INFO FLW-0095] ECO netlist patch: 121 cells added (3 registers), 19 removed, 0 moved; 121 nets added, 19 removed, 232 nets to route again

Three faults of the ECO stage on this revision were found and mended in
``eco/`` only, so that the base's ECO stage keeps its stamp:

- The repair refused to start (``EST-0104 inconsistent parasitics state``),
  because the edits leave nets that the estimator has not updated. The
  patch now estimates every net again and reads the routed base's
  extraction back for the nets whose pins it left alone (111 changed nets
  estimated, the rest extracted).
- The routed base's SDC names each synchronizer input one by one, so the
  new first stage ``u_cdc.u_static_sync.first_stage[15]`` was timed as a
  path from ``cfg_clk`` and showed a hold miss of 121 ps, which the hold
  repair could not mend. The patch reads the crossing exceptions of the
  project's SDC again after the edits, and the revision's copy of the SDC
  carries them for the later sessions. Hold before repair was then +10.6 ps.
- The router ended at 125 violations after seven iterations and left them
  through iteration 64: shorts and spacing between the changed nets and
  their neighbours, and between neighbours, clock roots with their
  non-default rule among them, in the windows that the changed nets opened.
  Its later iterations took under a second each. The patch wraps the
  stage's router call so that every net named in a leftover violation
  loses its wires and the router runs again, twice at most. The stage's own
  count of violations still decides. The wrapper belongs in the stage's
  router script, where it would make the base's ECO stage run again, so it
  moves there with the next full run.

The third fault is not mended. The first retry ripped up the 125 nets named
in the report and routed them again, and ended at the same 125 violations
of the same kinds. The second and last retry was still running when this
record was written::

    [INFO FLW-0100] router attempt 1 left violations on 125 nets, 125 of them routed again
    [INFO FLW-0100] router attempt 2 left violations on 125 nets, 125 of them routed again

.. list-table::
   :header-rows: 1

   * - kind
     - violations
   * - metal spacing
     - 59
   * - short
     - 38
   * - end-of-line keep-out and spacing (Lef58EolKeepOut, Lef58SpacingEndOfLine)
     - 22
   * - cut spacing and cut short
     - 6

They lie on M1 to M5 and V2 to V5, mostly around the rule engine (x 120
to 150 um, y 40 um) and the AHB read mux (x 180 to 200 um, y 20 to 30 um),
where the new cells stand. The first run of the router had the same kinds:
32 lay between two unchanged nets, a clock root with its non-default rule
in most of them, one more within a single gated clock net, 28 between
``clknet_0_hn_clk_regs`` and ``VDD`` at the north-east log macros, 51
between a changed net and an unchanged one, 10 between two changed nets,
and 3 were shorts between
``clknet_leaf_118_hn_clk_regs`` and the new flop ``early_dbid_cfg``. That a
full rip-up of every net involved ends in the same markers points at
geometry that the router does not move, such as the new cells' pins and
their access, rather than at the wires. We have not found the cause. The
next steps are to write the database with the violations and look at
them in the layout, to compare the unchanged-net markers with the base's
own routing, and to legalise the new cells with padding away from the
clock roots. The stage wrote no database, so sign-off was not run on
revision 2.

The router's first run also stopped once on ``DRT-1231`` at
``u_datapath.u_rule_engine.rule_phase[2][12]/SI``, an unchanged pin beside
the new cells, which the stage mends as on the base.

Figures of the repair, by the stage's estimate::

    [INFO FLW-0060] after the edits: setup WNS 2.5 ps, TNS 0.0 ps, hold WNS 10.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0060] after the hold repair: setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 10.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0070] ECO cells: 121 added, 19 removed, 0 resized, 0 moved, 0 swapped to a Vt twin in place
    [INFO FLW-0071] ECO nets: 232 changed, 232 to route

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
not exist). The figures after the change wait for a routed database of revision 2.

