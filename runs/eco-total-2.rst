=============================================================
Functional ECO for TOTAL_h (release 1.2), second routed ECO
=============================================================

The second routed ECO of release 1.2, made by ``make eco-total`` with the scripts of the commit that adds this record, on the database of release 1.1 (``build/hampi_cpd_vt/final.odb``, run vt-swap-1). The patch, the cones and the sweep are those of run eco-total-1 (the same 1,854 cone cells, 186 new and 32 changed registers, 347 swept gates), and that record describes them. This record gives what changed in the scripts after eco-total-1, and why, with the figures of each stage, and the sign-off of the result (run signoff-total-2).

What eco-total-1 left open, and its cause
=========================================

.. list-table::
   :header-rows: 1

   * - finding of eco-total-1
     - cause found
     - change
   * - setup at SS -278.8 ps on the totals' adders, where the ECO's own timing read +25.4 ps
     - the new nets were named with the ``eco_`` prefix ahead of the unit's path (``eco_u_regs/_0671_``), so no reader of the SPEF resolved them (STA-1650 on 1,842 new nets). The threshold plan then saw the adders with no wires and swapped 2,203 of their cells to RVT. With the same routed database read back under resolvable names, the session gave -278.8 ps, as the sign-off run did, and -14.5 ps once the new cells were LVT again
     - ``eco/total/cones.py`` puts the prefix on the leaf (``u_regs/eco__0671_``), as it does on cells. A read-back of the second ECO's SPEF finds every net.
   * - (same)
     - start nets whose pins changed kept their extracted parasitics in the placement session, which knew nothing of the new loads: ``u_lag_accum/_1046_``, an INVx1 ahead of an isolation buffer, read far less than the 9.4 fF and 148 ps of slew that it had routed
     - the placement session reads the start's SPEF without those nets (``eco/total/spef_without.py``, 272 nets), so they are estimated like the new ones. ``repair_design`` then stopped on ``u_regs/_0053_``, a start net that it would buffer ahead of an untouchable scan-out buffer (RSZ-3006); such a net is now held as it is and named in the log, and a start net that its new loads take over a slew or capacitance limit drives them through a branch buffer (none in this run)
   * - routing (21,838 minimum-area markers), DRC (1,449 M3 and 247 M2 corner spacing) and LVS (8 wires missing from the GDS)
     - the final stage extracted the routed database in the session that then wrote it, and extraction drops the router's patches
     - ``eco/total/eco_extract.tcl`` extracts in a session that writes no database; the finish stage reads its SPEF
   * - clock slew at TT 94.5 ps against 60 ps on 75 new registers
     - new registers joined the nearest leaf with room after placement, up to 70 um from the leaf's buffer in the channel between the first pair of banks
     - each peak unit spreads its 31 new registers over its four leaves in bit order, by the leaves' height, and each register is pulled towards its leaf's buffer in placement (run eco-total-2: 75 pins over became 8)
   * - hold at FF +3.1 ps on a start scan link into a peak register
     - the peak leaves clock later with the new registers on them
     - hold repair on the extracted database (fix stage, below)

The fix stage
=============

``eco/total/eco_fix.tcl`` mends the last misses of the routed ECO on the routed database, in two passes, each routed again by ``eco/total/eco_route.tcl`` (``ECO_STAGE=fix`` and ``hold``) and extracted in a session of its own:

- Pass ``fix``, on the extraction of the route: five start nets over the slew floor of 300 ps at SS, each a scan link or a CORDIC output rerouted around the new cells (the worst 333 ps, from an LVT driver), drive their one far load through a new BUFx4f beside the driver. New registers over the clock slew floor of 55 ps at SS move to the nearest leaf of their gate whose buffer is nearer and whose sinks are 10 ps under the floor, at most three to a leaf: five of the eight totals of hypothesis 2 on one leaf moved. Hold is then repaired with the changed nets estimated, with 15 ps (30 buffers).
- Pass ``hold``, on the extraction of the fix: the estimates of the changed leaves had read a scan link into ``g_hypothesis[2].u_peak/peak_value[14]`` about 11 ps too good, and it routed at +3.7 ps at FF. Hold is repaired on the extracted parasitics with the flow's 12 ps: one buffer.

The router reroutes the clock nets that the previous pass routed, whether or not they keep their guides (87 in the fix pass and 15 in the hold pass of a first trial of the two passes, all of them nets that held guides when the pass began). Without guides, a peak leaf that the hold pass rerouted in that trial went from 57.6 to 72.5 ps of slew at TT. In the passes of the fix, such clock nets now keep their guides, and the route record lists them as rerouted along them; no other net changed in either pass of the final trial.

A first trial of the fix pass used the incremental global router, which routes only nets that it already knows; the route of the placement stage had taken the guides of every untouched net, so the nets that had to be opened over the new buffers had none (the route stopped on ``u_lag_accum/_0140_``). The fix now opens those nets itself, removes the wires of every touched and opened net, and routes globally the nets without wires.

Stages
======

Placement (``eco/total/eco_place.tcl``), from its log:

.. code-block:: text

   eco:   74 s  start: setup SS wns 25.4 tns 0.0, hold FF wns 10.7 tns 0.0, hold SS wns 35.7, cells 64877, SLVT 0.0%
   eco:   79 s  1854 cone cells, 186 new registers, 32 changed registers, 2040 new nets
   eco:   79 s  347 cells swept
   eco:   81 s  145 start nets east of the new cells take an isolation buffer beside their driver
   eco:   81 s  g_hypothesis\[0\].u_peak/u_clock_gate.u_icg: 31 new registers spread over 4 leaves east of the new cells
   eco:   88 s  1832 new cells moved to squares with room
   eco:   89 s  9271 fill cells taken out around the new cells
   eco:   92 s  new registers on 28 leaves of their gates
   eco:   98 s  272 start nets gained loads
   eco:  140 s  patched: setup SS wns 25.4 tns 0.0, hold FF wns 0.7 tns 0.0, hold SS wns 24.2, cells 66739, SLVT 0.0%
   eco:  141 s  0 start nets over a limit with their new loads take a branch buffer
   eco:  145 s  1 start nets that repair_design would buffer ahead of untouchable loads keep their wiring: u_regs/_0053_
   eco:  177 s  repaired: setup SS wns 23.6 tns 0.0, hold FF wns 12.6 tns 0.0, hold SS wns 38.1, cells 66843, SLVT 0.0%

Route of the placement stage (``eco/total/eco_route.tcl``, eight threads):

.. code-block:: text

   eco route:    8 s  62752 routed nets hold their wires
   [INFO DRT-0199]   Number of violations = 5239.        (iteration 0, then 786, 541, 86, 19, 9, 9)
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 1623 s  detailed route: 0 violations
   eco route: 1623 s  2664 touched and 1860 opened nets routed, 935 other nets changed by the router

Fix pass and its route:

.. code-block:: text

   eco fix:   58 s  5 nets over the slew floor of 300.0 ps: g_hypothesis\[2\].u_cordic/_00959_, g_hypothesis\[2\].u_cordic/_00621_,
                    u_lag_accum/_0140_, u_lag_accum/_0138_, u_lag_accum/_0145_
   eco fix:   58 s  g_hypothesis\[2\].u_peak/total\[21\]$_SDFFCE_PP0P_: clock slew 74.2 ps, moves from clknet_2_3__leaf_... to clknet_2_0__leaf_...
                    (and total[18], total[16] to leaf 2_0, total[19], total[17] to leaf 2_1; total[20], [22], [23] stay)
   eco fix:   99 s  before hold repair: setup SS wns -5.7 tns -9.4, hold FF wns 5.3 tns 0.0, hold SS wns 36.6, cells 66848
   eco fix:  106 s  30 hold buffers: setup SS wns -5.7 tns -9.4, hold FF wns 15.0 tns 0.0, hold SS wns 39.2, cells 66878
   eco route:  939 s  72 touched and 77 opened nets routed, 89 other nets changed by the router

Hold pass and its route:

.. code-block:: text

   eco hold:   56 s  0 nets over the slew floor of 300.0 ps:
   eco hold:   95 s  before hold repair: setup SS wns -6.4 tns -6.4, hold FF wns 3.7 tns 0.0, hold SS wns 18.3, cells 66878
   eco hold:  103 s  1 hold buffers: setup SS wns -6.4 tns -6.4, hold FF wns 13.3 tns 0.0, hold SS wns 39.2, cells 66879
   eco route:  847 s  2 touched and 2 opened nets routed, 15 other nets changed by the router

The setup figures before the finish stage are those of the threshold plan's start: new cells LVT and start cells as in release 1.1. The finish stage (``eco/total/eco_finish.tcl``) then swaps new cells to RVT and returns start cells on paths under the setup floor to LVT:

.. code-block:: text

   floors: setup >= 25.0 ps at SS, hold >= 12.0 ps (func) and 12.0 ps (shift) at FF

   figure                           before      after
   setup SS, func (ps)                -6.4       25.3
   hold FF, func (ps)                 13.3       13.2
   hold SS, func (ps)                 39.2       39.2
   setup FF, func (ps)               273.8      273.9
   setup SS, shift (ps)             4445.8     4445.8
   hold FF, shift (ps)                13.2       13.2

   new LVT logic cells: 2214, swapped to RVT: 1814
   start cells back to LVT on paths under the setup floor: 101

Its session read the extraction of the last routed database with no unresolved net (no STA-1650).

Results
=======

``signoff run signoff/hampi_cpd_total.toml --record`` on the result (run signoff-total-2, with the views that ``make views`` built from it copied over the committed ones of release 1.1 for the run only, so that the rebuilt check compared them) gave SIGNOFF FAIL, with 29 checks passed and one failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rebuilt, lock, design, bench, coverage, mutants, gatesim, equiv, structure, crossings
     - pass; the patched bench passes its twelve runs on the patched RTL and both netlists, and the saturating arms are left out of coverage with their reasons
   * - frozen
     - pass, with only the 347 swept gates (placement) and the 186 new registers (clock tree) excepted
   * - placement, size, grid, macros, routing, DRC, LVS, parasitics, corners, power, IR
     - pass; DRC ran on 94 of 468 windows, and 0 markers in the judged rules
   * - slack, electrical, sdc, constrained, exceptions, goals
     - pass: setup at SS +25.0 ps, hold at FF +13.0 ps (goals +20 and +10 ps), no slew or capacitance over its limit
   * - clocks
     - fail: slew at TT 72.5 ps against 60 ps on the ten new registers of one leaf of the peak unit of hypothesis 2 (``clknet_2_1__leaf_g_hypothesis[2].u_peak/gclk``), ``total[0]`` to ``total[7]`` and the two registers that the fix pass moved onto it; every other new register is under 42 ps, 30.5 ps at the median

Figures of the run: ``power_mw`` 85.98 at TT, cell area 9,012 um2, 66,457 cells in the resynthesized netlist, 32,054 search cycles.

The project's scripts on the result (the commands of ``make own-checks``, ``make own-faults``, ``make eco-checks`` and ``make eco-faults``, run one by one, since the targets' prerequisites pointed at a trial under way in another folder) all passed, and each fault run failed as it must:

.. code-block:: text

   clock_tree: pass at SS, insertion up to 299.7 ps, skew clk 58.5 ps and aclk 14.4 ps, means -7.0 ps apart
   clock_tree: pass at FF, insertion up to 197.2 ps, skew clk 51.2 ps and aclk 12.8 ps, means -13.5 ps apart
   vt_share: pass, SLVT 0.0% of 66879 cells (limit 28%)             LVT 5,458 (8.2%), RVT 61,420 (91.8%)
   loop_slack: pass, worst running-sum loop slack 271.6 ps at SS
   scan_flush: pass, every chain of final.v passes its pattern in exactly its length (7414 flops)
   leakage: logic cells at SS, start 651.8 uW, ECO 168.8 uW, ratio 0.259 (limit 0.50)
   floorplan: OPEN: outline_aspect, core aspect 1.475 (listed in signoff/pending); utilization 54.0% (placed 56.2%)
   eco_power: pass, the new cells draw 0.1391 mW, 0.2227% of the report's 62.48 mW

Clock gates that gained registers, from ``checks/clock_tree.tcl`` with ``GATES`` on release 1.1 and on the ECO:

.. list-table::
   :header-rows: 1

   * - gate
     - sinks
     - SS: insertion min / mean / max, skew (ps)
     - FF: insertion min / mean / max, skew (ps)
   * - results gate (``aclk``), 1.1
     - 132
     - 263.8 / 268.5 / 272.7, 9.0
     - 155.8 / 160.2 / 164.3, 8.5
   * - results gate, ECO
     - 225
     - 267.4 / 275.0 / 280.0, 12.5
     - 157.3 / 164.6 / 170.0, 12.7
   * - peak gate 0, 1.1 / ECO
     - 31 / 62
     - 268.0 / 270.3 / 272.1, 4.1 / 273.6 / 278.7 / 282.7, 9.0
     - 167.2 / 169.2 / 170.8, 3.6 / 171.0 / 176.3 / 180.6, 9.6
   * - peak gate 1, 1.1 / ECO
     - 31 / 62
     - 262.7 / 264.9 / 267.1, 4.4 / 268.0 / 273.9 / 278.6, 10.6
     - 163.7 / 165.5 / 167.3, 3.6 / 166.6 / 172.5 / 178.0, 11.4
   * - peak gate 2, 1.1 / ECO
     - 31 / 62
     - 266.1 / 268.5 / 270.3, 4.2 / 272.2 / 279.9 / 292.9, 20.7
     - 165.9 / 167.9 / 169.5, 3.6 / 170.6 / 178.3 / 191.6, 21.0

New cells and their placement, from ``checks/eco_placement.tcl`` (picture ``runs/eco-total-2-region.png``):

.. code-block:: text

     group         cells   span x   span y     mean      max   farthest from its pins (um)
     hold_fix         31   212.17   113.94     0.86     7.47   hold6527
     isolation       145    84.56    71.28    17.04    52.61   eco_isolation_51
     read_data       506    18.47    39.96     2.92    15.32   u_regs/eco__1396_
     regs_total      318    23.33    41.85     3.83    18.05   u_regs/eco__1488_
     repair          104   199.48    78.84     2.44     9.60   rebuffer6402
     scan             24    18.52    35.37     2.09     7.45   eco_scan_enable_12
     slew_fix          5    88.02    21.33    17.49    42.59   eco_fix_1
     total_0         406    17.93    58.32     4.29    14.72   g_hypothesis[0].u_peak/eco__0971_
     total_1         405    18.58    51.03     4.24    14.36   g_hypothesis[1].u_peak/eco__0701_
     total_2         405    17.55    51.30     3.79    16.63   g_hypothesis[2].u_peak/eco__0801_
     group              um measure        longest new nets
     isolation      109.56 routed         eco_isolation_net_36

Cells added 2,349 and removed 347 (the ``[frozen]`` figures), no start cell moved; the start cells that changed are 101 threshold swaps from RVT back to LVT on paths under the setup floor. Nets rerouted: 2,664 touched and 1,860 opened by the route, 935 more changed by the router; 72 touched and 77 opened by the fix pass, with 89 clock nets rerouted along their guides; 2 and 2 by the hold pass, with 103 clock nets along their guides (``eco/rerouted_nets.tsv``, ``fix_rerouted_nets.tsv``, ``hold_rerouted_nets.tsv`` in the build folder).

Failed or not checked
=====================

- Clock slew at TT on one peak leaf of hypothesis 2 (72.5 ps against 60 ps). The placement pulls each new register of a peak unit towards its leaf's buffer with four times the weight of a pin; for hypothesis 2, whose leaves lie at two heights 13 um apart, the adder's carry chain drew the registers of the third leaf towards the first two, the fix pass moved two of them onto the first leaf, and that leaf's ten far registers depend on the route for their slew (57.6 ps in one trial, 72.5 ps in this one). Next: a stronger pull in placement, so that each register sits at its own leaf's height and the fix pass has nothing to move.
- The views of 1.2 were built and read back (``make views``, ``make views-check`` pass) but not committed, and ``make signoff`` is still release 1.1's; the clean ``make signoff`` and ``signoff run --release`` of 1.2 were not run.
- The main route stage and the placement stage were not run again after their scripts were refactored (procedures moved to ``eco/total/eco_common.tcl``, the route script given its ``ECO_STAGE``); the placement stage was run again in another folder and wrote the same database byte for byte. A clean ``make eco-total`` has not been run.
- The mutant check passed with seven survivors, which the run lists (in the peak and CORDIC clock gates' resets, a scan enable, an SRAM write enable, a delay-line slot count and a read-zero term of the lag accumulator); they were not analysed again in this run.
