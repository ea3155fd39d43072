=====================================================
Full make signoff from a clean checkout (clean-1)
=====================================================

A fresh clone of commit ``5cbd65d``, with an empty build folder and an empty HOME, ran ``make signoff``: synthesis to GDS with the committed flow, then ``signoff run signoff/hampi_cpd.toml``, ``make own-checks`` and ``make own-faults``. The clone stood outside the project folder, so the sign-off command found no locked limits beside it to compare (``lock`` N/A); the same configuration's ``lock`` check passed in run signoff-route-3.

.. code-block:: text

   SIGNOFF PASS hampi_cpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_search_cycles=32054 synth_cells=64315 die_area_um2=44802 core_area_um2=42958
     cell_area_um2=8743 wire_length_um=2.7391e+05 power_mw=87.261 period_ns=1.0172
     setup_slack_ns=0.052644 hold_slack_ns=0.002873 timed_endpoints=29984 exceptions=2
     excepted_endpoints=0
   clock_tree: pass at SS, insertion up to 298.4 ps, skew clk 58.0 ps and aclk 8.7 ps, means -10.9 ps apart
   clock_tree: pass at FF, insertion up to 195.2 ps, skew clk 49.8 ps and aclk 8.1 ps, means -15.9 ps apart
   vt_share: pass, SLVT 0.0% of 64533 cells (limit 28%)
   loop_slack: pass, worst running-sum loop slack 459.5 ps at SS
   floorplan: pass, aspect 1.46, utilization 54.0% (placed 55.5%), 9 macros, pins on their sides,
     8 scan chains over 7228 flops
   scan_flush: pass, every chain of final.v passes its pattern in exactly its length (7228 flops)
   reset_x: pass, in 3 scenarios ... known at the end of each reset and 300 cycles later,
     and all 19 clock gates passed a clean edge in reset
   own_faults: pass, vt_share, clock_tree, loop_slack and scan_flush each fail on their damaged input
   make signoff: exit status 0

The record check compared the run's figures with ``runs/signoff.csv`` (from run signoff-route-3) and passed. The final database and netlist are byte for byte those of run route-3; the GDS differs only in its time stamp. Every stage up to the clock tree, and the global and detailed routes, came out identical, since detailed routing is pinned at four threads and the other stages at four.

Times on 15 cores, with another build's detailed route and a CI run beside it for the first half hour: synthesis 3.5 minutes, floorplan to placement 6, clock tree 4.5, global route 8, detailed route 49, finish and GDS 1.5, sign-off command 14, own scripts 4.5, fault runs 3.5; 95 minutes in all.
