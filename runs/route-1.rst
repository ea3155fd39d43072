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

To read the markers, the global route of build 4 was routed (same rule) for two iterations and kept the router's report. Two thirds of the markers are of one kind, on M5, and all of them sit on clock nets, most on the leaf nets:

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

Twice the width is not a legal width. The technology LEF allows only the widths of a table on each of these layers (``LEF58_WIDTHTABLE``: 24, 120, 216 nm and up on M5, and 32, 160, 288 nm and up on M6 and M7), and it gives them a rectangles-only rule (``LEF58_RECTONLY``). A 48 nm wire on M5 and its joints with the 24 nm enclosures of ``VIA45`` and ``VIA56`` are reported as Rect Only, and the router cannot repair them under the rule it was given. Every leaf net climbs from its flops' M1 pins to M5, so there are thousands of them. The other kinds are the usual first-iteration markers on M2 and M3.

Fix
===

The clock rule keeps twice the spacing on M5 to M7 and drops the double width (``create_ndr -name clock_spacing -spacing {M5:M7 *2}`` in ``flow/cts.tcl``). The next legal widths (120 nm on M5, 160 nm on M6 and M7) are five times the minimum.

.. list-table::
   :header-rows: 1

   * - figure
     - double width and spacing
     - double spacing
   * - markers after iteration 1
     - 7,675 (5,250 Rect Only)
     - 1,846
   * - markers at the end
     - 7,509 when stopped
     - 0 after seven iterations (``runs/route-2.rst``)

Not checked
===========

- The stopped run wrote no routed database, so the clock tree was not extracted with this rule.
- A rule with the next legal widths (120 nm on M5, 160 nm on M6 and M7) was not tried.
