==============================
First clean route, and an ECO
==============================

With the clock rule at double spacing only (``runs/route-1.rst``), ``make route`` ran from the first placement (clock tree build 4 of ``runs/cts-1.rst``) through the GDS, at 4 threads. Detailed routing converged in seven iterations and left no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16163.
   [INFO DRT-0199]   Number of violations = 1846.
   [INFO DRT-0199]   Number of violations = 1023.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 270691 um.
   Total number of vias = 624417.

M2 and M3 carry 72% of the wire. Clock nets run on M5 and M6, and M7 holds 925 um.

Timing with extracted parasitics
================================

Setup at SS improved by 35 ps from global route, as the extracted wires are lighter than the estimate. One hold path missed at both corners: ``rst_n`` into ``u_regs/core_reset_copy``, an ``aclk`` flop that takes the port on ``clk``, by 3.6 ps at FF. The clock tree passed the clock tree script at both corners with the SPEF of each.

``make eco`` then ran on that database. Repair with the extracted parasitics and the 12 ps hold margin found 184 endpoints under the margin and added 53 hold buffers. 343 nets lost their wires and were routed again, clean after three iterations (167, 22, 18, 0 violations).

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed, extracted
     - after the ECO
   * - worst setup at SS
     - +0.5 ps
     - +36.0 ps
     - +36.0 ps
   * - worst hold at FF
     - +7.0 ps
     - -3.6 ps
     - +6.7 ps
   * - worst hold at SS
     - +29.7 ps
     - -2.3 ps
     - +20.7 ps
   * - router violations
     -
     - 0
     - 0
   * - cells (no fill, decap or taps)
     - 65,303
     - 65,303
     - 65,475
   * - SLVT share
     - 0.0%
     - 0.0% (6 cells)
     - 0.0%
   * - ``clk`` insertion at SS, min / mean / max
     -
     - 240 / 281 / 308 ps
     - 240 / 281 / 308 ps
   * - ``clk`` skew at SS / FF
     -
     - 67.9 / 46.8 ps
     - 68.1 / 46.8 ps
   * - ``aclk`` insertion at SS, min / mean / max
     -
     - 290 / 304 / 324 ps
     - 290 / 304 / 324 ps
   * - ``aclk`` minus ``clk`` at SS / FF
     -
     - +22.4 / +3.2 ps
     - +22.4 / +3.2 ps

Runtimes on 4 threads: clock tree 4 minutes, global route 6, detailed route 46, extraction and reports 1, GDS 1. The ECO took 30 minutes, 20 of them in detailed routing. The utilization is 56%.

Cause and fix
=============

The extracted clock tree was 44 ps faster than its estimate at SS, and its skew grew from 47 to 68 ps. The tree had been balanced with M5's capacitance of 0.172 fF/um. On the routed layout the clock wires came to 17 to 19 ohm/um and 0.10 to 0.11 fF/um (``clk_root``: 258 um of M5 and M6, 25 fF and 4,476 ohm in the SPEF), since they keep twice the spacing. The long trunk wires to the south-west branches therefore got faster than the short padded ones. The flow now estimates clock wires at 18.5 ohm/um and 0.105 fF/um (``runs/cts-2.rst``).

Reading the SPEF back also warned on 1,000 pins and 14 nets (``STA-1652``, ``STA-1650``). The padding buffers and their nets had the same names (``clock_padding4471``), so a node of the net read as a pin of the buffer. The tree builder's clone of the ``u_ingress`` clock gate is named with a bare slash (``clone_1_u_ingress/u_clock_gate.u_icg``), which reads as a level of hierarchy. Both are renamed in ``flow/cts.tcl`` now. Those nets had no parasitics in the figures above.

Not checked
===========

- The GDS streamed with the two macros as black boxes (``fake.*``). Neither DRC nor LVS was run on it.
- ``check_antennas`` was not run. ASAP7 has no antenna rules.
- The sign-off command was not run on this database, which was built on a copy of the first placement.
