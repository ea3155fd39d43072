=====================
Release 1.1 sign-off
=====================

Release 1.1 is the leakage ECO of run vt-swap-1 on the database of release 1.0.1. ``make signoff`` ran twice from a clean clone with the locked limits beside it and an empty home folder, as a new user would, and ``signoff run signoff/hampi_cpd_vt.toml --release`` on the second build.

First clean run (commit 9aff177)
================================

``make signoff`` rebuilt both databases in 125 minutes. The database, DEF and netlist of release 1.0.1 and of the ECO equal those of runs route-4 and vt-swap-1 byte for byte. The views, their read-back, the sign-off of release 1.0.1, the project's scripts and their fault runs passed, but the sign-off of the ECO failed on ``rebuilt``:

.. code-block:: text

   SIGNOFF PASS hampi_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  rebuilt      5 of 9 items passed, 0 s
           fail views/hampi_cpd_SS.lib: 24 entries differ from build/hampi_cpd_vt/views/hampi_cpd_SS.lib: hampi_cpd/aresetn/timing/related_pin (clk against aclk), ...
           fail views/hampi_cpd_func_SS.sdc: differs from build/hampi_cpd_vt/views/hampi_cpd_func_SS.sdc
   SIGNOFF FAIL hampi_cpd_vt (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults
   sign-off summary: views 0, views-check 0, signoff-start 0, signoff 1, own-checks 0, own-faults 0

The four views that differed hold the same arcs and lines in another order. The timing-model writer lists the arcs of ``aresetn`` and ``rst_n`` to the two clocks in no fixed order, and ``write_sdc`` lists the derates of the two macro libraries in no fixed order, so two builds of one database need not give the same files. The committed views came from a build in which the order happened to be the other one. ``flow/views_liberty.py`` now sorts the arcs of each pin, and ``flow/handoff_sdc.tcl`` sorts each run of derate lines (commit 20516d0). Two independent builds of the views from the ECO's database then gave all nine committed files byte for byte, and the read-back and the bound against flat timing passed on them.

Second clean run (commit 20516d0)
=================================

``make signoff`` from a clean clone of 20516d0 ran for 133 minutes and exited 0. It rebuilt both databases, again equal to those of runs route-4 and vt-swap-1 byte for byte, and built the nine committed views byte for byte. The read-back passed all 36 items and the four bounds of the Liberty views against flat timing, and both of its fault runs failed their damaged views as required.

.. code-block:: text

   views read-back: 36 passed, 0 failed
   views_timing: PASS: func SS: every port within +0.5 / -10.0 ps of flat timing
   SIGNOFF PASS hampi_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      9 of 9 items passed, 1 s
   SIGNOFF PASS hampi_cpd_vt: 31 passed; not applicable: antenna, levels, faults
   leakage: pass, the ECO's logic cells leak 24.7% of the start's at SS
   leakage_fault: pass, leakage fails when the ECO is the start database
   sign-off summary: views 0, views-check 0, signoff-start 0, signoff 0, own-checks 0, own-faults 0
   sign-off summary: OPEN outline_aspect: core aspect 1.475 (251.748 / 170.640 um) is outside 1.52 to 1.68 (1.6 +- 5%)

The project's scripts passed on the ECO (clock trees at SS and FF, SLVT share, loop slack +271.6 ps, floorplan and scan targets, scan flush, four-state reset, leakage at SS), and each fault run failed its damaged input as required.

``signoff run signoff/hampi_cpd_vt.toml --release`` on the same build, started once the views had been read back:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 0 s
   figures: bench_search_cycles=32054 ... power_mw=85.828 period_ns=1.0172 setup_slack_ns=0.025387 hold_slack_ns=0.010691 timed_endpoints=37232 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS hampi_cpd_vt: 31 passed; not applicable: antenna, levels, faults

Every figure of run signoff-vt-1 came out the same, which the ``record`` check confirms against ``runs/signoff.csv``.

Build products
==============

The GDS, SPEF and netlist of release 1.1 stay in the build. The database, DEF and netlist repeat byte for byte. The GDS and SPEF carry the date on which they were written, so their checksums change from build to build; those below are of the build of run vt-swap-1.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - MD5
   * - ``final.odb``
     - 132,387,778
     - 8a46790f800ec9c86efa600543606151
   * - ``final.v``
     - 15,301,996
     - 95d354f015cf84d7f0bca3170d182be6
   * - ``final.gds``
     - 96,500,340
     - ad265b4e2972e21ba49454e4a3fa2e21
   * - ``final_SS.spef``
     - 89,522,610
     - 91cb6adc398f1e27c087acd62c448c92
   * - ``final_FF.spef``
     - 89,522,610
     - 4ce8598e4a1e4ea37527f03742a7b81e

Open
====

``outline_aspect`` stays open, so release 1.1 is not fully signed off. The leakage at SS is static, with default state probabilities. DRC ran on 94 of 468 windows, and figures that rest on the macros use their typical views.
