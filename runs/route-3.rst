=====================================
Routed block on the second placement
=====================================

``make route`` ran from the database of the second placement (``runs/place-2.rst``) through the GDS, at 4 threads, with the clock wires estimated as routed (``runs/cts-2.rst``) and the padding nets and the clock gate clone renamed. It is the first run with all those fixes, and it needed no ECO.

.. code-block:: text

   7_cts: setup SS wns 10.4 tns 0.0, hold FF wns 6.3 tns 0.0, hold SS wns 25.6, cells 64149, SLVT 0.0%
   8_groute: setup SS wns -7.7 tns -7.7, hold FF wns -8.2 tns -23.8, hold SS wns 13.5, cells 64149, SLVT 0.0% (before repair)
   8_groute: setup SS wns 5.8 tns 0.0, hold FF wns 8.8 tns 0.0, hold SS wns 25.2, cells 64533, SLVT 0.0%
   [INFO DRT-0199]   Number of violations = 15791.
   [INFO DRT-0199]   Number of violations = 1939.
   [INFO DRT-0199]   Number of violations = 0.
   final: setup SS wns 52.6 tns 0.0, hold FF wns 3.5 tns 0.0, hold SS wns 13.8, cells 64533, SLVT 0.0%

The SPEF of each corner read back with no warning, where the first clean route had over a thousand.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed, extracted
   * - worst setup at SS
     - +10.4 ps
     - +5.8 ps
     - +52.6 ps
   * - worst hold at FF
     - +6.3 ps
     - +8.8 ps
     - +3.5 ps
   * - worst hold at SS
     - +25.6 ps
     - +25.2 ps
     - +13.8 ps
   * - hold buffers added
     - 1,512
     - 384
     -
   * - global route overflow
     -
     - 0
     -
   * - router violations
     -
     -
     - 0
   * - cells (no fill, decap or taps)
     - 64,149
     - 64,533
     - 64,533
   * - LVT / RVT / SLVT
     -
     -
     - 96.7% / 3.3% / 2 cells
   * - utilization (cells, taps and macros over the core)
     - 55%
     - 56%
     - 56%

Clock trees on the extracted layout, from the clock tree script with each corner's SPEF:

.. list-table::
   :header-rows: 1

   * - clock
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
   * - ``clk``
     - 240.5 / 278.8 / 298.4 ps
     - 58.0 ps
     - 145.4 / 175.9 / 195.2 ps
     - 49.8 ps
   * - ``aclk``
     - 263.8 / 267.9 / 272.4 ps
     - 8.7 ps
     - 156.2 / 159.9 / 164.3 ps
     - 8.1 ps
   * - ``aclk`` minus ``clk``
     - -10.9 ps
     -
     - -15.9 ps
     -

The worst running-sum loop slack is 459.5 ps at SS. The worst setup path runs from the delay line (``lag_256[13]``) into the first multiplier stage of ``u_correlator_256``, where the CORDIC of hypothesis 2 led at placement. The worst hold path at FF runs from the port ``axi_wdata[2]`` into ``u_regs/write_data[2]``.

Runtimes: clock tree 4.5 minutes, global route 6.5, detailed route 47, extraction and reports 0.5, GDS 1. The GDS holds 2.96 million V1 shapes, so the vias came through the run-time copy of the technology file.

Not checked
===========

- The sign-off command was not run on this database in this run. It was run later, on a copy in the integrated build folder, and passed (run signoff-route-3); a clean rebuild gave the same routed database byte for byte.
- The hold margin left at FF is 3.5 ps, below the 12 ps asked of repair. Extraction took 5 ps from the global route's figure.
- The macros are black boxes in the GDS, and their timing is from typical views only, so every path through them is an estimate.
