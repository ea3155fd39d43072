===========================================
Fixed outline, hold at the ports, scan_en
===========================================

Run route-4 rebuilt the block from the clock tree of run route-3 with three changes, and was signed off as run signoff-route-4. Its database is the one that the clean run of the release rebuilds.

Fixed outline
=============

The floorplan script derived the die from the netlist's cell area on every run, so any change to synthesis would have moved the die, the pins, the grid and every stage after them. It now holds the frozen die and core as numbers (specification, Outline) and reports the utilization that results. The new floorplan database is the same as route-3's, byte for byte.

.. code-block:: text

   cells 8070.0 um2, macros 14952.4 um2, core 251.748 x 170.640 um, aspect 1.48, utilization 53.6% before taps
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 256.068 174.960 ) um

Hold at the ports
=================

In run signoff-route-3 the worst input hold slack at FF was +2.9 ps (``scan_in[5]``), where the flow's repair had asked for 12 ps and its own report read +14.6 ps on the same path. The path was compared in the flow's session at global route with a session of FF alone on the extracted layout.

.. code-block:: text

   flow, global route estimate    reference 186.0 ps  capture 213.9 ps  data 55.5 ps  slack 14.6 ps
   sign-off, extracted            reference 149.5 ps  capture 182.8 ps  data 48.9 ps  slack  2.9 ps

Two causes account for the 11.7 ps.

- Wire capacitance. The platform's layer figures put a sample of 13,027 nets at 1.46 times their extracted wire capacitance, and the short nets of hold paths (under 0.5 fF extracted) at 2.1 times (0.31 against 0.15 fF on average). Data paths were therefore slow in the estimate, 6.6 ps on this path. The flow now uses half the platform's capacitance at FF from global route on. At SS it keeps the platform's figures, so setup repair sees the same wires as before.
- Reference register. The port budgets count from the register nearest the mean clock arrival. With SS and FF loaded, the flow took the register nearest both means, whose arrival at FF lay 8.7 ps later than that of the register which a session of FF alone takes, so the flow launched every input later than sign-off does. The flow now picks the register at FF, and picks it again once the global routes are estimated.

With both fixes the estimate at global route read the old database's ``scan_in[5]`` path at +3.7 ps against +2.9 ps extracted. The specification also asks for 10 ps at every input port (specification, Constraints), so from global route on the flow takes every input's hold budget 10 ps early and repairs with its usual margin on top. The repair at global route added 728 hold buffers where route-3 had added 384.

.. code-block:: text

   8_groute: setup SS wns 6.4 tns 0.0, hold FF wns -12.5 tns -267.8, hold SS wns 5.4, cells 64149, SLVT 0.0% (before repair)
   [INFO RSZ-0032] Inserted 728 hold buffers.
   8_groute: setup SS wns 6.4 tns 0.0, hold FF wns 10.9 tns 0.0, hold SS wns 17.8, cells 64877, SLVT 0.0%
   [INFO DRT-0199]   Number of violations = 0.
   final: setup SS wns 56.4 tns 0.0, hold FF wns 8.8 tns 0.0, hold SS wns 31.7, cells 64877, SLVT 0.0%

The flow's report times the inputs 10 ps early, so its hold figures are 10 ps below the real ones on port paths.

scan_en in shift mode
=====================

Shift mode held ``scan_en`` at 1, so its tree was never timed. It is now an input on ``clk`` with the budget of a scan input (0 to 2,500 ps) in ``constraints/scan_shift.sdc``, and the flow gives it the same hold budget. On route-3 the new constraint found +0.25 ps of hold at FF, at flops that the port buffer drives directly. On route-4 it has +23.8 ps. Setup of the ``scan_en`` tree is +5.15 ns at SS. The ``scan_en`` net is a chain of 13 placement buffers, up to 1.36 ns long at SS, which the 10 ns shift period allows.

Results
=======

Worst hold slack from the input ports on the extracted layout, one corner a session, in functional and shift mode (equal except for ``scan_en``):

.. list-table::
   :header-rows: 1

   * - inputs
     - route-3, FF
     - route-4, FF
     - route-3, SS
     - route-4, SS
   * - ``smp_*``
     - +11.7 ps
     - +26.9 ps
     - +15.6 ps
     - +68.6 ps
   * - ``axi_*``
     - +3.3 ps
     - +22.2 ps
     - +23.0 ps
     - +59.5 ps
   * - ``rst_n``
     - +31.4 ps
     - +29.3 ps
     - +55.7 ps
     - +51.6 ps
   * - ``aresetn``
     - +17.6 ps
     - +32.6 ps
     - +60.9 ps
     - +88.3 ps
   * - ``scan_in[6:0]``
     - +2.9 ps
     - +20.8 ps
     - +30.6 ps
     - +74.3 ps
   * - ``scan_in[7]``
     - +15.0 ps
     - +36.8 ps
     - +19.2 ps
     - +79.9 ps
   * - ``scan_en``, shift mode
     - +0.25 ps
     - +23.8 ps
     - +16.0 ps
     - +60.0 ps

Sign-off figures of the two databases (runs signoff-route-3 and signoff-route-4):

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - worst setup, SS
     - +52.6 ps
     - +56.4 ps
   * - worst hold, FF
     - +2.9 ps
     - +10.2 ps
   * - worst hold, TT and SS
     - +10.2 and +15.6 ps
     - +18.5 and +31.7 ps
   * - scan shift setup, SS
     - +7.26 ns
     - +5.15 ns (``scan_en``)
   * - timed endpoints
     - 29,984
     - 37,232
   * - cells routed
     - 64,533
     - 64,877
   * - power, workload at TT
     - 87.26 mW
     - 87.32 mW
   * - wire length
     - 273,912 um
     - 274,523 um

The port figures come from sessions like sign-off's (one corner, the final database and its SPEF, the committed SDC) and list every input. The worst hold at FF, +10.2 ps, is now inside the block. Sign-off times 7,248 more endpoints than before, since shift mode no longer cuts the functional paths by case analysis. Not checked in this run: the effect of the FF wire setting on the clock tree stage, which keeps the platform's figures at both corners.
