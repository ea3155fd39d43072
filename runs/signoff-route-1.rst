==========================================
First sign-off of a routed database
==========================================

The first routed database with no router violations came from clock tree build 6 on the placement of run place-1, before the synthesis naming fix (run place-2), so it does not match the synthesized netlist of the committed flow. The sign-off command's timing, layout and deck groups ran on a copy of it (``--only timing,layout,decks``) to find every remaining miss before the first full run. Function and logic checks were left out, since they need the matching synthesized netlist.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 41 s
   ERROR power        0 of 1 items passed, 75 s
           error run: yosys exited with 1: final.v:65849: ERROR: Cannot add cell `\aclk_padding4388'
           because a signal with the same name was already created
   ERROR ir           0 of 1 items passed, 75 s
   FAIL  parasitics   0 of 3 items passed, 102 s
           fail SS: 101 of 65736 loaded nets have no or partial parasitics: clock_padding4489, ...
   PASS  electrical   13 of 13 items passed, 103 s
   FAIL  slack        32 of 36 items passed, 103 s
           fail hold/func/FF: -0.001359 ns, rst_n to u_regs/core_reset_copy$_DFF_P_/D
   PASS  corners, macros, lvs, exceptions, constrained, clocks, sdc, routing, drc
   figures: setup_slack_ns=0.036017 hold_slack_ns=-0.001359 wire_length_um=2.7069e+05

Findings
========

- The clock tree's padding buffers are inserted with the same prefix for the buffer and its output net, so an instance and a net can share a name (``aclk_padding4388``). The power check's netlist reader stops on it, the IR check depends on the power figure, and the 101 padding nets lose their parasitics because the SPEF names are ambiguous. The fix is distinct prefixes for buffers and nets in ``flow/cts.tcl``.
- One hold miss of 1.4 ps at FF (0.7 ps at SS) on ``rst_n`` into the ``aclk`` flop that copies it. The path starts at the port with no delay and is captured on the ``aclk`` tree. Hold repair did not see it, and the ECO stage takes it.
- Setup at SS is met with 36 ps to spare, the clock checks (slew at the clock pins, port registers near the mean arrival) pass, DRC finds nothing beyond the markers that stock blocks also show, and LVS traces every pin.

Not run: function and logic checks, power and IR (stopped as above), and the project's own scripts apart from the clock tree script at FF, which passed (``clk`` 145.9 / 177.3 / 192.7 ps, skew 46.8 ps; ``aclk`` skew 22.9 ps; means 3.2 ps apart).
