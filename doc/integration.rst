==============================
Hampi-CPD integration notes
==============================

These notes are for the owner of the chip top. They give what the top receives from Hampi-CPD, what it must provide, and what the block assumes of its neighbours. The ports and registers are in the interface description (Hampi-CPD interface). Every figure names its run in the run records. The figures are those of release 1.3, which adds spare cells to the database of release 1.2 (runs signoff-spare-3 and eco-spare-3). The ECO kept every pin, the outline and every start cell in place. It added 24 spare flops to clock leaves and rerouted the nets around its spares, so clock and timing figures moved by a few ps from release 1.2's. The map of the spares, for whoever makes a metal-only fix, is a view of its own (``hampi_cpd_spares.tsv``).

Views
=====

``make signoff`` writes the hand-off views from the final database of the release into ``build/hampi_cpd_spare/views`` (``make views`` alone writes them again) and reads them back (``make views-check``). The LEF, the Liberty views, the constraints and the spare map of the release are also committed in ``views/``, and the sign-off command checks that they equal the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``hampi_cpd.gds``
     - streamed from the final DEF with the kit's cell layouts
   * - abstract
     - ``hampi_cpd.lef``
     - ``write_abstract_lef``, then ``flow/views_lef.py`` covers the outline on M1 to M7
   * - timing, functional mode, SS and FF
     - ``hampi_cpd_SS.lib``, ``hampi_cpd_FF.lib``
     - ``write_timing_model`` for the arcs, with values from the block's own derated timing (``flow/views_arcs.py``), one session a mode and corner, then ``flow/views_liberty.py`` for the area and supplies
   * - timing, shift mode, SS and FF
     - ``hampi_cpd_scan_shift_SS.lib``, ``hampi_cpd_scan_shift_FF.lib``
     - the same, with ``scan_en`` timed to both clocks
   * - netlist
     - ``hampi_cpd.v``
     - final netlist, without fill, decap and taps
   * - parasitics, SS and FF
     - ``hampi_cpd_SS.spef``, ``hampi_cpd_FF.spef``
     - extracted once with the kit's single set of rules
   * - constraints, both modes, SS and FF
     - ``hampi_cpd_func_SS.sdc`` and so on
     - ``flow/handoff_sdc.tcl``, from the block's SDC with every budget resolved to a number
   * - spare map
     - ``hampi_cpd_spares.tsv``
     - ``eco/spare/spare_map.tcl``: each spare's type, threshold, centre, clock and gate of a flop, and the net that a fix starts from

The read-back holds the views to the specification and the netlist: the outline, every pin's side, layer and place (the scan pins in chain order), the obstructions over the whole outline on M1 to M7 with nothing on M8 or M9, the supply pins, the Liberty clocks, arcs, area and supply pins, the port coverage of the constraints, and every port's setup and hold slack through each Liberty view against flat timing with the same constraints. Each view lies within 0.002 ps of flat timing on every port (runs views-2 and eco-spare-3). The read-back does not route a top over the abstract. A trial top route over the abstract of release 1.0.1 was run once, outside the repository, and is not a committed check (run views-2, Not checked).

Notes on the views:

- The GDS holds empty cells for ``fakeram7_2048x39`` and ``fakeregfile_128x64``. The top supplies the macro layouts.
- The LEF covers the outline on M1 to M7 with obstructions. Each signal pin has an opening of its shape plus 0.072 um, open to the die edge, and each pair of supply straps one opening for the top's vias from M8. The top routes over the block on M8 and M9 only.
- The Liberty area is the outline (44,801.7 um2). VDD and VSS are ``pg_pin`` groups, and every signal pin names them as its related supplies. The netlist has no supply ports.
- Each arc counts from the pin as driven by a BUFx2_ASAP7_75t_L into the pin's load, as the hand-off constraints drive it. A top with other drivers sees up to about 1.7 ps of difference at SS (``axi_araddr[10]``, run views-2).
- Check arcs carry the block's derates, so the top must not derate the view's setup and hold arcs again. Delay arcs are written without them and take the top's derates. Each clock-to-output arc has a late and an early twin, the early one with ``min_delay_flag`` and ``sdf_cond "early"``. Only OpenSTA has read the views.
- A top reads the views of one mode a session. A functional and a shift view loaded together give STA-1111 warnings for the ``scan_en`` arcs, which only the shift views have.

Constraints
-----------

The block's own SDC (``constraints/func.sdc``, ``constraints/scan_shift.sdc``) sources a helper of the sign-off tool and counts each port budget from a register near the mean clock arrival at that corner, from its early arrival for a minimum delay and its late arrival for a maximum one. The top has neither the helper nor the block's registers, so the hand-off files give each budget against the clock at the block's clock port, with that arrival at that corner added to an input delay and taken from an output delay. They are read with the top's own clock arrival at the block's pins, and nothing is added for the tree inside the block. Read back on the netlist and SPEF, they give every port the block's own slack within 0.002 ps (run views-1), and the same files with the Liberty views give flat timing's slack within 0.002 ps (run views-2). The top reads a mode's file of the corner that it times, with the Liberty view of the same mode and corner.

Clocks
======

``aclk`` must be ``clk`` divided by two at the top, with its rising edges on every second rising edge of ``clk``. The block times the two clocks together and synchronizes nothing between them. Both clocks enter at the middle of the north edge.

The port budgets count from the mean clock arrival at the registers. The top must balance the capture buffer and the AXI fabric to these means, and then a neighbour sees exactly the budgets below (run signoff-spare-3):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 258.3 ps
     - 197.9 ps
     - 163.9 ps
   * - ``aclk``
     - 253.4 ps
     - 189.1 ps
     - 152.2 ps

The block also times its own register paths between the two clocks (the start and done toggles with their copies, the held configuration and results, BUSY and the status flags) with the edges of both clocks at time 0 at their pins. Their worst slacks in functional mode, after the block's uncertainty of 30 ps for setup and 8 ps for hold, are (run crossing-1):

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints, setup and hold
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``clk`` to ``aclk``
     - 225, 229
     - +296.2 ps
     - +58.2 ps
     - +661.6 ps
     - +21.1 ps
   * - ``aclk`` to ``clk``
     - 18, 18
     - +480.7 ps
     - +84.2 ps
     - +729.0 ps
     - +23.7 ps

An ``aclk`` edge that reaches its pin late adds to the setup of the ``clk``-to-``aclk`` paths and takes from their hold, and the reverse holds for the ``aclk``-to-``clk`` paths. The rising edge of ``aclk`` may therefore reach its pin at most 21.1 ps after that of ``clk`` and at most 23.7 ps before it at FF, and 58.2 ps after or 84.2 ps before it at SS. Both FF figures are hold slacks. The balance asked above brings ``aclk`` to its pin 4.9 ps after ``clk`` at SS and 11.8 ps after it at FF (from the unrounded means), which lies inside the bound, by 9.4 ps at FF. TT was not timed. The Liberty views model port arcs only, so they carry none of these paths and nothing that ties the ``clk`` pin to the ``aclk`` pin, and a top signed off on the views alone cannot see a miss on them. A miss would lose or double a START or done event. The top's sign-off must therefore time the block flat with these paths at SS and FF, or check the skew between its ``clk`` and ``aclk`` pins against the bound above at each corner. ``make crossing-report`` writes these figures from the release database (``flow/crossing_report.tcl``, one corner a session).

Insertion delay and skew at the register clock pins, from the clock tree script on the extracted layout (run eco-spare-3):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - shortest
     - longest
     - skew
   * - ``clk``, SS
     - 7,130
     - 241.1 ps
     - 301.3 ps
     - 60.2 ps
   * - ``clk``, FF
     - 7,130
     - 145.9 ps
     - 197.1 ps
     - 51.2 ps
   * - ``aclk``, SS
     - 322
     - 265.6 ps
     - 281.9 ps
     - 16.3 ps
   * - ``aclk``, FF
     - 322
     - 157.1 ps
     - 170.2 ps
     - 13.1 ps

The script's mean of the slow arrivals puts ``aclk`` 7.5 ps before ``clk`` at SS and 13.8 ps before it at FF. The registers of the peak units hang on leaves whose buffers lie east of the first pair of bin-sum banks (run eco-total-3). One of those leaves took a spare flop and was routed again in release 1.3, and its farthest register now has 57.3 ps of clock slew at TT against 60 ps (run signoff-spare-3), the worst of the block.

The running sum of each moving-sum unit is the one single-cycle loop of the datapath. Its worst slack is +271.6 ps at SS (run eco-spare-3, loop slack script), as in releases 1.1 and 1.2. It was +458.9 ps before the threshold swap of release 1.1, which slowed the loop's cells with the rest.

Ports
=====

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the boundary
     - worst hold at FF
     - worst hold at SS
   * - ``smp_*``
     - ``clk``
     - arrive at most 400 ps after the edge
     - +32.6 ps
     - +82.8 ps
   * - ``st_*``
     - ``clk``
     - required at most 450 ps after the edge, driven from flops
     - +97.6 ps
     - +186.7 ps
   * - ``axi_*`` inputs and outputs
     - ``aclk``
     - 1,100 ps of the 2,034.5 ps period
     - +26.8 ps
     - +56.8 ps
   * - ``irq``
     - ``aclk``
     - 1,000 ps
     - +56.4 ps
     - +131.3 ps
   * - ``rst_n``
     - ``clk``
     - 400 ps
     - +33.1 ps
     - +59.3 ps
   * - ``aresetn``
     - ``aclk``
     - 400 ps
     - +45.4 ps
     - +116.7 ps
   * - ``scan_in[6:0]``
     - ``clk``
     - 400 ps in functional mode, 2,500 ps in shift mode
     - +23.9 ps
     - +85.4 ps
   * - ``scan_in[7]``
     - ``aclk``
     - as above
     - +39.8 ps
     - +85.7 ps
   * - ``scan_en``
     - ``clk``
     - 2,500 ps in shift mode, held low in functional mode
     - +24.7 ps
     - +66.9 ps
   * - ``scan_out``
     - clock of the chain
     - 450 ps in functional mode, 2,500 ps in shift mode
     - +54.6 ps
     - +121.5 ps

Inputs are modelled as driven by a ``BUFx2_ASAP7_75t_L`` and outputs as loaded by 4 fF. Hold is checked with a minimum input delay of 0 ps from the mean arrival, and every input keeps at least 23.9 ps at FF in both modes. The hold columns are the worst of both modes in the read-back of the views in ``make views-check`` (run release-1.3), which agrees with flat timing of the hand-off constraints within 0.002 ps. Outputs keep at least 54.6 ps of hold at FF against a minimum output delay of 0 ps. The block's thinnest hold margin, +14.0 ps at FF, lies inside it (run signoff-spare-3). Flat timing of a top can read a block's internal hold a few ps worse than the block alone, so the top should time the block flat at least once.

Resets
======

Both resets are synchronous and active low, and come from the top's reset synchronizers on their own clocks. ``rst_n`` must be low for at least 4 ``clk`` cycles, and ``aresetn`` for at least 2 ``aclk`` cycles. Either may be asserted alone, in any order. ``rst_n`` alone stops a search and keeps the registers readable; ``aresetn`` alone clears the registers and aborts a search with no done event. Release in any order is safe, because each reset is flopped into the other domain and clears every crossing toggle while either is low. The specification (Resets and clocks) gives the effect of each.

Scan
====

The block has eight scan chains of SDFH flops, stitched by location, shifted at 100 MHz on both clocks with edges aligned. ``scan_en`` high selects shift, and it also opens every clock gate through its test enable. It must be low in functional operation.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ports
   * - 0
     - ``clk``
     - 1,000
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1
     - ``clk``
     - 1,001
     - ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - ``clk``
     - 1,003
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3
     - ``clk``
     - 1,004
     - ``scan_in[3]``, ``scan_out[3]``
   * - 4
     - ``clk``
     - 1,000
     - ``scan_in[4]``, ``scan_out[4]``
   * - 5
     - ``clk``
     - 1,003
     - ``scan_in[5]``, ``scan_out[5]``
   * - 6
     - ``clk``
     - 1,105
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``aclk``
     - 322
     - ``scan_in[7]``, ``scan_out[7]``

Each flop inverts the shifted bit, since SDFH has only a QN output, so a chain inverts as many times as it has flops (odd for chains 1, 2, 5 and 6). Release 1.2 added the 93 new registers of the peak units to chain 6 and the 93 copies on ``aclk`` to chain 7, each as one link next to them. Release 1.3 added its 24 spare flops, each after a register of its own leaf: 3 to chain 2, 3 to chain 3, 2 to chain 5, 11 to chain 6 and 5 to chain 7. No chain crosses a clock or needs a lockup latch. The tester switches ``scan_en`` between the last shift edge and the capture edge within 2,500 ps of the ``clk`` edge. In shift mode its tree meets setup by 4.42 ns at SS (run signoff-spare-3) and hold by 24.7 ps at FF (run release-1.3, ``make views-check``). The chain lengths are written to ``scan_chains.txt`` in the build folder, and the scan flush script shifts a pattern through every chain of the final netlist.

Power
=====

The block's supply pins are its M7 straps, 0.544 um wide, running north-south across the whole core in VDD and VSS pairs, 24 of each at a pitch of 10.8 um. M8 and M9 are left empty for the top's grid. The block's static drop is judged with the feed points where an assumed top grid of horizontal M8 straps, VDD and VSS alternating every 10.8 um (a pitch of 21.6 um for each net), crosses the M7 pins of the same net (192 points for each net, listed by ``flow/feed_points.tcl`` in the sign-off configuration). On that grid the block drops 1.64% at most (run signoff-spare-3). The 3% budget of each rail is shared between the two levels, so the top's grid down to these points may drop 1.36% at most.

The block takes 86.00 mW at TT on the bench workload (a search at P = 4 with both clocks at speed), 56.51 mW of it in the macros (run signoff-spare-3). Leakage is 1.175 mW at TT, and the standard cells leak 171.8 uW at SS and 100 C, static, of which the spares leak 2.16 uW (run eco-spare-3). 62,373 of the 68,087 cells are RVT and one is SLVT. The macro figures come from their typical Liberty views, and glitch power is left out.

Floorplan
=========

The die is 256.068 x 174.96 um and is fixed since the RTL freeze (specification, Outline). Samples enter on the west edge on M4 (``smp_*``, ``st_*``), so the capture buffer should abut it. The AXI4-Lite ports, the resets, ``irq`` and both clocks are on the north edge on M5, west of the bank band, and the scan ports on the south edge on M5. The east edge has no pins. The core is 1.48:1 where about 1.6:1 was asked, which is listed as an open miss.

Estimates
=========

- Every path into or out of the SRAM macros rests on their typical views with a 10% derate, at every corner.
- Power and drop rest on the same views and on the assumed M8 grid.
- One set of extraction rules serves both corners.
- DRC ran on 94 of the die's 468 windows, and no LVS deck exists for the kit (the sign-off tool traces the metal to the cell pins).
