==========================
Hampi-CPD design review
==========================

The plan was reviewed twice before design work, each time by reviewers who had no part in it and who read only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. Nothing was run in either review. The table keeps each fault, its fix and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a finished search both done toggles are 1. ``rst_n`` alone clears the core's toggle, the ``aclk`` side sees a change and raises ``irq`` with old results. ``aresetn`` alone likewise starts a search with reset configuration.
     - serious
     - Each reset is flopped into the other domain. While either is low, every toggle and copy is cleared in both domains. An AXI reset aborts a search by its level.
     - bench ``core_reset``, ``axi_reset``, ``crossing_resets``
   * - S2
     - At the start of pass 2 the held products are the last ``W`` of pass 1, so every window is off by the end sum of pass 1. After power-up, unwritten delay-line words put X into the sum.
     - serious
     - Products are forced to zero while the pass sample count is below ``L``, and the sum is held clear until then.
     - bench ``back_to_back``, four-state reset run
   * - S3
     - The shipped 2048x39 model ORs each write into the old word, so a bin that holds 5 and gets 3 stores 13.
     - serious
     - The project's own models of both macros with plain writes.
     - bench ``back_to_back``, ``periods40``
   * - S4
     - With no AXI traffic at power-up a gated register block never sees its synchronous reset, so ``irq`` stays unknown.
     - serious
     - ``hcpd_clock_gate`` is forced open while its domain's reset is low.
     - four-state reset run
   * - S5
     - ``rst_n`` in mid-pass loses the search without notice, and a START written during the core reset is dropped with OKAY.
     - serious
     - Sticky LOST bit that can raise ``irq``. START during a core reset or while busy gets SLVERR.
     - bench ``core_reset``
   * - S6
     - Pin access of the 2048x39 macros after a 90 degree rotation is not certain.
     - serious
     - Superseded by the second review's case 1. The macros stand upright and are never rotated by 90 degrees.
     - floorplan check in CI
   * - M1
     - Reading the address being written gives 129 samples a stage, taps at 258 and 516.
     - minor
     - Write ``n mod 128``, read ``(n + 1) mod 128``.
     - bench ``impulse``
   * - M2
     - Macro inputs need 63 ps of hold with derate and uncertainty against 30 to 45 ps of clock-to-output at FF.
     - minor
     - Hold buffers planned at about 216 macro pins, with room in the channels.
     - sign-off hold at FF on the routed design: +10.2 ps, no macro pin the worst (run signoff-route-4)
   * - M3
     - The stock 10 um halo does not fit the strip beside the 2048x39 band.
     - minor
     - 2 um halos and a channel of 10 to 15 um.
     - floorplan check in CI
   * - M4
     - The ``aclk`` tree is 150 to 250 ps shorter than the ``clk`` tree, which costs hold on every ``aclk`` to ``clk`` bit at FF.
     - minor
     - ``aclk`` is padded at its root until its mean insertion is within 80 ps of ``clk``.
     - clock tree script at SS and FF: means of ``aclk`` and ``clk`` 10.4 and 15.7 ps apart (run signoff-route-4)
   * - M5
     - A CONFIG write during a search changes the pass length under the core.
     - minor
     - The core copies the configuration at START.
     - bench ``back_to_back``
   * - M6
     - The 19-bit bin saturation cannot be reached (40 x 8,191 = 327,640).
     - minor
     - The saturation stays, and the specification, coverage and mutant results give this reason.
     - coverage and mutant exclusions
   * - M7
     - ``scan_out`` is tied low in the RTL and driven by the chains in the netlist.
     - minor
     - The scan ports are listed as inserted in the sign-off configuration.
     - sign-off ``equiv`` and ``rtl``
   * - M8
     - ``st_*`` keep about 40 ps at 450 ps only if driven straight from a flop.
     - minor
     - ``st_*`` come from flops at the west edge.
     - sign-off port timing: ``st_busy`` keeps 322.6 ps of its output budget at SS (run signoff-route-3)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1
     - The plan rotates the 2048x39 macros by 90 degrees, which the fixed fin and gate direction of the process does not allow. Upright at ``N_HYP`` = 2 and 54%, the core of about 26,100 um2 is 153 um wide and 171 um tall, so the long side runs north-south.
     - serious
     - Macros are placed in R0, MX, MY or R180 only. We build ``N_HYP`` = 3, which the specification accepts, so the core is wide enough for the long side to run east-west with upright macros.
     - floorplan check in CI, run record of the first placement
   * - R2.2
     - After one search the start toggle and its copy are both 1 and the register block's gate is closed. ``rst_n`` alone clears the core's copy, but the gated start toggle keeps 1, so the core starts a search that nobody asked for.
     - serious
     - Every crossing flop sits on the ungated clock, so it always sees both resets.
     - bench ``crossing_resets``, ``core_reset``
   * - R2.3
     - Input budgets measured from an ideal launch at time 0 ignore the neighbours' clock latency, so about 300 ps of the input budget is optimistic.
     - serious
     - Port delays count from the mean clock arrival at the block's registers (``at_mean_arrival``), which is the latency that the top balances the neighbours to. The integration notes give that latency.
     - sign-off ``sdc`` and ``clocks``

Review of the release plans
===========================

The plans for release 1.0.1 (hand-off views that the top can sign off with) and release 1.1 (leakage recovery by threshold swap) were reviewed in the same way before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3.1
     - ``make signoff`` ran the sign-off command first and ``make views`` after it, and ``make views`` empties the views folder first. In a clean clone the ``rebuilt`` check finds no built views and fails, and in a reused build it compares older files.
     - serious
     - ``make signoff`` builds the views and runs their read-back before the sign-off command.
     - clean ``make signoff`` of release 1.1
   * - R3.2
     - Settings for the timing views in ``constraints/func.sdc`` would change the digest of every stage and rerun the whole flow. ``constraints/scan_shift.sdc`` puts a driver on the clock ports too, which the timing-model writer counts into every arc of a shift view.
     - serious
     - View-only settings are in the views' scripts or behind the ``::hand_off_views`` guard, and the shift SDC has the same guard.
     - views' correlation table per mode and corner (run views-2)
   * - R3.3
     - An ECO that writes its files over the routed ones makes the start of the ``[frozen]`` check and the judged database one file, so the check passes by construction, and the project's scripts and views read the start.
     - serious
     - The threshold swap writes into ``build/hampi_cpd_vt``. Its configuration carries ``[frozen]``, the rebuilt rows and the read-back, and the configuration of 1.0.1 judges 1.0.1 alone.
     - clean ``make signoff`` of release 1.1
   * - R3.4
     - A goal on standard-cell leakage at SS, loop slack or insertion delay names no figure of the sign-off run, so it cannot run and fails. The run's leakage figure is at TT and 94% macros, so halving it is out of reach.
     - moderate
     - Goals only on run figures (setup and hold slack, ``power_mw``). The leakage bound at SS is a project script that measures release 1.0.1 and the ECO in the same run.
     - ``checks/leakage.tcl`` and its fault run (run vt-swap-1)
   * - R3.5
     - A swap in slack order breaks the slew limit. The RVT BUFx4f drives 334 ps at SS where the LVT one drives 273 ps at the same load, against 320 ps, and the ``scan_en`` tree, with nanoseconds of slack in shift mode, would be swapped first.
     - serious
     - Slew and capacitance at SS and FF in both modes are floors after each batch, with swaps undone where they break one.
     - sign-off of the ECO, electrical check in both modes (run vt-swap-1)

Review of the plan for release 1.2
==================================

The plan for release 1.2 (TOTAL_h, the sum of the bin sums, as a functional ECO on release 1.1) was reviewed in the same way before the work, against the specification, the interface description, the RTL and the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6
     - Search A ends with results and ``aresetn`` falls during search B. The results gate is forced open and every result register clears, as the interface requires of all registers, so TOTAL_h cannot also stay unchanged across ``aresetn``.
     - serious
     - TOTAL_h returns to 0 on ``aresetn`` like PEAK_h, and stays unchanged only when a search ends with an error or LOST.
     - patched bench ``axi_reset`` and ``axi_collisions`` (``aresetn`` in mid-search after a search with results reads 0), on the RTL and both netlists
   * - R7
     - The bench drives one ``dut`` instance with the RTL and both netlists. The crossing word and the load strobe are internal nets, absent or renamed in the netlists, so a bench assertion on them fails to elaborate at gate level or shows nothing there.
     - serious
     - The hold of the crossing word is an assertion in the patched RTL, left out of synthesis. A case whose pass 2 carries other samples than pass 1 shows any accumulation after pass 1 at the ports, on all three.
     - assertion in ``hcpd_peak``; case ``pass2_other`` in the patched bench run ``back_to_back``, on the RTL and both netlists
   * - R8
     - A snapshot whose I/Q parts all lie within -11 to 11 rounds every product to 0, so every bin sum, VALUE and TOTAL are 0, and the software's ratio divides by zero.
     - moderate
     - The interface description says that TOTAL_h = 0 with VALUE = 0 means no correlation, and that software must test for it before it divides.
     - case ``weak`` in the patched bench run ``impulse`` (reads 0 and 0); model unit test
   * - R9
     - 3,840 bin sums at the 19-bit ceiling give 2,013,262,080, below 2^31 - 1, so the saturating arm of the total is never taken. Its branch stays uncovered, and a mutant on it cannot be caught at the ports.
     - moderate
     - The saturation stays, since every accumulator saturates. The specification states that no input reaches it, as for the bin sums, and coverage and the mutant results list the branch and any survivor on it with that reason.
     - model unit test that forces the saturation; coverage exclusion with its reason in ``signoff/hampi_cpd_total.toml``
   * - R10
     - The clock tree script reports per clock, not per gate, ``power_mw`` is one figure, and ``cells_moved`` is 0 by construction once every start cell is locked, so three targets had no script that measures them.
     - moderate
     - The clock tree script reports sinks, insertion and skew under named gates on both databases, the new cells' power is summed from the sign-off run's report of each instance, and the placement of the new cells is reported by net length and cone span.
     - ``checks/clock_tree.tcl`` with ``GATES``, ``checks/eco_power.py``, ``checks/eco_placement.tcl`` and their fault runs (``checks/eco_faults.sh``), in ``make signoff`` and ``make signoff-total`` (``make eco-checks``, ``make eco-faults``); figures in run eco-total-3

Review of the plan for release 1.3
==================================

The plan for the spare cells of release 1.3 was read by a reviewer with no part in it, with the requirements, the specification, the ECO scripts and run records of release 1.2, and the sign-off command's notes on ECOs. Cases were worked in normal operation, at limits and against the budgets. Nothing was run in the review, and the plan was fixed as listed before it was issued.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - A group's flop for a peak gate, placed by the group pitch, hangs on a leaf 22 um or more away across a bank. In release 1.2, registers 10 um from their leaf reached 71.6 ps of clock slew at TT against 60 ps, and the frozen tree allows no new leaf buffer.
     - serious
     - Each spare flop sits within 4 um of the middle of the scan link that it splits, after a register of its own leaf (at most 3.7 um from one), at most two to a leaf, and every clock net that gained a pin or was routed again is reported before and after.
     - ``checks/clock_tree.tcl`` with ``LEAVES`` at TT on both databases and its fault run, in ``make spare-checks``; the sign-off clocks check on the ECO
   * - R12
     - Setup and hold stand +5.2 and +4.1 ps over the floors, nets over the groups are opened and leaves that gain sinks clock later. In release 1.2 the routed ECO came back at +0.6 ps of setup and +5.7 ps of hold and was restored only by threshold changes of start cells and hold buffers on start nets, which the plan had forbidden.
     - serious
     - Start cells may change threshold on the same footprint (``cells_resized``) and start nets may take hold buffers, each listed with its reason.
     - the sign-off slack checks and the ``[frozen]`` figures of the spare configuration
   * - R13
     - An ``aclk`` register 5 um from a ``clk`` spare flop counts as covered by one radius for all flops, but the flop keeps its own clock and gate and cannot serve it.
     - moderate
     - The flop radius is given for each clock and gate, from the start cells that the registers of that gate drive.
     - ``checks/spare_coverage.tcl`` and its fault run, in ``make spare-checks`` and ``make spare-faults``
   * - R14
     - The thinnest hold of release 1.2 is a scan link, and each spare flop adds two. A hold buffer ahead of a dont_touch flop's scan input stops with ODB-0370 or is skipped.
     - serious
     - Spare flops stay free, spare gates are dont_touch from the finish on, and each spare flop is stitched after a register of its own leaf (16 of the 24 before another register of that leaf, 8 before one on another leaf of the same gate).
     - hold at FF in both modes in the sign-off run of the spare configuration
   * - R15
     - Using a tied spare clock gate moves registers off their leaf, adds its delay to their insertion against 60.2 of 80 ps of skew, and its test enable is not on ``scan_en``, so the flush fails while its enable is low.
     - moderate
     - No spare clock gate. A new enable is made by a spare flop that holds through a spare AOI or OAI, on its leaf's gate.
     - the spare map (``views/hampi_cpd_spares.tsv``), which lists no clock gate
