Closure at 96 entries
=====================

This record takes the misses of run ``signoff-96c`` one class at a time:
static IR drop, hold after routing, slew, setup margin and the macro
clocks, global-route overflow and the ECO stage. Each section gives the
diagnosis, the fix and the figures before and after, and names the run that
made them.

IR drop (run ``ir-grid``)
-------------------------

Sign-off read 8.70% on VDD and 3.28% on VSS, both worst at the north-east
log macro::

    u_log.u_log_low.u_macro  VDD  194.324  85.008  0.639086
    Worstcase IR drop: 6.09e-02 V   Percentage drop  : 8.70 %

The macros draw 96 mW of the block's 112 mW in sign-off's power figures
(8 mW each), so the drop follows the macro row and the log column. We ran
the flow's own analysis (``analyze_power_grid``) on the routed database of
``signoff-96c`` with the sign-off's power of each instance, the sheet
resistances of sign-off's extraction for every layer (M8 and M9 have none
in the platform, so they get M7's), and one source box on M9 over each of
the feed points of ``signoff/power_sources.toml``. On the first grid it gave
8.70% and 3.28%, equal to sign-off's figures, so the analysis was used to
judge each change before placing again. The grid was rebuilt on the same
database by ``pdngen`` for each trial.

Setting one group of layers to a negligible resistance at a time split the
drop (first grid):

.. list-table::
   :header-rows: 1

   * - layers without resistance
     - VDD
     - VSS
   * - none
     - 8.70%
     - 3.28%
   * - M8, M9 and V7 to V9
     - 2.37%
     - 1.71%
   * - M5, M6, M7
     - 2.06%
     - 1.15%
   * - M4
     - 7.60%
     - 2.71%
   * - M1, M2 and their vias
     - 7.04%
     - 3.26%

The drop lay in the lateral path from the bumps through M9, M8 and M7 to
the macros, not in the macros' own M4 bars or the rails. The trials:

.. list-table::
   :header-rows: 1

   * - grid
     - bumps
     - VDD
     - VSS
   * - first grid
     - as first specified (rows alike)
     - 8.70%
     - 3.28%
   * - first grid
     - staggered
     - 4.67%
     - 5.06%
   * - M9 4.2 um at 10.8 um, M8 1.8 um at 6.0 um, M7 as before
     - rows alike
     - 2.55%
     - 1.81%
   * - the same with M7 at 5.4 um
     - rows alike
     - 2.23%
     - 1.52%
   * - M9 and M8 1.8 um at 6.0 um, M7 at 5.4 um
     - rows alike
     - 2.85%
     - 1.70%
   * - the same
     - staggered
     - 2.16%
     - 2.53%
   * - the same with M7 at 3.24 um
     - rows alike
     - 2.60%
     - 1.59%
   * - the same with M7 at 3.24 um
     - staggered
     - 2.03%
     - 2.25%

The 4.2 um M9 straps were taken first, and the placed database was routed
to global route with them. A trial DRC on that placement, streamed out
without signal wires (``signoff run --only drc`` on its GDS), then found 32
markers of ``M9.W.5`` (M9 at most 2 um wide), which the technology LEF
does not state. The grid was made again within that limit: M8 and M9
straps of 1.8 um, 1.2 um apart, M7 straps on a 3.24 um pitch per rail, and
the two bump rows staggered, so that each rail has a bump at the east end.
That is the last row of the table. M8 and M9 carry no signals, and M7
used 6.2% of its tracks at global route on the earlier grid, so the denser
M7 costs little. The floorplan's feed points were written again
(``make power-sources``): 69 on VDD and 66 on VSS, against 36 each.

Hold, slew and setup before routing (run ``grt-96d``)
-----------------------------------------------------

In ``signoff-96c`` hold missed by 9.6 ps at FF on 11 REQ in flit inputs and
by 9.2 ps at SS on ``scan_in[3]``, and 45 pins were over the 0.32 ns slew
limit at SS. Timing had been repaired after the tree with a 10 ps hold
margin and then only on the routed database, whose ECO stage could swap Vt
and nothing else. Global routing had overflow then, so the flow's repair
after global route was off, and no design repair ran after scan stitching.
The flow now:

- repairs slew and capacitance after scan stitching, again after the tree
  and again on global-route parasitics, with 15% slew and 10% capacitance
  margin;
- repairs setup and hold after the tree and again after global route, with
  10 ps setup and 15 ps hold margin (a 20 ps hold margin at the tree asked
  for 4,967 hold buffers on the earlier placement);
- stops at global route on overflow (``-allow_congestion`` is gone, with
  up to 30 congestion iterations) and routes the repaired nets
  incrementally, which the earlier overflow had made too slow.

The margins stand in one section of ``flow/config.mk`` that the placement
stage hashes, so every stage that uses them runs again when they change.
Figures of the global-route database on the intermediate grid with 4.2 um
M9 straps and M7 at 5.4 um (``make grt`` at commit 4fbb78e, four threads):

.. list-table::
   :header-rows: 1

   * - step
     - tool lines
   * - after scan stitching
     - ``RSZ-0038 Inserted 25 buffers in 9 nets``
   * - after the tree
     - ``RSZ-0046 Found 1445 endpoints with hold violations``,
       ``RSZ-0032 Inserted 869 hold buffers``; setup +13.99 ps, hold
       +15.00 ps
   * - global route
     - 0 overflow, 31.20% of the tracks, 605,375 um
   * - after global route
     - ``RSZ-0038 Inserted 8 buffers in 5 nets``, 38 setup endpoints
       (24 buffers, 6 resized), ``RSZ-0032 Inserted 346 hold buffers``;
       setup +10.19 ps, no slew violation; 50,129 cells

The M7 straps at 5.4 um took M7's routing resource down by 13.04% at global
route, against 12.03% with the first grid; M5 lost 25.56% in both.

The record of ``signoff-96c`` gave the tap capture registers' late leaf as
the cause of the REQ in hold misses. ``flow/scripts/port_clock.tcl`` moves
each capture register that is clocked more than 5 ps after the mean to a
nearby ungated leaf clocked up to 15 ps before it. On this placement it
found only five such moves within 20 um, and the capture registers stayed
at -8.6 to +24.3 ps from the mean at SS (tree estimate), so the fix of
these misses rests on the hold margins above, not on the tree.

Macro clocks
------------

The macro clock buffers were chosen by an estimate of their latency, which
left the macros 26 to 84 ps ahead of the registers in ``signoff-96c``
(aim 50 ps). Each buffer is now stepped in size toward the aim while that
helps, and a macro still early by more than 12 ps gets up to two BUFx4f in
series. The clock check on the tree database of ``grt-96d`` (estimated
parasitics) still gives a lead of 21.7 to 91.2 ps at SS. The chain of each
macro shows why: four macros hang on the root buffer of the register tree
by wires of up to 76 um, which take 69 ps, and those wires load the root
buffer and so delay the whole register tree. A trial
that allowed only sources within 35 um left the macros -51 to +51 ps from
the aim, worse, and was not kept. The spread stays open; the macro input
paths are repaired for hold and setup at every stage as they are.

Closing run (run ``signoff-96e``)
---------------------------------

``signoff-96e`` started from a fresh clone of the repository with an empty
``build/`` at commit f4337bf, with ``make route`` (four threads, fourteen
for detailed routing), and went on with ``make finish`` and
``make signoff SIGNOFF_FLAGS=--record`` after the ECO stage and the finish
stage had been mended (commits below); every stage up to routing kept its
stamp, since none of its inputs changed. Synthesis gave the same netlist as
the working build apart from source paths, and the placed database had the
same hash as a placement of the same commit in the working build before
the grid changed (``3_5_place_dp``, 2b0e419 on both), so a stage repeats at
fixed thread counts.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 17 min
     - the netlist and placement described above
   * - clock tree
     - 14 min
     - 2,217 hold buffers; setup +13.0 ps, hold +15.0 ps (estimate);
       insertion 267.1 ps, skew 61.0 ps, macro lead 10.5 to 69.1 ps at SS
       (``make check-clock`` on the tree database, estimated)
   * - global route
     - 12 min
     - 0 overflow at 31.82% of the tracks, 602,018 um; after its repair
       (8 slew buffers, 6 setup buffers, 10 cells resized, 275 hold
       buffers) setup +11.9 ps and no slew violation; 49,866 cells, design
       area 10,109 um2 with the macros
   * - detailed route
     - 91 min, 27.0 GB
     - 0 violations after nine iterations
       (29,181, 8,864, 7,878, 533, 63, 30, 28, 28, 0); 510,418 um, 691,051
       vias
   * - ECO stage
     - 56 min, 26.4 GB
     - on extracted parasitics the routed database missed setup by 31.5 ps
       (TNS -165 ps, snoop-target write masks and copy 2's read address)
       and had 11 pins over the slew limit at FF; hold +10.6 ps (flow's
       timing). 21 Vt swaps, one slew buffer; the router stopped once on
       ``DRT-1231`` (an untouched scan-enable pin beside the new buffer),
       ripped up that net too and ended with no violation after seven
       iterations (175, 90, 87, 8, 7, 7, 0). Extracted after it: setup
       +2.5 ps, hold +10.6 ps, no slew violation
   * - finish and sign-off
     - 7 min, 22 min
     - one net renamed apart from the delay-stage cell of the same name;
       SIGNOFF PASS

The first attempt of the ECO stage in this run stopped on ``DRT-1231``,
which ``signoff help closing`` describes for this kit. The stage now reads
the unreachable pins from its log, strips their nets' wires as well, and
runs the router again (commit 97f26ca). Sign-off on the routed database
before the ECO stage also stopped in Yosys on ``macro_clock_delay_12``,
which named both a cell and a net; the finish stage renames such nets
(commit 4b38369).

The verdict of ``make signoff SIGNOFF_FLAGS=--record``::

    SIGNOFF PASS gaillac_txc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-96c``
     - ``signoff-96e``
   * - setup, func, SS
     - +0.7 ps
     - +2.5 ps
   * - hold, func, SS / TT / FF
     - -9.2 / -4.1 / -9.6 ps
     - +14.0 / +9.2 / +1.5 ps
   * - hold, shift, SS / TT / FF
     - -9.2 / -4.1 / -1.9 ps
     - +27.7 / +19.5 / +10.6 ps
   * - IR drop VDD / VSS
     - 8.70% / 3.28%
     - 1.95% / 2.24%
   * - pins over the slew limit
     - 45 at SS
     - 0 (worst 0.297 ns at SS)
   * - placed cells
     - 48,654
     - 49,867
   * - utilization
     - 52.01%
     - 52.51%
   * - wire length
     - 500,972 um
     - 510,436 um
   * - SLVT share
     - 13.1%
     - 12.8%
   * - ``hn_clk`` insertion / skew at SS
     - 257.4 / 60.9 ps
     - 275.8 / 71.1 ps
   * - macro lead at SS
     - 26 to 84 ps
     - 22.8 to 74.9 ps

Our own checks on the final database (the ``checks`` and ``xprop`` steps
of ``make signoff``)::

    CHECK PASS scan: 8 chains, 5352 of 5352 scan flops, lengths 66 to 756, 8 of 8 reset synchronizer flops off chain, 512 bits per chain returned after exactly the traced length
    CHECK PASS clock: hn_clk ps, limits 350/80 at slow; slow insertion 275.8 skew 71.1 macro lead 22.8 to 74.9; fast insertion 184.9 skew 66.1 macro lead 15.4 to 41.6; typical insertion 216.0 skew 66.1 macro lead 17.6 to 53.0; parasitics SPEF
    CHECK PASS vt: SLVT 6361 of 49867 logic cells, 12.8% (limit 35%)
    CHECK PASS utilization: start 48.20% (target 48 +/- 1, synthesized netlist), final 52.51% of 6_final.odb
    XPROP PASS

``make check-faults`` on the same database first stopped in its own fault
maker, which looked for ``irq$_SDFF_PN0_`` without the escape that the
netlist writer gives it; with both spellings tried
(``tests/cases/checks/scan_faults.py``) it reads
``CHECK PASS faults: 15 of 15 bad inputs fail their check``. The lock check
was not applicable in the clone, which has no lock folder beside it; CI
runs it. Register skew rose from 60.9 to 71.1 ps at SS, within the 80 ps
limit, and the macro leads still spread as the section on macro clocks
says.
