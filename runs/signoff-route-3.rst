==============================================
Full sign-off of the routed design (route-3)
==============================================

The routed database of run route-3 (placement of run place-2, the committed flow, no ECO) was copied into the build folder, and ``signoff run signoff/hampi_cpd.toml -j 6`` ran on it, every check. The project's own scripts ran with ``make own-checks`` and their fault runs with ``make own-faults``.

First run
=========

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv, crossings, lvs, electrical, corners,
         coverage, exceptions, constrained, clocks, sdc, macros, bench, routing, gatesim, drc,
         mutants, rtl, goals
   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row hampi_cpd:parasitics: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row hampi_cpd:slack: remove the row
   FAIL  power        4 of 5 items passed
           fail pending/*: nothing fails under the pending row hampi_cpd:power: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row hampi_cpd:ir: remove the row
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hampi_cpd: run once with --record, and commit it
   SIGNOFF FAIL hampi_cpd (not signed off): 24 passed; failed: power, ir, parasitics, slack, record

Every measured item passed. The four failures are pending rows left from the first routed database (run signoff-route-1), whose misses the padding-name fix and the clean route have since removed. The rows were deleted.

Second run, with ``--record``
=============================

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_search_cycles=32054 synth_cells=64315 die_area_um2=44802 core_area_um2=42958
     cell_area_um2=8743 wire_length_um=2.7391e+05 power_mw=87.261 period_ns=1.0172
     setup_slack_ns=0.052644 hold_slack_ns=0.002873 timed_endpoints=29984 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS hampi_cpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - worst setup, func, SS
     - +52.6 ps, ``u_delay_line/lag_256[13]`` to ``u_correlator_256/low_product[3][17]``
   * - worst hold, FF (both modes)
     - +2.9 ps, ``scan_in[5]`` to a CORDIC flop's scan input
   * - worst hold, SS
     - +15.6 ps, ``smp_valid`` to ``u_ingress/valid_q``
   * - worst output setup, SS
     - +322.6 ps, ``st_busy``
   * - scan shift at 100 MHz, setup at SS
     - +7,264.8 ps
   * - slew and capacitance, every corner and mode
     - 0 pins over; worst slew 292.7 ps against 320 ps
   * - power, workload, TT
     - 87.26 mW: macros 56.53, internal 50.82, switching 11.71, leakage 1.23, clock 5.81 mW
   * - static drop at the 192 feed points of each rail
     - VDD 1.64% (11.5 mV), VSS 1.60% (11.2 mV), limit 3%
   * - parasitics
     - 0 of 64,966 nets without parasitics at SS, TT and FF
   * - routing, DRC, LVS
     - 0 opens, shorts or rule violations; the deck found nothing judged on 94 of 468 windows; every pin traced
   * - gate-level simulation
     - synthesized and final netlists pass every bench run
   * - coverage
     - 99.5% of lines, 98.8% of branches
   * - mutants
     - 26 of 30 and 17 of 20 caught (survivors in the verification notes)

The project's scripts on the same database:

.. code-block:: text

   clock_tree: pass at SS, insertion up to 298.4 ps, skew clk 58.0 ps and aclk 8.7 ps, means -10.9 ps apart
   clock_tree: pass at FF, insertion up to 195.2 ps, skew clk 49.8 ps and aclk 8.1 ps, means -15.9 ps apart
   vt_share: pass, SLVT 0.0% of 64533 cells (limit 28%)
   loop_slack: pass, worst running-sum loop slack 459.5 ps at SS
   floorplan: pass, aspect 1.46, utilization 54.0% (placed 94.3%), 9 macros, pins on their sides,
     8 scan chains over 7228 flops
   scan_flush: pass, every chain of final.v passes its pattern in exactly its length (7228 flops)
   reset_x: pass, in 3 scenarios st_ready, st_pass, st_busy, axi_awready, axi_wready, axi_bvalid,
     axi_arready, axi_rvalid and irq are known at the end of each reset and 300 cycles later

The placed utilization of 94.3% counted filler and decap cells. The floorplan check now leaves them out and reads 55.5% on this database.

Fault runs (``make own-faults``), each on a damaged copy of the final database, netlist or SPEF:

.. code-block:: text

   own_faults: vt_share fails as it should: vt_share: FAIL: SLVT is 50.0% of 64533 cells, over the limit of 28%
   own_faults: clock_tree fails as it should: clock_tree: FAIL: SS: clk skew is 126.6 ps, over 80 ps
   own_faults: loop_slack fails as it should: loop_slack: FAIL: running-sum loop misses setup at SS by 926.9 ps
   own_faults: scan_flush fails as it should: scan_flush: FAIL: patterns were lost or delayed

Weaknesses
==========

- Hold at FF is met by 2.9 ps on a scan input path and stays thin elsewhere (the flow's own report gave +3.5 ps). Flat timing in a top is usually a few ps worse than the block alone, so the integration notes ask the top to keep its own hold margin on the scan and sample inputs.
- The macro timing views are typical only; paths that touch the SRAMs are estimates at SS and FF.
- The DRC deck ran on a sample of 94 windows; another seed draws others.
