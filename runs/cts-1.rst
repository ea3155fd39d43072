==============================
Clock tree, first four builds
==============================

The clock tree stage was brought up on a copy of the placed database of the first placement run (``runs/place-1.rst``). Each build below ran ``flow/cts.tcl`` from that database with both corners loaded. The figures were measured as ``checks/clock_tree.tcl`` measures them, one corner a session and macro clock pins included, but with clock wires estimated at M5's resistance and capacitance, as the flow estimates them. The script itself estimates clock wires at the platform's 51 ohm/um until a SPEF exists, which is reported separately below.

Stock tree
==========

The tree builder (TritonCTS) took the 19 clock gates as macro sinks of a tree of its own and padded every gate with delay buffers to the slowest one:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 19 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3 sinks.
   [INFO CTS-0036]  inserted 30 delay buffers

The latest register was 405 ps from the clock port at SS. Its path showed three causes. The SDC drives the port with a ``BUFx2``, which took 71 to 82 ps into 23 fF of wire, since the tree's root buffer sat at the centre of the clock gates, 108 um from the pin. The root then went on through two more levels before the gates, so that the far gates (the moving sums and correlators in the south-west) saw 220 um of wire where 130 um would do. Below each gate the trees were balanced well (358 to 405 ps). The ``aclk`` tree, a fifth of the size, arrived 156 ps before ``clk``.

With both corners loaded, the tree builder also stopped on its dummy loads (``[ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL``), even with only the LVT inverters allowed. The flow now builds with ``-dont_use_dummy_load``.

Fixes
=====

- A ``BUFx12`` at each clock pin took the wire off the port's driver (build 2).
- The top level is built again by the flow (build 3). Everything between the port and the clock gates, or the leaf buffers of ungated registers, is removed. A ``BUFx16f`` at the pin drives one ``BUFx16f`` for each group of about five targets, grouped by location. Each target is then padded with ``BUFx4`` cells until it comes within a tolerance of the slowest target, which brings ``aclk`` to ``clk``'s mean as well.
- The macro clock pins are hung on their own branch one level above the nearest leaf, each through a ``BUFx12f`` beside the pin, and padded like the other targets (build 4). In build 3 they hung on the leaf's feed and were the latest sinks, up to 354 ps.
- Delay that every target of a clock lacks goes in once between the port and its pin buffer (4 buffers on ``aclk``), and a target is padded only while it lacks more than 15 ps (build 4). With a tolerance of 10 ps, one ``BUFx4`` (20 to 25 ps) took several gates past the slowest target, and the padding in front of each ``aclk`` leaf cost 133 buffers.

Results
=======

Insertion delay as min, mean and max in ps, with skew, at each corner:

.. list-table::
   :header-rows: 1

   * - figure
     - 1: stock tree
     - 2: pin buffer
     - 3: own top level
     - 4: macros balanced
   * - ``clk`` at SS
     - 358 / 378 / 405, skew 48
     - 321 / 345 / 377, skew 56
     - 293 / 325 / 354, skew 61
     - 302 / 325 / 348, skew 47
   * - ``aclk`` at SS
     - 208 / 222 / 237, skew 29
     - 325 / 337 / 356, skew 31
     - 308 / 321 / 342, skew 34
     - 303 / 318 / 342, skew 39
   * - ``aclk`` minus ``clk`` at SS
     - -156
     - -8
     - -5
     - -8
   * - ``clk`` at FF
     - 211 / 221 / 240, skew 29
     - 199 / 213 / 244, skew 45
     - 186 / 208 / 231, skew 45
     - 187 / 209 / 232, skew 46
   * - ``aclk`` at FF
     - 119 / 127 / 137, skew 18
     - 192 / 201 / 217, skew 25
     - 183 / 191 / 206, skew 23
     - 180 / 190 / 208, skew 28
   * - ``aclk`` minus ``clk`` at FF
     - -94
     - -12
     - -17
     - -19
   * - padding buffers
     -
     -
     - 133
     - 102
   * - setup at SS, hold at FF after repair
     -
     - +12.7 / -2.3 ps
     - +14.7 / -2.3 ps
     - +11.7 / +4.0 ps
   * - hold buffers
     -
     - 1,742
     - 1,917
     - 1,730

Build 1 is before the macro clock pins were hung again, so its ``clk`` counts 7,011 sinks against 7,025 later. Build 4 passes the clock tree script's limits at both corners on these estimates, with 1.7 ps to spare on insertion at SS. SLVT stays at 0%, and the hold margin was 12 ps.

What is open
============

- With the platform's 51 ohm/um for clock wires, which is how ``checks/clock_tree.tcl`` runs without a SPEF, build 4 reads 349 / 390 / 448 ps at SS with 99 ps of skew, and the latest sink is the write clock of the fourth delay-line stage. That figure rests on a wire model 2.6 times M5's. The extracted layout decides, and ``make clock-tree`` runs the script with the SPEF of each corner.
- 1.7 ps of margin at SS is too little for the routed layout. The slowest branches are the two correlators (523 registers each, 178 um of trunk from the pin) and the moving sums. A critical branch was given a feed of its own in one trial, and the slower port net then delayed every other branch by up to 90 ps, so that change was dropped.
- OpenSTA's ``report_clock_skew`` counts the clock gates' pins as sinks and reads 214 ps on ``clk``. The clock tree script counts registers and macro clock pins only.
