=============================
Hand-off views read back
=============================

The hand-off views of the route-4 database were built with ``make views`` and each was read back once, in fresh tool sessions, with a script kept outside the repository. This is a reading recorded once, not a committed check. The stand-alone constraints were read back twice: first from a generator that added the plain mean clock arrival to every budget, then from the committed one, which adds the early or late arrival of the block's reference register.

LEF, netlist, GDS and SPEF
==========================

.. code-block:: text

   class BLOCK, size 256.068 x 174.96 um (specification die 256.068 x 174.96)
   pins 183: 181 signal, 2 supply (VDD, VSS)
   pins by edge and layer: north M5 111, south M5 17, west M4 53
     aclk at x 128.988 um, clk at x 127.020 um (die middle 128.034)
   VDD POWER: 24 shapes on M7; M7 24 straps, width [0.544], pitch [10.8], x 4.56 to 252.96
   VSS GROUND: 24 shapes on M7; M7 24 straps, width [0.544], pitch [10.8], x 3.888 to 252.288
   metal obstruction extent 0.0 0.0 253.88 174.96 against the die 0 0 256.068 174.96
   netlist ports against LEF signal pins: 181 common, 0 only in netlist, 0 only in LEF, 0 with another direction
   hampi_cpd bounding box 0.000 0.000 256.068 174.960 um
   cells called 112, empty: ['fakeram7_2048x39', 'fakeregfile_128x64']
   M8 (80/0): no layer
   65310 *D_NET, 65481 nets in the netlist, 171 without parasitics; Found 171 unannotated drivers.

- Every signal pin lies on the side and layer of the pin table (specification, Pins), the scan pins in chain order from the west. The supply pins are the M7 straps of the power grid, and nothing is drawn on M8 or M9.
- The 171 nets without parasitics are drivers with no load (unread inputs and unloaded outputs of cells and macros).
- The metal obstructions end 2.19 um short of the east die edge. No block shape lies in that strip (the nearest is at x = 253.70 um).

Liberty
=======

Both views name the clocks ``clk`` and ``aclk``. Every input that the design reads has setup and hold arcs to its clock, ``rst_n`` and ``aresetn`` to both clocks, and every output that switches has a clock-to-output arc. The 33 ports without arcs are the unread inputs and constant outputs that the sign-off configuration lists, and ``scan_en``, which functional mode holds at 0. Every arc at FF is faster than its twin at SS, so the views were written one corner a session as intended.

The area attribute is 23,558.1 um2, which is the placed cell area and not the outline, and it is written without its semicolon, which OpenSTA reads. The supply pins appear as plain input pins. Through the Liberty view, with the hand-off constraints, the ports read better than flat timing of the netlist and SPEF: setup by +3.5 to +37.9 ps at SS and +1.8 to +20.9 ps at FF, hold by +6.8 to +24.0 ps at SS and +1.1 to +13.7 ps at FF.

Stand-alone constraints
=======================

Each of the four files reads without a message in a fresh session with the netlist and SPEF, and with the Liberty view in a wrapper. ``check_setup`` is clean on the netlist, and every port check that the block's SDC constrains (292 in functional mode, 294 in shift mode) is constrained by the hand-off file as well.

.. list-table::
   :header-rows: 1

   * - hand-off slack less the block's, per port
     - plain mean added
     - reference arrival added (committed)
   * - functional, SS
     - -23.4 to +23.4 ps
     - -0.001 to +0.001 ps
   * - functional, FF
     - -13.6 to +13.6 ps
     - -0.001 to +0.001 ps
   * - shift, SS
     - -23.4 to +23.4 ps
     - -0.002 to +0.001 ps
   * - shift, FF
     - -13.6 to +13.6 ps
     - -0.001 to +0.001 ps

With the plain mean the worst input hold at FF read +31.7 ps where the block has +20.8 ps, because the block's SDC counts a minimum delay from the early arrival of its reference register. The committed generator therefore adds that register's early arrival to a minimum delay and its late arrival to a maximum one, and the hand-off files now time every port as the block's sign-off does.

Misfits
=======

The reading ended with seven misfits, all recorded in the integration notes (Views): the metal obstructions stop short of the east edge, and in each Liberty view the area is not the outline, lacks its semicolon, and the supply pins are plain pins. Not read: the Liberty views in shift mode, which are not written, and the GDS of the macros, which the top supplies.
