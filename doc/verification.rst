==========================
Hampi-CPD verification
==========================

The RTL is checked against a bit-exact reference model (``model/hcpd_model.py``) by a self-checking top-level testbench that was written from the specification and the interface description alone. The sign-off command runs the bench on the RTL, measures its coverage, and draws mutants. The project's own scripts add a four-state reset run and a scan shift run.

Reference model and cases
=========================

The model follows the arithmetic of the specification step by step in integer arithmetic. ``tests/gen_cases.py`` makes synthetic OFDM-like snapshots with a cyclic prefix, a timing offset, a carrier offset, a gain and phase for each antenna and white noise, quantizes them to 12 bits, and writes the samples and the expected register values into ``tests/cases``. The generator also checks that each peak lands at the signal's symbol timing and that each angle is within four standard deviations of the offset that it put in. ``model/test_model.py`` holds ten unit tests of the model (pytest).

Bench runs
==========

Every run ends with BENCH PASS or BENCH FAIL, and every check prints one line naming the review finding that it covers.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - ``P`` = 4, every hypothesis, the search time (FIGURE search_cycles)
   * - ``periods1``
     - ``P`` = 1, one hypothesis enabled, disabled results read zero
   * - ``periods40``
     - ``P`` = 40
   * - ``back_to_back``
     - two searches on different data (S2, S3), CONFIG written during a search (M5), two bench-made searches that reach the large normalization shifts
   * - ``impulse``
     - impulse pairs 512 and 256 apart (taps at exactly 256 and 512, M1), a peak in the last bin
   * - ``core_reset``
     - ``rst_n`` alone in mid-pass at its minimum length, LOST, START during and after the reset (S1, S5)
   * - ``axi_reset``
     - ``aresetn`` alone in mid-pass, no done event, the first access after the reset (S1)
   * - ``both_resets`` (two seeds)
     - random traffic, both resets together at their minimum lengths, then a search
   * - ``crossing_resets``
     - each reset alone in every cycle of a start and a done transfer (S1, second review case 2)
   * - ``axi_collisions``
     - every row of the interface's collision table, byte strobes, refusals
   * - ``errors``
     - GAP_ERROR and START_ERROR, results kept, samples outside a pass ignored

After every completed search (29 in all) the bench also checks the latencies D1 and D2 and the exact search time.

Results
=======

From ``signoff run --only design,bench,coverage,mutants`` on the bench as committed:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - bench runs
     - 12 of 12 pass, about 4 s of simulation
   * - line coverage
     - 99.5%
   * - branch coverage
     - 98.8%
   * - mutants over all modules
     - 26 of 30 caught (at least 26 needed)
   * - mutants in control logic
     - 17 of 20 caught (at least 14 needed)
   * - search time, ``P`` = 4
     - 32,054 cycles
   * - gate-level simulation of the synthesized netlist
     - 12 of 12 runs pass from three random starts and from all ones

Mutants that survive
====================

The same seven survive in every run so far, the full sign-off runs on the routed design included (runs signoff-route-3 and signoff-route-4: numbers 5, 9, 10 and 13 of the draw over all modules, 90, 92 and 105 of the control draw). Each survivor was analysed against the specification. None of them changes a value at a port, so no port-level test can catch them, and the bench, which may not reach inside the design, has no better test for them. They stay listed here as a weakness of the bench: a fault of the same kind would pass it too.

- A clock gate held open, or not forced open in reset (peak unit, bin-sum unit, CORDICs). The extra clocking only moves pipeline data that is cleared, masked or refilled before an output uses it, and the peak unit has no reset flops.
- Delay stage 3 written while no pass runs. The slot is rewritten by the next pass before it is read, and products are zero while ``n < L``.
- One delay-line address bit inverted. The address sequence still visits all 128 slots every 128 samples, so the stage still delays by exactly 128.
- The even bank read in period 0. That read's data is replaced by zero and never meets a write.

Two branches are not reached by the bench, as ``coverage/uncovered.txt`` lists:

- The saturating arm of the 19-bit bin sum in ``hcpd_lag_accum``. It cannot be reached in legal use, since 40 periods add at most 327,640 (specification, Arithmetic). The model's unit tests force it.
- The ``default`` arm of the sequencer's state decoder, which no input leads to.

Sign-off on the routed design
=============================

The full sign-off runs on the routed design (runs signoff-route-3 and signoff-route-4) repeated the bench, coverage and mutant figures above, and passed gate-level simulation of the synthesized and the final netlists (twelve runs each, from random starts and from all ones), equivalence of the RTL and the final netlist with ``scan_en`` at 0, and the crossings check. The project's scan flush ran on the final netlist: all eight chains (7,228 flops) shift their patterns in exactly their lengths. The four-state reset run passed on the RTL. Each of the project's scripts was seen to fail on a damaged input (``make own-faults``). The sign-off run of release 1.1 (run signoff-vt-1), after the threshold swap, repeated the same bench, coverage, mutant, gate-level and equivalence results on the swapped netlist, and the scan flush passed on it as well.

Release 1.2
===========

Release 1.2 adds TOTAL_h. Its RTL, model, case generator, cases and bench changes are patches in ``eco/total`` that ``make eco-src`` applies to a copy in ``build/hampi_cpd_total/src``, since ``tb/`` and ``tests/cases`` stay as released. ``signoff/hampi_cpd_total.toml`` points the sign-off command at that copy, so bench, coverage, mutants, gate-level simulation, ``equiv`` and ``rtl`` judge the patched RTL.

- The model forms TOTAL_h from the same bins as PEAK_h, saturating at 2^31 - 1, and takes separate pass-2 samples. Its unit tests (16) check the sum against the traced bins, force the saturation with bins that no input gives, and cover a disabled hypothesis, the weak snapshot and a pass 2 with other samples. Each new test failed on a deliberately wrong model.
- The cases carry three words per hypothesis (PEAK_h, ANGLE_h, TOTAL_h) and a flag for a pass-2 sample file. Two cases are new: ``weak``, whose I/Q parts all lie within -11 to 11, and ``pass2_other``, whose pass 2 carries another signal.
- The bench reads TOTAL_h of every hypothesis wherever it reads PEAK_h, on every case, at the ports only, so the same bench runs on both netlists. Directed checks sit in the runs whose subject they share: a disabled hypothesis (``periods1``), error endings (``errors``), LOST (``core_reset``), ``aresetn`` in mid-search after a search with results (``axi_reset``, ``axi_collisions``), a read in the cycle that the results load (``axi_collisions``), ``P`` = 1 and 40, the weak snapshot (``impulse``) and ``pass2_other`` (``back_to_back``).
- The hold of the crossing word is an assertion in ``hcpd_peak``, left out of synthesis: if the unit was disabled before an edge, that edge leaves the total unchanged. ``eco/total/hold_assertion_fault.sh`` builds the bench once with a total that also adds while the unit is disabled, and the assertion stops the workload run.

Fault runs of the patched bench: one TOTAL word of one case changed fails 8 of the 12 runs, a total that keeps adding in pass 2 fails all 12, a total that survives ``aresetn`` fails ``axi_reset``, ``crossing_resets`` and ``axi_collisions``, and a total loaded one ``aclk`` cycle late fails ``axi_collisions``.

The default draw of mutants lands on no new statement, so ``signoff/hampi_cpd_total_new_logic.toml`` draws a second set from the changed modules alone (``hcpd_peak``, ``hcpd_regs`` and the top), with every other module simulated as written. It caught 27 of 30 and 19 of 20. Four survive, and each was analysed against the specification:

- The hold arm of the total inverted in one bit (two draws). The peak unit's clock gate closes on the cycle of the last write of the last period, so no edge takes the hold arm after that write, and bin 0 of the last period overwrites whatever the arm did before it. A probe run counted zero gated edges between the last write and the gate closing, in every hypothesis.
- The offset unit's clock gate enable held open. The extra clocking in pass 1 is cleared at the start of pass 2, as with the survivors above.
- ``scan_en`` of a moving-sum unit held low. It shows only in shift mode, which the functional bench does not enter.

The sign-off draw of ``signoff/hampi_cpd_total.toml`` (run signoff-total-3) lists the same seven survivors as runs signoff-route-3 and signoff-route-4: the same draw numbers (5, 9, 10 and 13 over all modules, 90, 92 and 105 of the control draw) with the same changes, the line of the peak unit's one moved down by the patch. Six lie in modules that the patch leaves as they are (``hcpd_clock_gate``, ``hcpd_sram_128x64``, ``hcpd_delay_line``, ``hcpd_lag_accum``, ``hcpd_cordic``), so their analysis above stands. The seventh, number 5, keeps the peak unit's clock gate from being forced open in reset, so the unit gets no edges while its reset is low. It was analysed again against the patched unit: the unit still has no reset flops, so nothing in it waits for an edge in reset, and bin 0 of the last period loads the total and the maximum rather than adding to them, so neither depends on what the unit held before the search.

The saturating arm of the total is not reached, for the reason that the specification gives, and coverage lists it with that reason (an exclusion in ``signoff/hampi_cpd_total.toml``), as it does for the bin sums. ``make bench-nhyp2-total`` runs the patched bench on the patched RTL built with ``N_HYP`` = 2.

Release 1.3
===========

Release 1.3 adds spare cells to the routed database of release 1.2 and changes no RTL, model, case or bench. ``signoff/hampi_cpd_spare.toml`` judges the patched copy of release 1.2, so bench, coverage and mutants are those of release 1.2, and gate-level simulation, ``equiv`` and ``rtl`` run on the netlist with spares. ``equiv`` compares it with the same resynthesized netlist as in release 1.2, with ``scan_en`` at 0, where a spare flop's output reaches only the next register's scan input and a spare gate's output reaches nothing.

Two checks of the project's own cover what the sign-off command does not see:

- ``checks/spare_x.sh`` simulates the final netlist in four states (Icarus, the kit's cell models) through reset, idle cycles and a full scan shift with ``scan_en`` high, and fails if any spare gate or tie output, any spare flop's QN or the scan input that it drives is unknown, each flop from the cycle on which a bit from ``scan_in`` can reach it. It was seen to fail on a spare inverter with an open input, on a spare flop with an open D and on a netlist without spares.
- The scan flush of ``make own-checks`` shifts a pattern through every chain of the final netlist, spare flops included, and gives each chain's length.

Not run
=======

- Equivalence does not compare the scan outputs, since the RTL ties them low; the scan flush covers the chains.
- The edge rules of the interface description (Handshakes, the START refusal after ``rst_n``, Reset state and the hand-over row of Collisions) and the latency table of the specification (Search time) were checked once by a simulation probe of the RTL outside the repository, at ``N_HYP`` = 3 and 2. No committed test was written for them. The probe also showed that an ``rst_n`` pulse of one edge, below the minimum length, breaks the START rule, and that an ``aresetn`` that changes outside its input budget takes ``st_*`` low one ``clk`` edge later.
- The sign-off command runs the bench at ``N_HYP`` = 3 only, since the bench overrides no parameter there. ``make bench-nhyp2`` builds the RTL with ``N_HYP`` = 2 and runs the same twelve runs against cases that the model writes for two hypotheses. All twelve pass, with 29 searches compared and a search time of 31,870 cycles at ``P`` = 4, and the bench fails as it must on the cases for ``N_HYP`` = 3 and on one changed expected word (run record Bench at ``N_HYP`` = 2). Coverage, mutants and gate-level simulation are not run at ``N_HYP`` = 2.
