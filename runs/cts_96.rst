Clock tree at 96 entries
========================

Run ``cts-96`` takes the placed database of run ``place-96`` through scan
stitching, the clock tree, the macro clock hook-up and timing repair at both
corners (flow at commit 4b2bebc, six threads). Figures use placement
parasitics.

Scan chains
-----------

The stitching script put 5,286 ``hn_clk`` flops on chains 0 to 6 (755 each,
756 on chain 6) and 66 ``cfg_clk`` flops on chain 7. The eight reset
synchronizer flops stay off the chains.

Macro clock pins
----------------

The tree builder reports the phase table's clock gates as the "macro" sinks
of ``hn_clk`` once the register files are taken off, and builds the
registers' tree as an H-tree of four levels plus leaf buffers::

    [INFO CTS-0011]  Clock net "hn_clk" for macros has 12 sinks.
    [INFO CTS-0011]  Clock net "hn_clk_regs" for registers has 3946 sinks.
    [INFO CTS-0036]  inserted 3 delay buffers

In the first attempt each macro's clock pins were joined straight to the
level-4 tree net nearest the aim. The wire of up to 90 um to the macro's
clock pins took 281.6 ps, so snoop copy 1 was clocked late rather than early
and its inputs missed hold by 194.7 ps at the fast corner (1,730 hold
endpoints before repair). The run was stopped in hold repair.

The fix gives each macro a ``BUFx12f`` of its own beside its clock pins, fed
from the register tree at the buffer that brings the pins nearest 50 ps
ahead of the registers' mean, with up to three corrections from the
measured latency. The registers' mean at the slow corner is 242.9 ps.

.. list-table::
   :header-rows: 1

   * - macro
     - latency at SS (ps)
     - ahead of the registers' mean (ps)
   * - request table copy 0, address and attribute
     - 178.7, 179.3
     - 64.2, 63.6
   * - copy 1
     - 179.5, 231.6
     - 63.4, 11.3
   * - copy 2
     - 164.2, 192.3
     - 78.7, 50.7
   * - copy 3
     - 160.3, 161.9
     - 82.7, 81.1
   * - snoop copies 0 and 1
     - 223.8, 191.3
     - 19.2, 51.7
   * - log high and low
     - 195.6, 244.9
     - 47.4, -2.0

The tree's coarse steps (about 25 ps a level) and the corrections, which
did not converge for every macro, leave a spread of -2 to 83 ps around the
50 ps aim. Macros clocked too early lose setup on their inputs: the worst
setup path before repair ended at snoop copy 1's write mask (-88.2 ps).

Repair
------

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS (ps)
     - -88.2 (42 endpoints)
     - +0.2
   * - hold WNS (ps, 10 ps margin)
     - -55.4 (728 endpoints)
     - +10.0
   * - buffers
     -
     - 54 inserted, 17 removed for setup; 1,769 for hold
   * - design area
     - 10,120 um2 with macros, 53%
     -

The worst hold endpoints before repair were tap flit registers, whose input
budget counts from the registers' mean arrival while their own leaf comes
later. Not measured in this run: register skew and insertion per corner
(the project's clock check runs on the routed database).
