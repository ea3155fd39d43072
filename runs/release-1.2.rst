=====================
Release 1.2 sign-off
=====================

Release 1.2 is the functional ECO of run eco-total-3 (TOTAL_h) on the database of release 1.1. ``make signoff`` ran once from a clean clone of the release commit ``d4c874e``, with the locked limits beside the clone, an empty home folder and an empty build folder, and ``signoff run signoff/hampi_cpd_total.toml --release`` ran on that build. Before it, ``make eco-total`` ran once into an empty folder of the working build, from the routed database of release 1.1 there.

The ECO from an empty folder
============================

``make TOTAL_BUILD=build/hampi_cpd_rep eco-total`` applied the patches to a new copy, resynthesized it and ran every ECO stage (cones, placement, route, extraction, fix and hold passes with their routes, finish, GDS) in 71 minutes at the pinned eight routing threads. Every database it wrote equals the one of run eco-total-3 byte for byte: ``eco_place.odb``, ``eco_route.odb``, ``eco_fix_place.odb``, ``eco_fix.odb``, ``eco_hold_place.odb``, ``eco_hold.odb`` and ``final.odb``, and so do ``final.def``, ``final.v`` and the resynthesized netlist. The generated patch script differs only in its first line, which names the folder that it was generated from. The stages of run eco-total-3 had run in another folder and been copied into ``build/hampi_cpd_total``; this run shows that the make targets build the same result in place.

Clean run (commit d4c874e)
==========================

``make signoff`` exited 0 after 195 minutes (22:11 to 01:27 on 15 cores):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - release 1.0.1, synthesis to GDS
     - 64
     - ``final.odb`` equals that of run route-4 byte for byte
   * - release 1.1, ``make vt-swap``
     - 5
     - ``final.odb`` and ``final.v`` equal those of run vt-swap-1 byte for byte
   * - release 1.2, ``make eco-total``
     - 69
     - ``final.odb``, ``final.def`` and ``final.v`` equal those of run eco-total-3 byte for byte
   * - ``make views``
     - 12
     - the nine committed views (LEF, four Liberty views, four constraint files) built byte for byte
   * - ``make views-check``
     - 5
     - read-back 36 of 36 items; each Liberty view within +0.5 / -10.0 ps of flat timing on every port, both modes, SS and FF; both fault runs fail their damaged views
   * - sign-off of release 1.0.1, beside the two steps above
     - 14
     - SIGNOFF PASS, 29 passed, every recorded figure of 1.0.1 repeated
   * - sign-off of release 1.2
     - 15
     - SIGNOFF PASS, 31 passed, ``rebuilt`` 9 of 9 and ``record`` 15 of 15
   * - ``make own-checks``, ``make own-faults``
     - 15
     - pass; each fault run fails its damaged input
   * - ``make eco-checks``, ``make eco-faults``
     - 11
     - pass; each fault run fails its damaged input, and the hold assertion stops the damaged bench

.. code-block:: text

   views read-back: 36 passed, 0 failed
   views_timing: PASS: func SS: every port within +0.5 / -10.0 ps of flat timing
   SIGNOFF PASS hampi_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hampi_cpd_total: 31 passed; not applicable: antenna, levels, faults
   clock_tree: pass at SS, insertion up to 301.4 ps, skew clk 60.2 ps and aclk 16.2 ps, means -7.8 ps apart
   clock_tree: pass at FF, insertion up to 197.0 ps, skew clk 51.1 ps and aclk 13.4 ps, means -14.0 ps apart
   vt_share: pass, SLVT 0.0% of 66888 cells (limit 28%)
   loop_slack: pass, worst running-sum loop slack 271.6 ps at SS
   floorplan: OPEN: outline_aspect, core aspect 1.475 (251.748 / 170.640 um) is outside 1.52 to 1.68 (1.6 +- 5%), listed in signoff/pending
   scan_flush: pass, every chain of final.v passes its pattern in exactly its length (7414 flops)
   leakage: logic cells at SS, start 651.8 uW, ECO 169.3 uW, ratio 0.260 (limit 0.50)
   eco_placement: pass, every new cell is placed and every new net is in the database
   eco_power: pass, the new cells draw 0.1385 mW, 0.2218% of the report's 62.48 mW
   hold_assertion_fault: pass, [16407000] %Error: hcpd_peak.sv:72: Assertion failed in hampi_cpd_tb.dut.g_hypothesis[0].u_peak
   sign-off summary: views 0, views-check 0, signoff-start 0, signoff 0, own-checks 0, own-faults 0, eco-checks 0, eco-faults 0
   sign-off summary: OPEN outline_aspect: core aspect 1.475 (251.748 / 170.640 um) is outside 1.52 to 1.68 (1.6 +- 5%)

The clock gates that gained registers, from ``checks/clock_tree.tcl`` in ``make eco-checks`` (release 1.1 before, 1.2 after):

.. code-block:: text

   SS   gate                                      clock  sinks      min     mean      max     skew   (ps)
   1.1  u_regs/u_results_gate.u_icg               aclk     132    263.8    268.5    272.7      9.0
   1.2  u_regs/u_results_gate.u_icg               aclk     225    265.3    274.7    281.5     16.2
   1.1  g_hypothesis[0].u_peak/u_clock_gate.u_icg clk       31    268.0    270.3    272.1      4.1
   1.2  g_hypothesis[0].u_peak/u_clock_gate.u_icg clk       62    273.0    277.1    279.2      6.2
   1.1  g_hypothesis[1].u_peak/u_clock_gate.u_icg clk       31    262.7    264.9    267.1      4.4
   1.2  g_hypothesis[1].u_peak/u_clock_gate.u_icg clk       62    267.1    272.6    277.0      9.9
   1.1  g_hypothesis[2].u_peak/u_clock_gate.u_icg clk       31    266.1    268.5    270.3      4.2
   1.2  g_hypothesis[2].u_peak/u_clock_gate.u_icg clk       62    271.4    276.8    284.1     12.8
   FF
   1.1  u_regs/u_results_gate.u_icg               aclk     132    155.8    160.2    164.3      8.5
   1.2  u_regs/u_results_gate.u_icg               aclk     225    156.7    164.4    170.0     13.4
   1.2  g_hypothesis[0].u_peak/u_clock_gate.u_icg clk       62    170.2    174.4    177.0      6.8
   1.2  g_hypothesis[1].u_peak/u_clock_gate.u_icg clk       62    166.1    171.4    176.4     10.3
   1.2  g_hypothesis[2].u_peak/u_clock_gate.u_icg clk       62    169.8    174.9    182.8     13.0

Release run
===========

``signoff run signoff/hampi_cpd_total.toml --release`` on the same build, after ``make signoff`` had ended (15 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 214 s
           note: placement: frozen.except allows 347 changes
           note: clock_tree: frozen.except allows 186 changes
   PASS  mutants      2 of 2 items passed, 618 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_search_cycles=32054 synth_cells=66457 die_area_um2=44802 core_area_um2=42958 cell_area_um2=9012.7
            wire_length_um=3.0856e+05 power_mw=85.975 period_ns=1.0172 setup_slack_ns=0.02523 hold_slack_ns=0.014087
            timed_endpoints=38162 exceptions=1 excepted_endpoints=0
   frozen:  cells_added 2358, cells_removed 347, cells_resized 145, cells_moved 0, nets_rerouted 5669
   SIGNOFF PASS hampi_cpd_total: 31 passed; not applicable: antenna, levels, faults

Every figure of run signoff-total-3 came out the same, which the ``record`` check confirms against ``runs/signoff.csv``. The mutant draw lists the same seven survivors (verification notes, Release 1.2).

Build products
==============

The database, DEF and netlist of release 1.2 repeat byte for byte. The GDS and SPEF carry the date on which they were written, so their checksums change from build to build; the SPEF of the clean run differs from that of run eco-total-3 only in its ``*DATE`` line. The checksums below are of the clean run's build.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - MD5
   * - ``final.odb``
     - 120,336,087
     - f4fe21afa07994069dac0261740eda1d
   * - ``final.def``
     - 87,826,592
     - e26f9eee829f880693edf998a75f1783
   * - ``final.v``
     - 15,761,572
     - af0bdf2367e3443a692260ef25d9b674
   * - ``final.gds``
     - 101,987,304
     - 93a83994a218da15bb1cdf3409cbbdc6
   * - ``final_SS.spef``
     - 96,925,811
     - 16764f4e489e297dfe16c1c5a4cd58f9
   * - ``final_FF.spef``
     - 96,925,811
     - bf0f788c603fd5d2156da551f2486307

Open
====

- ``outline_aspect`` stays open, as for releases 1.0 to 1.1, so release 1.2 is not fully signed off.
- The seven surviving mutants change no port value (verification notes, Mutants that survive and Release 1.2).
- Figures that rest on the SRAM macros use their typical views only; DRC ran on 94 of 468 windows; the leakage at SS is static, with default state probabilities.
- Two small repeated pieces of the ECO scripts are not merged: the session set-up of ``eco/total/eco_fix.tcl`` and ``eco/total/eco_place.tcl``, and a report parser in ``eco/total/eco_place.tcl`` and ``flow/vt_swap.tcl``.
- The 9,098 violations of the DEF special-wiring trial of run eco-total-1 were not analysed, since the released route does not use that method.
