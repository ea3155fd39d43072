=============================================
Functional ECO for TOTAL_h (release 1.2)
=============================================

Release 1.2 adds TOTAL_h, the sum of each hypothesis's 3,840 bin sums at the end of pass 1, as a functional ECO on the routed database of release 1.1. ``make eco-total`` applies the patches of ``eco/total`` to a copy of the release sources, resynthesizes the copy with the unchanged synthesis script, and runs the ECO scripts on ``build/hampi_cpd_vt/final.odb``, writing into ``build/hampi_cpd_total``. The figures are from the run of the scripts as committed; earlier trials are described where they changed the scripts.

The patch
=========

``rtl.patch`` adds a 31-bit total to each peak unit, beside the running maximum: bin 0 of the last period restarts it, and every later bin adds one saturating sum a cycle, on the unit's own clock gate. The register unit loads a copy of each total with PEAK_h and ANGLE_h under the same gate, and reads it at 0x028 + 0x10 h. The crossing word is the peak unit's own register, which its closed clock gate holds from the end of pass 1 until the next search. An assertion in ``hcpd_peak``, left out of synthesis, checks that hold. The model, case generator and cases, bench, and the text of the specification and interface description are patched to match (verification notes, Release 1.2).

Cones
=====

.. code-block:: text

   cones: 9 units unchanged, changed: g_hypothesis[0].u_cordic, g_hypothesis[0].u_moving_sum, g_hypothesis[0].u_peak,
          g_hypothesis[1].u_cordic, g_hypothesis[1].u_peak, g_hypothesis[2].u_cordic, g_hypothesis[2].u_peak,
          u_correlator_256, u_correlator_512, u_regs
   cones: 186 new registers, 32 changed, 1854 cells in their cones, 269 boundary nets (12 ports)

The new registers are the three totals and their 93 copies on ``aclk``, and the changed ones are the 32 read data flops. A cone stops at registers, macros and ports, and at the gates of units whose netlist resynthesis left exactly as it was, among them ``u_lag_accum`` and ``u_sequencer``, which the database holds under the same names. The first trial stopped at registers only. It copied 72 inverters and buffers of ``u_lag_accum`` that already exist and hung each copy on a bin-sum flop's output, beside the existing one. The CORDICs, moving sums and correlators came out of resynthesis with other gates, though their RTL is unchanged, so they count as changed. No cone reaches them.

Copy, sweep and placement
=========================

``eco/total/eco_place.tcl`` creates the cone cells and new registers, gives the read data flops their new D, and removes every gate that then drives nothing: 347 gates of the old read multiplexer and their buffers, all in ``u_regs``. The new registers become SDFH scan flops of their drive.

The peak units sit in the 16 um channel between the first pair of bin-sum banks, with the read-modify-write flops of the bin sums, and the channel has no room for three 31-bit adders of about 400 cells each. The first placement put each new cell at the mean place of what it connects to. That split the adders between the channel and the rows west of the bank, so their carry chains crossed the bank several times (the new paths read -233 ps at SS with every net estimated from placement). New cells now go west of the banks, beside the register unit, so that each cone stays in one piece and only its inputs cross the bank. Each start net whose driver lies east of that line gets a BUFx4f beside its driver that drives the new loads alone (145 nets, mostly bin-sum and write-control outputs of ``u_lag_accum``). Without it, a routed trial loaded ``u_lag_accum/_1070_``, an INVx1, with 23.5 fF across the bank, and the start's own peak path through it fell from +25.4 to -132.4 ps.

The mean places crowd the new cells against that line. A placement of that kind routed slowly (2,592 violations still after six iterations, nearly all between rerouted nets), so each 4 um square now takes new cells up to 60% of the fill that it holds, from the bank westwards, and a cell whose square is full goes to the nearest square with room (1,550 cells moved). Fill within 3 um of each new cell is taken out, every start cell is locked, and the new cells are legalized. New registers join the nearest leaf of their unit's clock gate, with no leaf taking more than twice its sinks or 20. They are stitched by nearest neighbour into one link of a chain through their unit, and take scan enable in groups of eight from 24 new BUFx2, each fed from the scan enable net of the nearest start register. A first trial hung six new flops on one scan enable net, which broke the slew limit of 320 ps at SS (340 ps).

.. code-block:: text

   chain link g_hypothesis[0].u_peak/peak_value[6] -> g_hypothesis[0].u_peak/peak_value[5] takes 31 registers
   chain link g_hypothesis[1].u_peak/peak_bin[1] -> g_hypothesis[1].u_peak/peak_bin[4] takes 31 registers
   chain link g_hypothesis[2].u_peak/peak_value[8] -> g_hypothesis[2].u_peak/peak_value[7] takes 31 registers
   chain link u_regs/angle[1] -> u_regs/angle[10] takes 93 registers

Setup, slew and hold are then repaired on new cells, with SLVT barred and every start cell untouchable, and setup on new nets only. Setup is repaired with 40 ps to spare, because the start's nets keep their extracted parasitics in this session while the new nets are estimated from placement. Hold is repaired on new nets with 25 ps, then on any net with the flow's 12 ps: the new registers make their leaves later, which takes hold from the start's paths into their neighbours.

.. code-block:: text

   eco:  145 s  patched: setup SS wns 25.4 tns 0.0, hold FF wns 4.1 tns 0.0, hold SS wns 24.3, cells 66739, SLVT 0.0%
   [INFO RSZ-0032] Inserted 106 hold buffers.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco:  175 s  repaired: setup SS wns 25.4 tns 0.0, hold FF wns 12.6 tns 0.0, hold SS wns 38.1, cells 66853, SLVT 0.0%

Incremental routing
===================

The detailed router reroutes every net that has guides, and keeps the wires of a net without guides. The incremental global router, started in a session after the netlist was changed, routes only the nets that the start's guides know.

- A first trial gave the touched nets new guides in a later session and routed. Every net was rerouted (470,000 wires in track assignment against 35,000 later), and the new nets, unknown to the guides, were left without wires while the router reported no violation.
- A second trial held every untouched net as special wiring in a DEF copy. The router left 9,098 violations after four iterations, and the trial was stopped without finding why.
- A third trial removed the guides of untouched nets. Their wires stayed, but 341 violations stayed after nine iterations, 277 of them shorts between untouched nets' M2 wires and new cells, which sit on rows that held fill, where other nets' wires pass.
- The sign-off command's parasitics check on a routed trial then found 2,224 loaded nets without parasitics, all of them new, which showed the new nets unrouted.

So the placement session now starts the incremental global router before it changes the netlist and ends it after the last repair, which routes every new and changed net globally. ``eco/total/eco_route.tcl`` opens each untouched net whose M1 or M2 wiring lies over a new cell (``eco/total/open_nets.py``), removes the guides of every other net, checks that every touched net has guides, routes, fails if any touched net has no wires, and records why each net was rerouted in ``eco/rerouted_nets.tsv``:

.. code-block:: text

   eco route:    8 s  62703 routed nets hold their wires
   open_nets: 1921 untouched nets lie over the 2323 new cells on M1 or M2
   [INFO DRT-0199]   Number of violations = 5407.        (iteration 0, then 694, 415, 38, 7, 6, 6)
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 1585 s  detailed route: 0 violations
   eco route: 1585 s  2662 touched and 1921 opened nets routed, 933 other nets changed by the router

Placement of the new cells
==========================

From ``checks/eco_placement.tcl`` on the final database (2,323 new cells: 1,854 cone cells, 186 registers, 145 isolation buffers, 24 scan enable buffers and 114 repair and hold buffers). The picture ``runs/eco-total-1-region.png`` shows the region, with each group in its own colour.

.. code-block:: text

     group         cells   span x   span y     mean      max   farthest from its pins (um)
     isolation       145    84.29    71.28    16.78    52.61   eco_isolation_51
     read_data       506    15.88    43.74     1.78    24.64   u_regs/eco__1396_
     regs_total      318    22.73    52.11     3.95    19.40   g_hypothesis[1].u_peak/eco__0588_
     repair          114   199.48    80.73     2.55     6.16   hold6483
     scan             24    16.31    34.83     2.09     9.79   eco_scan_enable_21
     total_0         406    22.03    66.69     4.74    17.50   g_hypothesis[0].u_peak/eco__0861_
     total_1         405    22.90    58.59     5.71    18.31   g_hypothesis[1].u_peak/eco__0870_
     total_2         405    14.20    59.13     5.03    19.32   g_hypothesis[2].u_peak/eco__0801_
     group              um measure        longest new nets
     isolation      114.49 routed         eco_isolation_net_32

The longest new nets are the isolation branches that cross the first bank, up to 114.5 um routed.

Threshold plan and sign-off views
=================================

``eco/total/eco_finish.tcl`` times the routed ECO on its own extraction and swaps the new cells to RVT with the procedures and floors of ``flow/vt_swap.tcl`` (setup +25 ps at SS, hold no worse than the start, slew 300 ps, 10% of the capacitance limit left). Start cells on paths that fell under the setup floor go back from RVT to LVT, the same footprint and pins:

.. code-block:: text

   floors: setup >= 25.0 ps at SS, hold >= 1.4 ps (func) and 1.6 ps (shift) at FF
   
   figure                           before      after
   setup SS, func (ps)                 8.6       25.4
   hold FF, func (ps)                  1.5        3.1
   hold SS, func (ps)                 15.5       17.7
   setup FF, func (ps)               275.5      274.7
   setup SS, shift (ps)             4434.2     4434.2
   hold FF, shift (ps)                 1.7        1.7
   
   new LVT logic cells: 2209, swapped to RVT: 2203
   start cells back to LVT on paths under the setup floor: 125
     u_lag_accum/bin_sums\[49\]$_SDFF_PP1_ (SDFHx1_ASAP7_75t_R)

Results
=======

``signoff run signoff/hampi_cpd_total.toml`` on the routed ECO (run signoff-total-1, which also compared views that were not yet committed) gave SIGNOFF FAIL. What passed and what failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, bench, coverage, gate-level simulation
     - pass: 12 of 12 bench runs on the patched RTL and on both netlists, the saturating arms excluded with their reasons
   * - equiv, structure, crossings, frozen
     - pass; ``[frozen]`` finds only the 347 swept gates and the 186 new registers
   * - placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power, ir
     - pass
   * - slack
     - fail: setup at SS -278.8 ps, ``u_lag_accum/bin_sums[21]`` to ``g_hypothesis[1].u_peak/total[17]``, 93 endpoints (the totals) miss
   * - clocks
     - fail: slew at TT 94.5 ps against 60 ps at the clock pins of new registers, 75 pins
   * - electrical
     - fail: slew at SS up to 341 ps against 320 ps on 10 pins of rerouted nets
   * - routing
     - fail: 21,838 minimum-area markers on M2 and more on M3 to M5, and corner-spacing markers, on nets all over the block
   * - lvs, drc
     - fail: 8 wires or vias of the database on M2 are missing from the GDS; DRC finds 1,449 M3 and 247 M2 corner-to-corner spacing markers and one M2 spacing marker, in and around the ECO's region

The ECO's own timing read +25.4 ps of setup and +3.1 ps of hold at FF (final report), far from the sign-off run's -278.8 ps. Its in-session timing did not see the parasitics of the new nets: the database keeps the units' hierarchy, while the ECO created its cells and nets at the top with the units' path in their names, so the SPEF names of those nets (``eco_g_hypothesis\[1\].u_peak/_0128_``) were not found when read back (STA-1650, 2,002 warnings in the views' sessions). The sign-off command, which flattens the design, timed them.

The run was stopped before mutants and the last checks had run, so it has no verdict line. The routing markers are on nets that the ECO did not touch as much as on its own, and the sign-off command notes that no wire has a patch: ``eco_finish.tcl`` extracted the parasitics in the session that then wrote the database, and extraction drops the router's patches. The flow's own final stage writes the database before it extracts for that reason, and the threshold swap of release 1.1 read the start's SPEF instead of extracting. The missing GDS wires on M2 are likely the same loss.

The project's scripts that were run on the routed ECO (the commands of ``make eco-checks``, run one by one): the clock tree script at SS on release 1.1 and on the ECO, with the four clock gates that gained registers, the scan flush on the ECO's netlist, and the leakage script against release 1.0.1. All three passed. The placement script ran too (above). The power script and the fault runs were not run on this database, and the clock tree script was not run at FF.

.. list-table::
   :header-rows: 1

   * - at SS
     - release 1.1
     - ECO
   * - results gate (``aclk``): sinks, insertion min / mean / max, skew
     - 132, 263.8 / 268.5 / 272.7 ps, 9.0 ps
     - 225, 264.4 / 274.1 / 282.3 ps, 17.9 ps
   * - peak gate of hypothesis 0, 1, 2: sinks, skew
     - 31 each, 4.1 / 4.4 / 4.2 ps
     - 62 each, 28.7 / 31.1 / 23.7 ps
   * - peak gates, latest insertion
     - 272.1 / 267.1 / 270.3 ps
     - 299.7 / 296.0 / 293.9 ps
   * - ``clk``: insertion max, skew
     - 297.9 ps, 57.7 ps
     - 300.7 ps, 59.9 ps
   * - ``aclk``: insertion max, skew
     - 272.7 ps, 9.0 ps
     - 282.3 ps, 17.9 ps
   * - scan flush
     - 7,228 flops, chain 7: 224
     - 7,414 flops, chain 7: 317, every chain passes
   * - standard-cell leakage at SS against release 1.0.1
     - 161.1 uW (24.7%)
     - 165.2 uW (25.3%)

The peak gates' skew grew from about 4 to about 30 ps, because the new registers hang on the same leaves and make them later. That is within the limits, and it is the likely cause of the hold miss on the start's paths into the peak registers.

Failed or not checked
=====================

Release 1.2 is not signed off. What is open, with the cause where it was found:

- Setup at SS on the totals' adders (-278.8 ps). The adders sit west of the first bin-sum bank, so each path crosses the bank once, and the in-session repair never saw the new nets' parasitics (above). Next: create the new cells and nets inside their units' modules, so that the ECO's own timing reads them, and repair against that; if the crossing still does not fit the cycle, the adder's inputs need a register near the banks, which the RTL patch would have to add without changing the search time.
- Hold at FF (+3.1 ps on ``u_lag_accum/bin_sums[28]`` into ``g_hypothesis[2].u_peak/peak_value[14]``, a start path): the peak unit's leaves gained registers and clock later.
- Clock slew at TT on the leaves that gained up to eight registers (94.5 ps against 60 ps). Next: add registers to more leaves, or to leaves with room by slew, since the ``[frozen]`` clock tree may gain no buffer.
- Routing and LVS markers from the dropped patches. Next: extract in a session of its own.
- The views of 1.2, their read-back, the project's scripts on the ECO (clock gates, placement, power share, loop slack, scan flush, leakage) and ``make signoff-total`` were not run on this database; the committed views are still those of release 1.1.
- The special-wiring trial's 9,098 violations were not analysed.
- ``make eco-total`` was run once from the committed scripts' stages; it was not repeated from a clean build folder.
