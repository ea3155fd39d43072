============================================================
Functional ECO for TOTAL_h (release 1.2), third routed ECO
============================================================

The third routed ECO of release 1.2, made by ``make eco-total`` with the scripts of the commit that adds this record, on the database of release 1.1. It differs from the second (run eco-total-2) in one setting: the placement pulls each new register of a peak unit towards the buffer of its clock leaf with twelve times the weight of a pin, in place of four. In eco-total-2 the adder's carry chain of hypothesis 2 drew the registers of one leaf 10 um below it; the fix pass moved two registers onto a neighbouring leaf, whose ten far registers then reached 72.5 ps of clock slew at TT against 60 ps. The stages ran in a build folder of their own while the second ECO was judged, and their results were then copied into ``build/hampi_cpd_total``.

Stages
======

.. code-block:: text

   eco:  103 s  1854 cone cells, 186 new registers, 32 changed registers, 2040 new nets
   eco:  103 s  347 cells swept
   eco:  105 s  145 start nets east of the new cells take an isolation buffer beside their driver
   eco:  113 s  1844 new cells moved to squares with room
   eco:  185 s  1 start nets that repair_design would buffer ahead of untouchable loads keep their wiring: u_regs/_0053_
   eco:  232 s  repaired: setup SS wns 23.6 tns 0.0, hold FF wns 12.6 tns 0.0, hold SS wns 38.1, cells 66853, SLVT 0.0%
   eco route: 1293 s  detailed route: 0 violations
   eco route: 1293 s  2673 touched and 1867 opened nets routed, 932 other nets changed by the router

   eco fix:   58 s  4 nets over the slew floor of 300.0 ps: u_lag_accum/_0140_, u_lag_accum/_0138_,
                    g_hypothesis\[1\].u_cordic/_00895_, bin_sums\[42\]
   eco fix:  100 s  before hold repair: setup SS wns 0.6 tns 0.0, hold FF wns 5.7 tns 0.0, hold SS wns 21.6, cells 66857
   eco fix:  106 s  30 hold buffers: setup SS wns 0.6 tns 0.0, hold FF wns 15.0 tns 0.0, hold SS wns 39.4, cells 66887
   eco route:  895 s  67 touched and 69 opened nets routed, 0 other nets changed by the router  (94 clock nets along their guides)

   eco hold:   57 s  1 nets over the slew floor of 300.0 ps: g_hypothesis\[1\].u_cordic/_00831_
   eco hold:   99 s  before hold repair: setup SS wns 0.7 tns 0.0, hold FF wns 12.8 tns 0.0, hold SS wns 39.4, cells 66888
   eco hold:  103 s  0 hold buffers
   eco route:  854 s  2 touched and 3 opened nets routed, 0 other nets changed by the router  (105 clock nets along their guides)

No new register was over the clock slew floor after the route, so the fix pass moved none. The finish stage:

.. code-block:: text

   floors: setup >= 25.0 ps at SS, hold >= 12.0 ps (func) and 12.0 ps (shift) at FF

   figure                           before      after
   setup SS, func (ps)                 0.7       25.2
   hold FF, func (ps)                 14.9       14.1
   hold SS, func (ps)                 39.4       39.4
   setup FF, func (ps)               274.5      291.1
   setup SS, shift (ps)             4445.6     4445.6
   hold FF, shift (ps)                14.9       14.9

   new LVT logic cells: 2214, swapped to RVT: 1826

Results
=======

``signoff run signoff/hampi_cpd_total.toml --record`` on the result, with the views that ``make views`` built from it committed in ``views/`` and listed as rebuilt (run signoff-total-3): **SIGNOFF PASS**, 30 checks passed (antenna, levels, faults and record not applicable, the record written by this run to ``runs/signoff.csv``).

.. code-block:: text

   figures: bench_search_cycles=32054 synth_cells=66457 die_area_um2=44802 core_area_um2=42958 cell_area_um2=9012.7
            wire_length_um=3.0856e+05 power_mw=85.975 period_ns=1.0172 setup_slack_ns=0.02523 hold_slack_ns=0.014087
            timed_endpoints=38162 exceptions=1 excepted_endpoints=0
   frozen: cells_added 2358, cells_removed 347, cells_resized 145, cells_moved 0, nets_rerouted 5669
   clocks: slew at TT 48.705 ps (at most 60), g_hypothesis[2].u_peak/total[5]$_DFFE_PP_/CLK; 0 of 7414 pins over
   slack: setup func SS +25.2 ps; hold func FF +14.1 ps (u_lag_accum/bin_sums[21] to bin_sums[19] SI); scan_en +4.44 ns at SS
   coverage: lines 99.5%, branches 99.4%; mutants 26 of 30 and 17 of 20
   ir: 1.64% VDD, 1.60% VSS; drc: 0 in the judged rules on 94 of 468 windows

``cells_resized`` counts the 145 start cells whose threshold the finish stage changed (RVT back to LVT, the same footprint); no start cell changed size or place.

``make views`` and ``make views-check`` on the result pass: the read-back passes 36 of 36 items, every port of each Liberty view lies within 0.002 ps of flat timing in both modes at SS and FF, every input keeps at least +23.6 ps of hold at FF (``axi_arvalid``), and ``scan_en`` +25.1 ps in shift mode. The LEF is byte for byte that of release 1.1.

The project's scripts (``make own-checks``, ``make own-faults``, ``make eco-checks``, ``make eco-faults``) pass, and each fault run fails as it must:

.. code-block:: text

   clock_tree: pass at SS, insertion up to 301.4 ps, skew clk 60.2 ps and aclk 16.2 ps, means -7.8 ps apart
   clock_tree: pass at FF, insertion up to 197.0 ps, skew clk 51.1 ps and aclk 13.4 ps, means -14.0 ps apart
   vt_share: pass, SLVT 0.0% of 66888 cells (limit 28%)            LVT 5,498, RVT 61,389, SLVT 1
   loop_slack: pass, worst running-sum loop slack 271.6 ps at SS
   floorplan: OPEN: outline_aspect, core aspect 1.475 (listed in signoff/pending); utilization 54.0% (placed 56.2%)
   scan_flush: pass, every chain of final.v passes its pattern in exactly its length (7414 flops; chain 6 1,094, chain 7 317)
   leakage: logic cells at SS, start 651.8 uW, ECO 169.3 uW, ratio 0.260 (limit 0.50)
   eco_power: pass, the new cells draw 0.1385 mW, 0.2218% of the report's 62.48 mW

Clock gates that gained registers, on release 1.1 and on the ECO:

.. list-table::
   :header-rows: 1

   * - gate
     - sinks, 1.1 / 1.2
     - SS: insertion min / mean / max, skew (ps), 1.1 then 1.2
     - FF: the same
   * - results gate (``aclk``)
     - 132 / 225
     - 263.8 / 268.5 / 272.7, 9.0; 265.3 / 274.7 / 281.5, 16.2
     - 155.8 / 160.2 / 164.3, 8.5; 156.7 / 164.4 / 170.0, 13.4
   * - peak gate 0
     - 31 / 62
     - 268.0 / 270.3 / 272.1, 4.1; 273.0 / 277.1 / 279.2, 6.2
     - 167.2 / 169.2 / 170.8, 3.6; 170.2 / 174.4 / 177.0, 6.8
   * - peak gate 1
     - 31 / 62
     - 262.7 / 264.9 / 267.1, 4.4; 267.1 / 272.6 / 277.0, 9.9
     - 163.7 / 165.5 / 167.3, 3.6; 166.1 / 171.4 / 176.4, 10.3
   * - peak gate 2
     - 31 / 62
     - 266.1 / 268.5 / 270.3, 4.2; 271.4 / 276.8 / 284.1, 12.8
     - 165.9 / 167.9 / 169.5, 3.6; 169.8 / 174.9 / 182.8, 13.0

New cells and their placement (picture ``runs/eco-total-3-region.png``):

.. code-block:: text

     group         cells   span x   span y     mean      max   farthest from its pins (um)
     hold_fix         30   212.17   113.94     0.86     7.47   hold6537
     isolation       145    84.19    71.28    17.07    52.44   eco_isolation_51
     read_data       506    21.92    41.31     3.24    23.77   u_regs/eco__1396_
     regs_total      318    23.27    39.42     3.92    17.09   u_regs/eco__1720_
     repair          114   199.48    84.78     2.29     9.13   rebuffer6399
     scan             24    19.93    36.18     2.06     7.16   eco_scan_enable_20
     slew_fix          5    83.86     4.59    24.91    40.00   eco_fix_3
     total_0         406    17.77    55.89     3.93    14.79   g_hypothesis[0].u_peak/total[24]$_SDFFCE_PP0P_
     total_1         405    18.63    47.25     4.11    14.09   g_hypothesis[1].u_peak/eco__1075_
     total_2         405    14.36    48.33     3.87    19.88   g_hypothesis[2].u_peak/eco__0801_
     group              um measure        longest new nets
     isolation      119.13 routed         eco_isolation_net_33

The longest new nets are the isolation branches across the first bank, up to 119.1 um routed. The cones of the totals each span about 18 x 48 to 56 um west of the bank.

Not checked
===========

- When this record was written, the clean ``make signoff`` of the release commit and ``signoff run signoff/hampi_cpd_total.toml --release`` on its build had not been run, the stages of this ECO had run in another build folder, and ``make eco-total`` had not been run from an empty folder. Run release-1.2 then ran all three: the clean ``make signoff`` exited 0, ``--release`` gave SIGNOFF PASS, and ``make eco-total`` from an empty folder repeated every database of this run byte for byte.
- The seven mutants that the sign-off draw lists as survivors (four of all modules, three of control logic) were not analysed again for release 1.2.
