================================
Clock wires estimated as routed
================================

The first clean route (``runs/route-2.rst``) showed the clock tree 44 ps faster after extraction than its estimate at SS, with the skew grown from 47 to 68 ps. The tree is balanced on estimated wires, so the estimate must be close to the extracted layout, branch by branch.

Cause
=====

The flow estimated clock wires with M5's figures (``set_wire_rc -clock -layer M5``: 19.3 ohm/um and 0.172 fF/um). The routed clock nets run on M5 and M6 at twice the spacing, and the SPEF gave them about the same resistance with vias but 40% less capacitance:

.. code-block:: text

   net            routed    M5       M6       SPEF cap   SPEF res
   clk_root       258 um    129 um   128 um   25.0 fF    4476 ohm
   clk_group      159 um     62 um    95 um   17.0 fF    2975 ohm
   clk_group       71 um     33 um    36 um    7.6 fF    1662 ohm

The long trunk wires to the far branches (the correlators and moving sums in the south-west, up to 180 um from the pin) gained most, and those branches then arrived early against the padded ones near the pin. Estimating the same routed database with the wires of M6 and M7 still read 19 ps late on the mean.

Fix
===

Clock wires are estimated at 18.5 ohm/um and 0.105 fF/um in every stage after placement (``set_clock_wire_rc`` in ``flow/backend.tcl``). The balance, the repair and the stage reports use it. The flow then ran again from the second placement (``runs/place-2.rst``), with the padding nets and the tree builder's clock gate clone renamed so that the SPEF reads back whole.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - M5 figures: estimate
     - M5 figures: extracted
     - calibrated: estimate
     - calibrated: extracted
   * - ``clk`` min / mean / max
     - 302 / 325 / 348 ps
     - 240 / 281 / 308 ps
     - 246 / 276 / 290 ps
     - 241 / 279 / 298 ps
   * - ``clk`` skew
     - 46.6 ps
     - 67.9 ps
     - 44.2 ps
     - 58.0 ps
   * - ``aclk`` min / mean / max
     - 303 / 318 / 342 ps
     - 290 / 304 / 324 ps
     - 261 / 266 / 272 ps
     - 264 / 268 / 272 ps
   * - ``aclk`` minus ``clk``
     - -7.6 ps
     - +22.4 ps
     - -10.0 ps
     - -10.9 ps

The first two columns are the first placement, the last two the second. With the calibrated wires the mean moved by 3 ps from estimate to extraction, where it had moved by 44. At FF the extracted figures are ``clk`` 145 / 176 / 195 ps with 49.8 ps of skew, and ``aclk`` 16 ps before ``clk``. Both corners pass the clock tree script with 52 ps of insertion and 22 ps of skew to spare at SS.

Not checked
===========

- The skew still grows by 14 ps from estimate to extraction. The latest registers are in the ``g_hypothesis[1]`` CORDIC and the earliest in the moving sum of hypothesis 2, and which branch moves has not been traced.
- The figures were fitted on one routed layout. A floorplan change that moves the clock gates far from where they are now should be checked against its own SPEF.
