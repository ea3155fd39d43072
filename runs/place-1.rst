===============
First placement
===============

The first run of the flow to detailed placement, at ``N_HYP`` = 3 on the RTL as first committed. ``make place`` ran synthesis, the floorplan, the power grid, the scan flop swap, timing-driven global placement, scan stitching and detailed placement, at 4 threads. All timing below is at SS with ideal clocks, scan flops, clock gates, the 5% derates (10% on the macros) and 30 ps of setup uncertainty.

The goal for placed timing was a worst setup slack of -51 ps or better on ``clk`` (5% of the period). The run met it with a worst slack of +53.6 ps, and no path needs an RTL change yet.

Tool lines
==========

Global placement (``5_gplace.log``):

.. code-block:: text

   [INFO RSZ-0026] Removed 4544 buffers.
   [INFO RSZ-0027] Inserted 89 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 42 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 946 buffers in 346 nets.
   [INFO GPL-1002] Placed Cell Area            11187.4692
   [INFO GPL-1003] Available Free Area         25671.6184
   [INFO GPL-1004] Minimum Feasible Density        0.4400 (cell_area / free_area)
   [INFO RSZ-0042] Inserted 320 tie TIEHIx1_ASAP7_75t_L instances.

Stitching and detailed placement (``6_place.log``, ``scan_chains.txt``):

.. code-block:: text

   total displacement      12633.6 u
   max displacement            9.3 u
   [INFO DPL-0022] HPWL after           212620.8 u
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   0 clk 1001 1001 scan_in[0] scan_out[0]
   7 aclk 224 224 scan_in[7] scan_out[7]

The placed cell area in GPL-1002 counts one site of padding on each side of every cell. The 320 tie cells hold the write masks of the five 128x64 macros high, one for each pin.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - worst setup slack, ``clk``
     - 59.8 ps
     - 53.6 ps
   * - worst setup slack, ``aclk``
     - 236.6 ps
     - 238.7 ps
   * - total negative slack
     - 0
     - 0
   * - worst running-sum loop slack
     -
     - 442.5 ps
   * - utilization (cells, taps and macros over the core)
     - 54.8%
     - 54.8%
   * - cells without taps
     - 62,254
     - 62,254
   * - LVT, RVT, SLVT share
     -
     - 99.7%, 0.3%, 0%
   * - scan chains
     -
     - 7 x 1,001 or 1,002 on ``clk``, 224 on ``aclk``

The utilization was 54.0% at the floorplan with the synthesized cells and taps. The scan flops, port buffers, repair buffers and tie cells add 0.8 points.

The ten worst paths of ``clk`` after detailed placement:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - unit
     - cells
     - slack
   * - ``y[5][40]``
     - ``x[1][139]``
     - ``g_hypothesis[2].u_cordic``
     - 18
     - 53.6 ps
   * - ``y[4][27]``
     - ``x[1][52]``
     - ``g_hypothesis[2].u_cordic``
     - 20
     - 54.5 ps
   * - ``y[4][27]``
     - ``x[1][55]``
     - ``g_hypothesis[2].u_cordic``
     - 19
     - 54.8 ps
   * - ``y[5][11]``
     - ``x[1][108]``
     - ``g_hypothesis[2].u_cordic``
     - 19
     - 60.1 ps
   * - ``y[5][40]``
     - ``x[1][138]``
     - ``g_hypothesis[2].u_cordic``
     - 18
     - 64.0 ps
   * - ``y[4][27]``
     - ``x[1][51]``
     - ``g_hypothesis[2].u_cordic``
     - 20
     - 66.3 ps
   * - ``u_delay_line/lag_512[46]``
     - ``high_product[1][33]``
     - ``u_correlator_512``
     - 18
     - 67.9 ps
   * - ``y[5][40]``
     - ``x[1][137]``
     - ``g_hypothesis[2].u_cordic``
     - 18
     - 69.2 ps
   * - ``y[4][27]``
     - ``x[1][54]``
     - ``g_hypothesis[2].u_cordic``
     - 20
     - 73.2 ps
   * - ``u_delay_line/lag_512[46]``
     - ``high_product[1][70]``
     - ``u_correlator_512``
     - 17
     - 74.8 ps

The CORDIC of hypothesis 2 holds eight of the ten. The worst is an add of one iteration, with a carry chain of nine MAJx2 cells. The correlator's first multiplier stage follows.

Runtimes from a clean build, one stage at a time:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 241 s
   * - floorplan
     - 14 s
   * - power grid
     - 72 s
   * - scan swap
     - 14 s
   * - global placement
     - 134 s
   * - stitching and detailed placement
     - 136 s
   * - ``ci-place`` checks
     - 14 s

Bring-up
========

The first runs failed or left gaps in four places, each fixed before this run.

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
     - after
   * - ``check_setup`` listed every SI pin as an unconstrained endpoint at global placement
     - SI pins float until the chains are stitched
     - SI takes its own flop's QN until stitching
     - no unconstrained endpoint
   * - ``scan_en`` drove 6,993 SE pins straight from its port
     - case analysis holds ``scan_en`` at 0, so repair leaves its net alone
     - the flow unsets that case analysis before repair
     - one input buffer on the port, worst SE slew 189 ps (limit 320 ps)
   * - ``[ERROR PSM-0069] Check connectivity failed on VDD`` at global placement
     - globally placed cells are not on rows yet
     - ``check_power_grid -floorplanning`` at global placement, which still judges the fixed macros and taps, and the full check after detailed placement
     - both pass, and a macro moved off its straps fails the check
   * - ``clk`` and ``aclk`` on the south edge
     - ``place_pin -placed_status`` leaves a pin movable, and ``place_pins`` moved both clocks and all scan pins
     - ``place_pin`` without that option, which fixes the pin
     - ``clk`` at 127.8 um and ``aclk`` at 129.8 um on the north edge, scan pins in chain order on the south edge

Yosys also stopped in ABC (``ABC failed with status B``). The library that Yosys merges for ABC from several Liberty files kept the cells of one file only, with no inverter, and ABC's ``&nf`` crashed on it. The synthesis script now gives ABC one merged run-time copy of the combinational LVT views.

Not checked
===========

- Hold, clock tree and routing come later. No global route was run, so congestion is not known.
- The global placer's timing-driven passes print a worst slack of -1.1 ns (GPL-0106), which no timing report of the placed design shows. Its cause was not traced.
- ``signoff run --early`` on this database passed placement, constrained and exceptions. Its sdc check fails, since the sign-off configuration names no port entry for the resets, the scan ports, the drivers and the loads.
- The SDC's 4 fF load and ``BUFx2`` drivers are assumptions until the top is built.
- The layout picture is written to ``build/hampi_cpd/reports/place.png``.
