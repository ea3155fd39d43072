==================================
Release 1.0 from a clean checkout
==================================

The release commit ``c153778`` was cloned into an empty folder, and ``make signoff`` ran with an empty HOME and a bare environment, then ``signoff run signoff/hampi_cpd.toml --release`` on the same build with its own output folder. Both verdicts are given as they came.

.. code-block:: text

   SIGNOFF PASS hampi_cpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off summary: signoff 0, own-checks 0, own-faults 0, views 0
   sign-off summary: OPEN outline_aspect: core aspect 1.475 (251.748 / 170.640 um) is outside 1.52 to 1.68 (1.6 +- 5%)
   sign-off summary: every miss is listed in the pending list. One that is not would fail the target.
   real	93m5.723s
   make signoff exit 0

   (signoff run --release)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS hampi_cpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release exit 0

The lock check had nothing to compare in the clone, since the locked limits are not beside it. It passed in the project folder, in run signoff-route-4 and in a --release run on the route-4 build there (SIGNOFF PASS, 29 passed). The record check compared the figures of runs/signoff.csv, written by run signoff-route-4, and passed.

The rebuilt database is the one of run route-4: ``final.odb`` and ``final.def`` are equal byte for byte, and the SPEF and GDS files differ only in their date stamps. The hand-off views equal those read back in run views-1, except that the constraint files list two derate lines in another order and the Liberty views list the arcs of ``rst_n`` and ``aresetn`` in another order, with the same values.

Figures of the README against this run
======================================

.. list-table::
   :header-rows: 1

   * - figure
     - README (signoff-route-4)
     - this run
   * - worst setup at SS
     - +56.4 ps
     - +56.412 ps
   * - worst hold at FF, TT and SS
     - +10.2, +18.5 and +31.7 ps
     - +10.22, +18.52 and +31.67 ps
   * - scan shift setup at SS (``scan_en``)
     - +5.15 ns
     - +5.146 ns
   * - running-sum loop slack at SS
     - +458.9 ps
     - +458.9 ps
   * - search time at P = 4
     - 32,054 cycles
     - 32,054 cycles
   * - ``clk`` insertion and skew, SS and FF
     - 298.1 and 195.0 ps, 57.8 and 49.8 ps
     - 298.1 and 195.0 ps, 57.8 and 49.8 ps
   * - ``aclk`` insertion and skew, SS and FF
     - 272.8 and 164.4 ps, 9.0 and 8.5 ps
     - 272.8 and 164.4 ps, 9.0 and 8.5 ps
   * - means of ``aclk`` and ``clk`` apart, SS and FF
     - 10.4 and 15.7 ps
     - 10.4 and 15.7 ps
   * - power on the workload at TT
     - 87.32 mW, 56.53 mW in the macros
     - 87.32 mW, 56.53 mW in the macros
   * - static drop
     - 1.64% VDD, 1.60% VSS
     - 1.6423% VDD, 1.5997% VSS
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - utilization routed
     - 55.6%
     - 55.58%
   * - die, core
     - 256.068 x 174.96 um, 251.748 x 170.64 um
     - 44,801.7 um2, 251.748 x 170.64 um
   * - core aspect
     - 1.475:1, open
     - 1.475, OPEN
   * - SLVT share
     - 0%
     - 0.0% (one cell of 64,877)
   * - cells
     - 59,609 and 64,877 routed
     - 59,609 and 64,877
   * - coverage
     - 99.5% lines, 98.8% branches
     - 99.50% and 98.84%
   * - mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - hold at the input ports, FF
     - at least +20.8 ps
     - not measured here; the database is the one of route-4

Every figure of the README that this run measures came out the same. The port hold figures were measured on the route-4 database (run route-4) and not again, since the database is identical. The hand-off views were compared with those of run views-1 and not read back again. The make signoff took 93 minutes on 15 cores, about half of it in detailed routing at four threads.
