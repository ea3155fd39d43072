==========================================
Register paths between clk and aclk
==========================================

The block times its paths between ``clk`` and ``aclk`` with both clocks' edges at time 0 at their pins, and the Liberty views carry none of them. This run reports their worst setup and hold slack on their own, so that the integration notes can give the skew that a top may leave between the two pins.

``flow/crossing_report.tcl`` reads a final database with the SPEF of one corner, the corner's Liberty files and ``constraints/func.sdc`` with the tree built, and finds every path launched by one clock and captured by the other. Paths from or to a port are left out, since the views carry them as port arcs. It ran once a corner, at SS and FF, on the databases of releases 1.0.1, 1.2 and 1.3 that the clean ``make signoff`` of commit ``192d3ef`` built (run release-1.3), with the script of the commit that adds it. ``make crossing-report`` runs it on the release database.

Release 1.3
===========

.. code-block:: text

   crossing_report: .../hampi_cpd_spare/final.odb at FF, functional mode, parasitics from .../hampi_cpd_spare/final_FF.spef
     clk  to aclk setup  225 endpoints  worst   661.6 ps  u_sequencer/hyp_enable[0]$_SDFFE_PN0P_/QN -> u_regs/total[22]$_SDFF_PN0_/D
     clk  to aclk hold   229 endpoints  worst    21.1 ps  u_sequencer/res_angle[27]$_SDFFCE_PN0P_/QN -> u_regs/angle[27]$_SDFF_PN0_/D
     aclk to clk  setup   18 endpoints  worst   729.0 ps  u_regs/start_toggle$_SDFFE_PP0P_/QN -> u_sequencer/u_clock_gate.u_icg/ENA
     aclk to clk  hold    18 endpoints  worst    23.7 ps  u_regs/cfg_hyp_en[0]$_SDFFE_PN0P_/QN -> u_sequencer/hyp_enable[0]$_SDFFE_PN0P_/D
   crossing_report: at FF aclk may reach its pin up to 21.1 ps after clk or 23.7 ps before it
   crossing_report: at SS aclk may reach its pin up to 58.2 ps after clk or 84.2 ps before it

The ``clk``-to-``aclk`` paths are the held results and status that the register unit copies when the done toggle differs from its copy, and the worst hold among them ends at a result bit of the angle. The ``aclk``-to-``clk`` paths are the start toggle and the held configuration into the sequencer. An ``aclk`` edge late at its pin takes from the hold of the first group and from the setup of the second, so the bound on a late ``aclk`` is the smaller of those two slacks, and the bound on an early one the smaller of the other two. At both corners the bounds are hold slacks.

.. list-table::
   :header-rows: 1

   * - release
     - ``clk`` to ``aclk``, setup SS / FF
     - ``clk`` to ``aclk``, hold SS / FF
     - ``aclk`` to ``clk``, setup SS / FF
     - ``aclk`` to ``clk``, hold SS / FF
     - ``aclk`` late / early at FF
   * - 1.0.1
     - +516.0 / +722.4 ps
     - +41.2 / +19.7 ps
     - +524.1 / +742.8 ps
     - +48.1 / +10.4 ps
     - 19.7 / 10.4 ps
   * - 1.2
     - +294.6 / +659.0 ps
     - +63.4 / +21.4 ps
     - +473.0 / +726.3 ps
     - +82.5 / +22.9 ps
     - 21.4 / 22.9 ps
   * - 1.3
     - +296.2 / +661.6 ps
     - +58.2 / +21.1 ps
     - +480.7 / +729.0 ps
     - +84.2 / +23.7 ps
     - 21.1 / 23.7 ps

Release 1.2 added the TOTAL_h copies on ``aclk`` (93 more ``clk``-to-``aclk`` setup endpoints), and their setup at SS now binds that group. The hold of the configuration paths into the sequencer rose from +10.4 to +22.9 ps at FF between releases 1.0.1 and 1.2. Its cause was not traced. The spares of release 1.3 moved each figure by 7.7 ps at most (setup of the start toggle at SS), and the bounds at FF by under 1 ps.

The integration notes ask the top to balance the capture buffer and the AXI fabric to the mean register arrivals of run signoff-spare-3, which brings ``aclk`` to its pin 4.9 ps after ``clk`` at SS and 11.8 ps after it at FF (163.93 against 152.17 ps). That lies inside the bound of release 1.3 at both corners, by 9.4 ps at FF.

Not checked
===========

- TT was not timed, nor shift mode, in which no chain crosses a clock.
- The script is a report and fails only when a corner has no register path in either direction. It sets no limit of its own, and no fault run was made, since the sign-off command already times these paths as part of the block.
- The bound counts only the block's own paths. A top's own paths between the two clocks, and any difference of its extraction from the block's, come on top of it.
