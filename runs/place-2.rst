=================================================
Placement after the synthesis naming fix
=================================================

``make place`` from a clean build folder, after synthesis began to map register arrays to flops before the generic passes and stopped recoding state machines (run equiv-1). Everything else is as in run place-1, at 4 threads. Timing is at SS with ideal clocks, scan flops, clock gates, the 5% derates (10% on the macros) and 30 ps of setup uncertainty.

.. code-block:: text

   cells 8070.0 um2, macros 14952.4 um2, core 251.748 x 170.640 um, aspect 1.48
   [INFO RSZ-0038] Inserted 936 buffers in 337 nets.
   [INFO GPL-1002] Placed Cell Area            11020.1255
   worst setup slack clk: 67.2 ps
   worst setup slack aclk: 222.0 ps
   floorplan: pass, aspect 1.46, utilization 54.0% (placed 54.7%), 9 macros, pins on their sides, 8 scan chains over 7228 flops
   loop_slack: pass, worst running-sum loop slack 465.4 ps at SS
   vt_share: pass, SLVT 0.0% of 61629 cells (limit 28%)

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - synthesized cells
     - 64,655
     - 64,324
   * - flops
     - 7,235
     - 7,228
   * - core
     - 253.26 x 170.64 um
     - 251.748 x 170.64 um
   * - worst setup slack, ``clk``
     - +53.6 ps
     - +67.2 ps
   * - worst setup slack, ``aclk``
     - +238.7 ps
     - +222.0 ps
   * - running-sum loop slack
     - +442.5 ps
     - +465.4 ps
   * - utilization, floorplan and placed
     - 54.0%, 54.8%
     - 54.0%, 54.7%
   * - placed cells without taps
     - 62,254
     - 61,629
   * - SLVT share
     - 0%
     - 0%

The sign-off command's function and logic checks that need no routing then ran on this placement (``--only gatesim,size,structure,crossings,equiv,rtl`` with ``files.odb`` at ``6_place.odb``). All six passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 26 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  rtl          7 of 7 items passed, 336 s
           note: not a full proof: 448 of 22938 compare points rest on 20000 random cycles

Seven flops fewer come from equal registers that the generic passes still merge. The aspect ratio of the floorplan check (1.46) is that of the die, with its 2.16 um margins. The clock tree and routing runs of cts-1, groute-1 and route-1 started from place-1 and were not repeated on this placement.
