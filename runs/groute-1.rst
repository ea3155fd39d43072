====================
First global routes
====================

Global routing ran on builds 2, 3 and 4 of the clock tree (``runs/cts-1.rst``) with ``flow/global_route.tcl``. Signals use M2 to M7 and clock nets M5 to M7 under their double-width, double-spacing rule. The layer adjustments are 0.50 on M2, which carries the rails and most pin access, 0.30 on M3 and 0.20 above.

Congestion
==========

The design is far from full. The final usage was a third of M2 and under a fifth of every other layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              527608        172988           32.79%             0 /  0 /  0
   M3              954597        171729           17.99%             0 /  0 /  0
   M4              804244         64940            8.07%             0 /  0 /  0
   M5              920637         28769            3.12%             0 /  0 /  0
   M6              831822         36417            4.38%             0 /  0 /  0
   M7              844505          1840            0.22%             0 /  0 /  0

Every run needed ten of the router's extra iterations to reach that. To see why, the global route of build 3 ran once more without extra iterations and kept its congestion report. It held 723 congested tiles with 903 of overflow, 811 of it on M6. The worst tiles were single clock leaf nets under the non-default rule, each counted far over the tile's capacity:

.. code-block:: text

   srcs: net:clknet_4_10__leaf_g_hypothesis\[0\].u_moving_sum\/gclk net:net3899
   comment: capacity:15 usage:201 overflow:186
   srcs: net:clknet_4_6__leaf_u_lag_accum\/g_extended.u_extended_even.clk
   comment: capacity:1 usage:200 overflow:199

So the overflow is the router's cost for the wide clock wires where leaf nets climb to M5 among dense flops, and not a shortage of tracks. No placement density or blockage change follows from it. A few signal tiles over the bin-sum banks had a capacity of 1 on M4 (``u_lag_accum`` write bins at x = 151 to 163 um), where the macros' obstruction leaves almost no M4.

Timing
======

The incremental repair after global routing sees routed lengths for the first time.

.. list-table::
   :header-rows: 1

   * - clock tree
     - setup at SS before / after repair
     - hold at FF before / after repair
     - hold buffers added
   * - build 2
     - -11.0 / +6.8 ps
     - -1.5 / +12.0 ps
     -
   * - build 3
     - -6.0 / +2.0 ps
     - -3.8 / +12.0 ps
     - 137
   * - build 4
     - -16.2 / +2.1 ps
     - -3.8 / +12.0 ps
     - 129

Every run ends with no overflow, SLVT at 0% and the setup margin at SS between 2 and 7 ps.

Not checked
===========

- No congestion map was drawn. OpenROAD's heat maps stay empty in a session without the GUI (``GUI-0072``), and the report above lists only the tiles that overflow.
- The extra iterations take most of the ten to twelve minutes of each run, together with pin access.
- The delay-line macros' read data bits 63 to 48 drive nothing (``RSZ-0104``, 64 nets). That is expected, since those bits are written as zero.
