Global route at 96 entries
==========================

Run ``route-96`` takes the clock-tree database of run ``cts-96`` through
global routing in the flow (global route stage at commit 7cb3307 and
after, six threads).

Layer reserve
-------------

Three trial global routes of the clock-tree database were started side by
side with other reserves, 30 extra iterations and four threads each. Each
extra iteration took longer than the one before (about 30 s at first, ten
minutes by the twelfth), and none had ended when they were stopped, after
30 to 60 minutes. The flow's stage then ran with the lowest of the three
settings and five extra iterations:

.. list-table::
   :header-rows: 1

   * - layer
     - platform
     - ``route-trial-96``
     - ``route-96``
   * - M2, M3, M5
     - 0.25
     - 0.25
     - 0.20
   * - M4
     - 0.25
     - 0.25
     - 0.10
   * - M6, M7
     - 0.25
     - 0.10
     - 0.05

The tool's report::

    M2              456486        257551           56.42%             2 /  0 / 23
    M4              501854        244602           48.74%             1 /  0 / 29
    M5              450041        197500           43.88%             0 /  1 /  2
    M6              422950        153140           36.21%             1 /  0 / 11
    Total          2848424       1280653           44.96%             4 /  1 / 65
    [INFO GRT-0018] Total wirelength: 865470 um

Failed attempts of the stage
----------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what the tool said
     - cause
     - fix
   * - 15 extra iterations
     - stopped in pin access to shorten the run
     - extra iterations grow to minutes each
     - five extra iterations, ``-allow_congestion``
   * - flow's repair at global route
     - ``global_route -end_incremental`` after ``repair_design`` still
       running after 35 minutes
     - the incremental route retries the whole overflow
     - ``SKIP_INCREMENTAL_REPAIR = 1``; timing is repaired after the tree
       and on the routed database
   * - incremental route around power recovery
     - ``[ERROR GRT-0116] Global routing finished with congestion``
     - the flow passes no ``-allow_congestion`` there
     - both incremental calls skipped (power recovery is off)
   * - antenna repair
     - ``[ERROR EST-0005] Run global_route before estimating parasitics``
     - the stage's antenna repair leaves no routes for the next estimate;
       ASAP7 has no antenna rules and no diode cell
     - ``SKIP_ANTENNA_REPAIR = 1``

Timing at global route
----------------------

With global-route parasitics and no repair in the stage, setup misses by
119.9 ps (TNS -1,384.8 ps) at the slow corner. The worst ``hn_clk`` path
starts at a phase-table flop whose clock arrives 317 ps after the edge at
the slow corner, behind two tree nets of about 100 um (30 ps and 27 ps of
wire). The clock tree is longer on routed wire than on the M5 estimate of
the tree stage.

Detailed routing
----------------

The route stage started from this database on ten threads. The router's
own counts, with its report after the third iteration::

    [INFO DRT-0199]   Number of violations = 36368.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1089      0   1042      0    131      0     78      0
    EOL                  0   1406      0   1104      0    982      0    287      0     99      0      8
    Metal Spacing      222    892      0   2500      0    928      0    277      0     96      0      8
    Short                0   3018    256   1967     53   2322     67    444     13    322      9     14
    eolKeepOut           0   5403      0   3609      0   5521      0   1488      0    456      0     24
    Total wire length = 752520 um.
    Total number of vias = 876134.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - minutes
   * - 0
     - 48,495
     - 23
   * - 1
     - 31,855
     - 36
   * - 2
     - 36,368
     - 31

The violations are spread over M2 to M5, with end-of-line keep-outs and
shorts leading, rather than gathered at the 65 global-route overflows. The
likely cause is the global route's low reserve on M2 to M5 (0.20 and 0.10
against the platform's 0.25), which promises tracks that the router cannot
use next to the cell pins, with M2 and M3 56% and 59% full. This has not
been tested yet. At about half an hour an iteration and with no fall in the
count, the run was stopped during its fourth iteration, so no routed
database, fill, GDS or sign-off run came out of this pass.
