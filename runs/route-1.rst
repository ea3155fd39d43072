=========================================
First detailed route, double-width clocks
=========================================

The first detailed route ran ``flow/detail_route.tcl`` at 4 threads on the global route of clock tree build 2 (``runs/groute-1.rst``). Every clock net then carried a non-default rule of twice the width and twice the spacing on M5 to M7. Decap and filler had gone into every row before routing.

The run did not converge. It was stopped in its fourth iteration, with the markers barely falling:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21681.
   [INFO DRT-0199]   Number of violations = 7817.
   [INFO DRT-0199]   Number of violations = 7509.

Cause
=====

To read the markers, we routed the global route of build 4 (same rule) for two iterations and kept the router's report. Two thirds of the markers are of one kind, on M5, and all of them sit on clock nets, most on the leaf nets:

.. code-block:: text

   5250 violation type: Rect Only
    852 violation type: Lef58EolKeepOut
    808 violation type: Metal Spacing
    440 violation type: Recheck
    160 violation type: Lef58SpacingEndOfLine
    100 violation type: Short

   violation type: Rect Only
       srcs: net:clknet_3_7__leaf_g_hypothesis\[1\].u_moving_sum\/gclk
       bbox = (81.5040, 52.7250) - (81.5280, 52.7520) on Layer M5

The technology LEF gives M2 to M7 a rectangles-only rule (``LEF58_RECTONLY``). A 48 nm clock wire that meets the 24 nm enclosure of ``VIA45`` or ``VIA56`` leaves a notch, and the kit has no wider via for the router to use instead. Every leaf net climbs from its flops' M1 pins to M5, so there are thousands of such joints, and the router repairs none of them. The other kinds are the usual first-iteration markers on M2 and M3.

Fix
===

The clock rule keeps twice the spacing on M5 to M7 and drops the double width (``create_ndr -name clock_spacing -spacing {M5:M7 *2}`` in ``flow/cts.tcl``). The extraction rules have a single width for M5, so the extracted resistance of a wider clock wire would not have come out lower in any case.

.. list-table::
   :header-rows: 1

   * - figure
     - double width and spacing
     - double spacing
   * - markers after iteration 1
     - 7,675 (5,250 Rect Only)
     - see ``runs/route-2.rst``

Not checked
===========

- The stopped run wrote no routed database, so the clock tree was not extracted with this rule.
- No wider via was tried as part of the rule (``create_ndr -via``), since the LEF defines none between M4 and M7.
