=====================
Release 1.3 sign-off
=====================

Release 1.3 is the spare-cell ECO of run eco-spare-3 on the database of release 1.2. ``make signoff`` ran once from a clean clone of the release commit ``192d3ef``, with the locked limits beside the clone, an empty home folder and an empty build folder, and ``signoff run signoff/hampi_cpd_spare.toml --release`` ran on that build.

Clean run (commit 192d3ef)
==========================

``make signoff`` exited 0 after 290 minutes (14:03 to 18:54 on 15 cores):

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - release 1.0.1, synthesis to GDS
     - 93
     - ``final.v`` has the MD5 of run release-1.0.1
   * - release 1.1, ``make vt-swap``
     - 5
     - ``final.odb`` and ``final.v`` have the MD5 of run release-1.1
   * - release 1.2, ``make eco-total``
     - 66
     - ``final.odb``, ``final.def`` and ``final.v`` have the MD5 of run release-1.2
   * - release 1.3, ``make eco-spare``
     - 56
     - every figure of run signoff-spare-3 repeated (below)
   * - ``make views``
     - 15
     - the ten committed views (LEF, four Liberty views, four constraint files and the spare map) built byte for byte
   * - ``make views-check``
     - 6
     - read-back 37 of 37 items; each Liberty view within +0.5 / -10.0 ps of flat timing on every port, both modes, SS and FF; both fault runs fail their damaged views
   * - sign-off of release 1.0.1, beside the two steps above
     - 18
     - SIGNOFF PASS, 29 passed, every recorded figure of 1.0.1 repeated
   * - sign-off of release 1.3
     - 20
     - SIGNOFF PASS, 31 passed, ``rebuilt`` 10 of 10 and ``record`` 15 of 15
   * - ``make own-checks``, ``make own-faults``
     - 16
     - pass; each fault run fails its damaged input
   * - ``make spare-checks``, ``make spare-faults``
     - 13
     - pass; each fault run fails its damaged input

The ECOs were built from the same make targets as a user runs them, and no stage was run by itself. Runs eco-spare-3 and signoff-spare-4 left no checksums of the 1.3 database, so its rebuild is judged by its figures, by the views written from it and by the checks of the spare scripts, which all came out as in those runs.

.. code-block:: text

   views read-back: 37 passed, 0 failed
   views_timing: PASS: func FF: every port within +0.5 / -10.0 ps of flat timing
   SIGNOFF PASS hampi_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 261 s
           note: clock_tree: frozen.except allows 24 changes
   figures: ... cell_area_um2=9127.6 wire_length_um=3.0963e+05 power_mw=85.996 period_ns=1.0172 setup_slack_ns=0.025099 hold_slack_ns=0.01396 timed_endpoints=38234
   SIGNOFF PASS hampi_cpd_spare: 31 passed; not applicable: antenna, levels, faults
   clock_tree: pass at SS, insertion up to 301.3 ps, skew clk 60.2 ps and aclk 16.3 ps, means -7.5 ps apart
   clock_tree: pass at FF, insertion up to 197.1 ps, skew clk 51.2 ps and aclk 13.1 ps, means -13.8 ps apart
   vt_share: pass, SLVT 0.0% of 68087 cells (limit 28%)
   loop_slack: pass, worst running-sum loop slack 271.6 ps at SS
   floorplan: OPEN: outline_aspect, core aspect 1.475 (251.748 / 170.640 um) is outside 1.52 to 1.68 (1.6 +- 5%), listed in signoff/pending
   scan_flush: pass, every chain of final.v passes its pattern in exactly its length (7438 flops)
   leakage: pass, the ECO's logic cells leak 26.4% of the start's at SS
   clock_tree: pass at TT, insertion up to 232.8 ps, skew clk 52.9 ps and aclk 13.8 ps, means -11.0 ps apart, 62 clock nets with sink slew up to 57.3 ps (limit 60 ps)
   spare_coverage: pass, gate radius up to 19.49 um (BUF), flop radius up to 39.99 um, in 18.4 s
   eco_power: pass, the new cells draw 0.0177 mW, 0.0283% of the report's 62.50 mW
   spare_x: pass, every spare output of final.v is 0 or 1 after reset, when idle and in scan shift
   frozen_except: 24 spare flops, as listed
   sign-off summary: views 0, views-check 0, signoff-start 0, signoff 0, own-checks 0, own-faults 0, spare-checks 0, spare-faults 0
   sign-off summary: OPEN outline_aspect: core aspect 1.475 (251.748 / 170.640 um) is outside 1.52 to 1.68 (1.6 +- 5%)

The sign-off of release 1.3 gave cells added 1,123, removed 0, resized 32, moved 0 and nets rerouted 909, power 86.00 mW, clock slew 57.27 ps at TT and the same seven surviving mutants as release 1.2.

The views' read-back of this build gives the worst hold of each port group that the integration notes list (Ports), from the Liberty side of ``checks/views_timing.tcl`` with the hand-off constraints, in both modes:

.. list-table::
   :header-rows: 1

   * - ports
     - worst hold at FF
     - worst hold at SS
   * - ``smp_*``
     - +32.6 ps (``smp_data[11]``)
     - +82.8 ps (``smp_start``)
   * - ``st_*``
     - +97.6 ps
     - +186.7 ps
   * - ``axi_*``
     - +26.8 ps (``axi_arvalid``)
     - +56.8 ps (``axi_arvalid``)
   * - ``irq``
     - +56.4 ps
     - +131.3 ps
   * - ``rst_n``
     - +33.1 ps
     - +59.3 ps
   * - ``aresetn``
     - +45.4 ps
     - +116.7 ps
   * - ``scan_in[6:0]``
     - +23.9 ps (``scan_in[0]``)
     - +85.4 ps (``scan_in[0]``)
   * - ``scan_in[7]``
     - +39.8 ps
     - +85.7 ps
   * - ``scan_en``, shift mode
     - +24.7 ps
     - +66.9 ps
   * - ``scan_out``
     - +54.6 ps (``scan_out[2]``)
     - +121.5 ps (``scan_out[3]``)

Release run
===========

``signoff run signoff/hampi_cpd_spare.toml --release`` on the same build, after ``make signoff`` had ended (17 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       13 of 13 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 719 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_search_cycles=32054 synth_cells=66457 die_area_um2=44802 core_area_um2=42958 cell_area_um2=9127.6
            wire_length_um=3.0963e+05 power_mw=85.996 period_ns=1.0172 setup_slack_ns=0.025099 hold_slack_ns=0.01396
            timed_endpoints=38234 exceptions=1 excepted_endpoints=0
   frozen:  cells_added 1123, cells_removed 0, cells_resized 32, cells_moved 0, nets_rerouted 909
   SIGNOFF PASS hampi_cpd_spare: 31 passed; not applicable: antenna, levels, faults

Every figure of run signoff-spare-3 came out the same, which the ``record`` check confirms against ``runs/signoff.csv``, and so did the clock slew (57.27 ps at TT) and the frozen figures in the report. The mutant draw lists the same seven survivors as release 1.2.

Build products
==============

The GDS and SPEF carry the date on which they were written, so their checksums change from build to build. The checksums below are of the clean run's build.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - MD5
   * - ``final.odb``
     - 120,993,630
     - d22f988a4107b57b1b0eb7103538839b
   * - ``final.def``
     - 88,319,687
     - 89bb44e2906a39ace1dcf108866194ae
   * - ``final.v``
     - 15,890,096
     - 96d2996f33eaa40f73e71a51639f220d
   * - ``final.gds``
     - 102,616,472
     - be6053fdab6976d8355aaa9f7b4e484e
   * - ``final_SS.spef``
     - 97,644,248
     - 80e95e18074dcab7766ebf901cc8c5ad
   * - ``final_FF.spef``
     - 97,644,248
     - 32629f07eb279579a960082c50afa5c1

Open
====

- ``outline_aspect`` stays open, as for releases 1.0 to 1.2, so release 1.3 is not fully signed off.
- The clock slew of the peak leaf of hypothesis 2 is 57.3 ps at TT, 2.7 ps under its limit.
- 8 of the 24 spare flops follow a register of their leaf but precede one on another leaf of the same gate, and the datapath gates have no spare flops.
- The seven surviving mutants change no port value (verification notes, Mutants that survive and Release 1.2).
- Figures that rest on the SRAM macros use their typical views only; DRC ran on 94 of 468 windows; the leakage at SS is static, with default state probabilities.
