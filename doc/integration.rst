==============================
Hampi-CPD integration notes
==============================

These notes are for the owner of the chip top. They give what the top must provide to Hampi-CPD and what the block assumes of its neighbours. The ports and registers are in the interface description (Hampi-CPD interface).

Views
=====

``make views`` writes the hand-off views from the final database into ``build/hampi_cpd/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``hampi_cpd.gds``
   * - abstract
     - ``hampi_cpd.lef``
   * - timing, SS and FF
     - ``hampi_cpd_SS.lib``, ``hampi_cpd_FF.lib``, each written in a session with one corner
   * - netlist
     - ``hampi_cpd.v``
   * - parasitics, SS and FF
     - ``hampi_cpd_SS.spef``, ``hampi_cpd_FF.spef``
   * - constraints
     - ``func.sdc``, ``scan_shift.sdc``

Every figure that rests on the SRAM macros is an estimate, because their Liberty views are typical only and carry a 10% derate.

Clocks
======

- ``aclk`` must be ``clk`` divided by two at the top, with its rising edges on every second rising edge of ``clk``. The block times the two clocks together and synchronizes nothing between them.
- Both clocks enter at the middle of the north edge. The top must balance the capture buffer and the AXI fabric to the block's mean insertion delay, which the final run reports for each clock and corner. The port budgets count from that mean arrival, so a neighbour whose launching flops are clocked at the same latency sees exactly the budgets below.
- Mean insertion delay on the extracted layout (run signoff-route-3, clock tree script): ``clk`` 278.8 ps at SS and 175.9 ps at FF, ``aclk`` 267.9 ps at SS and 159.9 ps at FF.
- ``scan_en`` also drives the test enable of every clock gate. It must be low in functional operation.

Ports
=====

.. list-table::
   :header-rows: 1

   * - ports
     - budget at the boundary
   * - ``smp_*``
     - arrive at most 400 ps after the ``clk`` edge
   * - ``st_*``
     - required at most 450 ps after the ``clk`` edge, driven straight from flops
   * - ``axi_*`` inputs and outputs
     - 1,100 ps of the 2,034 ps ``aclk`` period
   * - ``irq``
     - 1,000 ps on ``aclk``
   * - ``rst_n``, ``aresetn``
     - synchronous, from the top's reset synchronizers, 400 ps, at least 4 ``clk`` and 2 ``aclk`` cycles low
   * - ``scan_*``
     - 2,500 ps in and out at the 10 ns shift clock

Inputs are modelled as driven by a ``BUFx2_ASAP7_75t_L`` and outputs as loaded by 4 fF.

Hold at the inputs is checked with a minimum input delay of 0 ps from the mean clock arrival. The worst input hold margin is +2.9 ps at FF (``scan_in[5]``) and +15.6 ps at SS (``smp_valid``) (run signoff-route-3). The top must therefore launch no input earlier than the mean arrival, and should keep a few ps of its own hold margin on the sample and scan inputs, since flat timing of the top can read a block's internal hold a few ps worse than the block alone.

Power
=====

The block's supply pins are its M7 straps, 0.544 um wide, running north-south across the whole core in VDD and VSS pairs, one pair every 10.8 um. M8 and M9 are left empty for the top's grid. The block's static drop is judged with the feed points where an assumed top grid of horizontal M8 straps, VDD and VSS alternating every 10.8 um (a pitch of 21.6 um for each net), crosses the M7 pins of the same net (192 points for each net, listed by ``flow/feed_points.tcl`` in the sign-off configuration). A coarser top grid adds its own drop to the block's, and the 3% budget of each rail is shared between the two levels.

Floorplan
=========

The outline, macro places and pin sides are given in the specification (Hampi-CPD specification, Floorplan). The outline is fixed at RTL freeze. Samples enter on the west edge, so the capture buffer should abut it, and the AXI4-Lite fabric reaches the north edge.
