===========================
Bench at ``N_HYP`` = 2
===========================

The sign-off command runs the bench at the built ``N_HYP`` = 3 only. The same twelve bench runs ran on the RTL elaborated with ``N_HYP`` = 2, against expected registers that the reference model computes for two hypotheses. The RTL is the frozen RTL, unchanged.

.. code-block:: text

   make bench-nhyp2                  # tests/bench_nhyp2.sh build/nhyp2, about 40 s

Setup
=====

- Verilator builds the bench with the sign-off bench's options and ``+define+HCPD_N_HYP=2``. With that define the bench takes ``N_HYP`` = 2 and ``F`` = 548, and instantiates ``dut`` with ``N_HYP`` = 2. Without it the bench overrides no parameter, as before.
- ``tests/gen_cases.py --n-hyp 2`` writes the seven cases into ``build/nhyp2/cases``. Each snapshot is the first ``F + 3840 P`` words of the one drawn for ``N_HYP`` = 3, so both builds search the same signals. The generator's own checks pass (peaks at the symbol timing, angles within tolerance, impulse peaks at bins 964 and 2308).
- The register effects of ``N_HYP`` = 2 are checked in every run or in the register runs: INFO reads 2, CONFIG resets to 0x304, HYP_EN bit 2 is neither stored nor read back, a START with only hypothesis 2 enabled is refused with SLVERR, and PEAK_2 and ANGLE_2 read zero after every search and in the sweep of unmapped addresses.
- A run passes only if the simulator exits 0, the run reports ``N_HYP`` 2, its last line is BENCH PASS with no ERROR or BENCH FAIL line, and it completed at least one search and compared its results.

Results
=======

.. code-block:: text

   bench_nhyp2: run test=workload pass, 3 checks, 1 searches
   bench_nhyp2: run test=crossing_resets pass, 13 checks, 6 searches
   bench_nhyp2: run test=axi_collisions pass, 15 checks, 2 searches
   bench_nhyp2: FIGURE search_cycles 31870
   bench_nhyp2: 12 of 12 runs pass at N_HYP = 2, 75 checks, 29 searches
   bench_nhyp2: fault n_hyp3_cases fails as it must: workload search, P 4, every hypothesis:
     workload PEAK_0 (020) is 802d16f9, expected 802d169d
   bench_nhyp2: fault angle_0_changed fails as it must: workload search, P 4, every hypothesis:
     workload ANGLE_0 (024) is 000002df, expected 000002de
   bench_nhyp2: pass

.. list-table::
   :header-rows: 1

   * - figure
     - ``N_HYP`` = 2 (this run)
     - ``N_HYP`` = 3 (sign-off bench)
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - completed searches compared with the model
     - 29
     - 29
   * - D1 and D2
     - 25 and 30 cycles
     - 25 and 30 cycles
   * - search time, ``P`` = 4
     - 31,870 cycles
     - 32,054 cycles

The search time is ``2 (548 + 4 x 3840) + 25 + 30 - 1``, as the specification gives it for the shorter fill.

Fault runs
==========

The target then runs the workload twice on expected words that do not fit the build, and fails if the bench passes either time or fails without naming a result register. The committed cases for ``N_HYP`` = 3 fail on PEAK_0, PEAK_1, PEAK_2 and ANGLE_2, since each peak bin moves by the 92 samples of fill and hypothesis 2 reads zero. A copy of the ``N_HYP`` = 2 cases with one bit of the workload's ANGLE_0 inverted fails on ANGLE_0 alone.

Not covered
===========

- Line and branch coverage and mutants were not measured at ``N_HYP`` = 2. The sign-off command measures them at ``N_HYP`` = 3 only.
- No gate-level simulation, equivalence, timing or layout check exists at ``N_HYP`` = 2, because no netlist is built at that size.
- The clock gate is a behavioural model of the ICGx1 latch written by the script, not the sign-off command's model from Liberty.
- The model's unit tests run at ``N_HYP`` = 3, except the one for disabled hypotheses.
- The periods40 case carries the extended-CP numerology, which only hypothesis 2 detects, so at ``N_HYP`` = 2 it checks the longest pass against the model but has no peak that the generator can judge.
