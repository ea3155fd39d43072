=========================================
Spare cells on release 1.2 (release 1.3)
=========================================

The third trial of the spare-cell ECO, made by the scripts of the commit that adds this record on the routed database of release 1.2. It uses the second plan of run eco-spare-1, with every gate type measured from its own places, and the placement leaves the spare gates free of dont_touch until the finish, so that ``global_connect`` puts them on the supply nets. The stages ran one by one, with the commands of ``make eco-spare``, in ``build/hampi_cpd_spare3``, and the folder was then renamed ``build/hampi_cpd_spare``. ``make eco-spare`` afterwards found every stage up to date.

Plan
====

``eco/spare/spare_plan.py`` on the dump of release 1.2 (the mix and its histogram are in the specification, Spare cells):

.. code-block:: text

   groups: 76 (lattice 50, control 5, channel 14, patch 7), 59 beside paths near the setup floor; largest gate radius 19.5 um (BUF)
   spares: 1188 cells (988 gates, 24 flops, 176 ties), 1.78% of 66888 placed cells; 591 fill and decap cells give way
     AND2 RVT 76, AO21 RVT 76, AOI21 RVT 76, AOI22 RVT 76, BUF RVT 76, INV LVT 59, INV RVT 93, MAJ RVT 76, NAND2 LVT 59,
     NAND2 RVT 17, NOR2 LVT 59, NOR2 RVT 17, OA21 RVT 76, OAI21 RVT 76, SDFH LVT 3, SDFH RVT 21, TIEHI RVT 76,
     TIELO LVT 3, TIELO RVT 97, XNOR2 RVT 76

Stages
======

.. code-block:: text

   eco spare:  120 s  1188 spare cells placed
   eco spare:  182 s  spares: setup SS wns 18.6 tns 0.0, hold FF wns 7.3 tns 0.0, hold SS wns 32.1, cells 68076, SLVT 0.0%
   eco spare:  284 s  930 nets routed globally
   eco route: 1451 s  detailed route: 0 violations
   eco route: 1452 s  190 touched and 740 opened nets routed, 3 other nets changed by the router

   eco fix:    66 s  2 nets over the slew floor of 300.0 ps: net3418, g_hypothesis\[1\].u_cordic/_00847_
   eco fix:    66 s  spare_ff18: clock slew 59.4 ps, no nearer leaf with room
   eco fix:   112 s  before hold repair: fix: setup SS wns 21.6 tns 0.0, hold FF wns 7.8 tns 0.0, hold SS wns 32.6
   eco fix:   117 s  9 hold buffers: hold: setup SS wns 21.6 tns 0.0, hold FF wns 15.0 tns 0.0, hold SS wns 39.4
   eco route: 1104 s  21 touched and 36 opened nets routed, 0 other nets changed by the router

   eco hold:  105 s  before hold repair: fix: setup SS wns 21.3 tns 0.0, hold FF wns 15.0 tns 0.0, hold SS wns 39.3
   eco hold:  112 s  0 hold buffers

The 930 nets that the placement routed again are the 190 that gained pins (76 group tie nets, 24 flop tie nets, 24 new links, and the 23 leaves, the links and the scan enables that the flops joined) and 740 untouched nets whose M1 or M2 wiring lay over a spare, which the router must open to reach the spares' pins. Among those 740 are 36 clock leaves and one net above the leaves, ``clknet_3_4__leaf_g_hypothesis[2].u_cordic/gclk``. The router changed three more nets, one of them a CORDIC leaf of hypothesis 1.

The fix pass moved the far loads of two nets behind a buffer: a scan enable branch of the ingress unit (``net3418``, 5 loads) and a scan link of a CORDIC of hypothesis 1. Its nine hold buffers all sit on scan links, which lost hold where a leaf clocks later after gaining a sink or being routed again:

.. list-table::
   :header-rows: 1

   * - buffer
     - from
     - to
   * - ``hold6541``, ``hold6542``, ``hold6543``
     - ``spare_ff18``, ``spare_ff19``, ``spare_ff14``
     - the scan input of the next register of the peak units
   * - ``hold6544``
     - ``u_sequencer/res_angle[1]``
     - its existing hold chain
   * - ``hold6545``, ``hold6546``
     - CORDIC registers of hypothesis 2
     - the next register's scan input
   * - ``hold6547``
     - ``u_lag_accum/bin_sums[21]``
     - ``bin_sums[19]``, the thinnest hold of release 1.2
   * - ``hold6548``
     - ``u_delay_line/lag_512[10]``
     - ``slot[3]``

The hold pass found nothing to mend and passed the database through. The finish returned 32 start cells on three paths under the setup floor to LVT, on the same footprint, and kept the 183 LVT spares at the threshold of the plan:

.. code-block:: text

   figure                           before      after
   setup SS, func (ps)                21.3       25.1
   hold FF, func (ps)                 15.0       14.0
   hold SS, func (ps)                 39.3       39.3
   setup FF, func (ps)               290.4      290.4
   setup SS, shift (ps)             4418.8     4418.8
   hold FF, shift (ps)                15.0       15.0

Placement of the spares
=======================

.. image:: eco-spare-3-region.png

The picture (``checks/eco_placement.tcl`` in ``make spare-checks``) shows the lattice over the logic region, the denser groups by the register unit, sequencer and peak units in its north-east corner, the columns of groups in the two channels, and the spare flops (green) beside their leaves. The longest new nets are a spare flop's link (32.9 um, ``spare_ff04``, whose two registers stand apart on their leaf) and two tie nets of about 10 um.

Coverage
========

``checks/spare_coverage.tcl`` on the final database, from the 65,399 start logic cells (fill, taps, ties, clock tree and the ECO's own cells aside):

.. code-block:: text

   type   spares   LVT   RVT   cells   radius  limit
   AND2       76     0    76   65399    18.98     20
   AO21       76     0    76   65399    19.30     20
   AOI21      76     0    76   65399    19.04     20
   AOI22      76     0    76   65399    19.33     20
   BUF        76     0    76   65399    19.49     20
   INV       152    59    93   65399    19.09     20
   MAJ        76     0    76   65399    19.33     20
   NAND2      76    59    17   65399    18.95     20
   NOR2       76    59    17   65399    19.01     20
   OA21       76     0    76   65399    19.28     20
   OAI21      76     0    76   65399    19.31     20
   XNOR2      76     0    76   65399    19.33     20
   clock gate                                        spares  served   radius  limit
   aclk  free                                             3     220    31.78     40
   aclk  u_regs/u_results_gate.u_icg                      2     356    33.21     40
   clk   free                                             1       9     3.16     40
   clk   u_sequencer/u_clock_gate.u_icg                   3     137    39.99     40
   clk   g_hypothesis[0].u_offset_accum/u_clock_gate      2     533    24.22     40
   clk   g_hypothesis[0].u_peak/u_clock_gate              4     231    30.08     40
   clk   g_hypothesis[1].u_offset_accum/u_clock_gate      2     557    20.55     40
   clk   g_hypothesis[1].u_peak/u_clock_gate              2     226    27.16     40
   clk   g_hypothesis[2].u_offset_accum/u_clock_gate      2     553    28.43     40
   clk   g_hypothesis[2].u_peak/u_clock_gate              3     225    31.32     40
   spare_coverage: pass, gate radius up to 19.49 um (BUF), flop radius up to 39.99 um

The 12 gates of the datapath (correlators, moving sums, CORDICs, delay line, ingress, lag accumulation) have no spare flop by the plan, so a metal fix that needs a register there has none.

Clock nets
==========

``checks/clock_tree.tcl`` at TT on the SS extraction of release 1.2 and of release 1.3, for every clock net that gained a spare flop or was routed again (62 nets: 23 leaves that gained a flop, 38 leaves and one net above the leaves that were routed again). Insertion moved by -1.9 to +8.7 ps and sink slew by -5.4 to +20.9 ps. The leaves whose slew rose most:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks
     - latest arrival (ps)
     - skew in the leaf (ps)
     - worst slew (ps)
     - spare flops
   * - ``clknet_2_1__leaf_g_hypothesis[2].u_peak/gclk``
     - 19 to 20
     - 219.5 to 222.6
     - 12.8 to 15.0
     - 48.7 to 57.3
     - ``spare_ff18``
   * - ``clknet_2_0__leaf_g_hypothesis[2].u_peak/gclk``
     - 16 to 17
     - 212.5 to 219.1
     - 5.3 to 10.8
     - 27.4 to 48.2
     - ``spare_ff19``
   * - ``clknet_2_3__leaf_g_hypothesis[1].u_peak/gclk``
     - 18 to 19
     - 208.8 to 210.3
     - 4.2 to 5.6
     - 22.7 to 26.4
     - ``spare_ff15``
   * - ``clknet_2_1__leaf_g_hypothesis[0].u_peak/gclk``
     - 19 to 20
     - 212.8 to 213.9
     - 3.5 to 3.9
     - 26.1 to 29.3
     - ``spare_ff11``

Both leaves of hypothesis 2 were routed again from scratch with their new sink, and the detailed router took longer paths to the far registers, whose buffers lie in the channel east of the first bank pair. The worst, 57.3 ps against 60 ps, is the leaf that was already the worst of release 1.2. The clock gates that gained spare flops, at SS (``GATES`` of ``make spare-checks``):

.. list-table::
   :header-rows: 1

   * - gate
     - sinks
     - latest arrival (ps)
     - skew (ps)
   * - ``u_regs/u_results_gate``
     - 225 to 227
     - 281.5 to 281.9
     - 16.2 to 15.8
   * - ``u_sequencer/u_clock_gate``
     - 63 to 66
     - 283.4 to 284.1
     - 3.8 to 4.5
   * - ``g_hypothesis[0].u_peak/u_clock_gate``
     - 62 to 66
     - 279.2 to 279.6
     - 6.2 to 5.8
   * - ``g_hypothesis[1].u_peak/u_clock_gate``
     - 62 to 64
     - 277.0 to 275.2
     - 9.9 to 8.2
   * - ``g_hypothesis[2].u_peak/u_clock_gate``
     - 62 to 65
     - 284.1 to 287.3
     - 12.8 to 14.9
   * - offset units of hypotheses 0, 1, 2
     - 118 to 120 each
     - 271.5, 285.5, 269.7 to 271.0, 285.5, 270.2
     - 10.7, 5.4, 7.4 to 10.6, 5.4, 7.3

Each gate gained exactly its own spare flops. A used spare flop keeps the gating of its leaf. The 24 flops draw 0.0157 mW of clock power at TT (``checks/eco_power.py``), 0.025% of the block.

Results
=======

``signoff run signoff/hampi_cpd_spare.toml --record`` on the result, with the views that ``make views`` built from it, the spare map included, committed in ``views/`` and listed as rebuilt (run signoff-spare-3): **SIGNOFF PASS**, 30 checks passed (antenna, levels, faults and record not applicable, the record written by this run to ``runs/signoff.csv``).

.. code-block:: text

   figures: bench_search_cycles=32054 synth_cells=66457 die_area_um2=44802 core_area_um2=42958 cell_area_um2=9127.6
            wire_length_um=3.0963e+05 power_mw=85.996 period_ns=1.0172 setup_slack_ns=0.025099 hold_slack_ns=0.01396
   frozen: cells_added 1123, cells_removed 0, cells_resized 32, cells_moved 0, nets_rerouted 909
   clocks: slew at TT 57.27 ps (at most 60)
   equiv: compared with scan_en = 0; 448 of 23520 compare points rest on 20000 random cycles

``cells_added`` counts 1,123 of the 1,199 new cells: the sign-off command leaves out the 76 TIEHI cells, whose outputs are free. ``cells_resized`` counts the 32 start cells that the finish returned to LVT.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-total-3)
     - release 1.3
   * - setup at SS, both modes
     - +25.2 ps
     - +25.1 ps
   * - hold at FF
     - +14.1 ps
     - +14.0 ps
   * - clock slew at TT
     - 48.7 ps
     - 57.3 ps
   * - insertion and skew, clk at SS
     - 301.4 / 60.2 ps
     - 301.3 / 60.2 ps
   * - insertion and skew, clk at FF
     - 197.0 / 51.1 ps
     - 197.1 / 51.2 ps
   * - insertion and skew, aclk at SS
     - 281.5 / 16.2 ps
     - 281.9 / 16.3 ps
   * - power at TT
     - 85.975 mW
     - 85.996 mW, of which the new cells 0.018 mW
   * - standard-cell leakage at SS
     - 169.3 uW, 26.0% of 1.0.1
     - 171.8 uW, 26.4% of 1.0.1, of which the spares 2.16 uW
   * - placed cells
     - 66,888
     - 68,087
   * - scan flops
     - 7,414
     - 7,438
   * - running-sum loop slack at SS
     - +271.6 ps
     - +271.6 ps
   * - search time at P = 4
     - 32,054 cycles
     - 32,054 cycles

Scan chains before and after (``checks/scan_flush.sh`` in ``make own-checks``, every chain passing its pattern in exactly its length): 1,000, 1,001, 1,000, 1,001, 1,000, 1,001, 1,094 and 317 flops in release 1.2; 1,000, 1,001, 1,003, 1,004, 1,000, 1,003, 1,105 and 322 in release 1.3.

The project's scripts on the result: ``make own-checks`` (clock trees, SLVT share 0.0% of 68,087 cells, loop slack, floorplan with ``outline_aspect`` reported open, scan flush, four-state reset, leakage 26.4%), ``make spare-checks`` (gates and clock nets above, coverage, placement, power, four-state reset on the patched RTL, four-state spare run, except list) and ``make views-check`` pass.

Findings
========

- The worst clock slew rose from 48.7 to 57.3 ps at TT, 2.7 ps under the limit, on the peak leaf of hypothesis 2 that was already the worst of release 1.2. The plan has no figure for a leaf's slew, so it could not steer the flop away from that leaf.
- 16 of the 24 spare flops sit between two registers of their leaf. The other 8 follow a register of their leaf and precede one on another leaf of the same gate, as the link that they split did, since the plan ranks every link of a leaf alike. Each lies at most 3.7 um from a register of its leaf.
- The first run of ``make own-faults`` on this database failed: the fault script of the threshold check (``checks/faults/vt_share_slvt.tcl``) stopped on a dont_touch spare gate (ODB-0368), and the check then read a damaged copy left from release 1.2. The script now leaves dont_touch cells alone, and ``checks/own_faults.sh`` removes the old copy first.
- The read-back of the views (``checks/views_readback.py``) first refused the spare map as an unknown file. It now lists the map among the views and compares it with the final DEF, and its fault run fails on a missing map and on a wrong master.

Not checked
===========

- When this record was written, the clean ``make signoff`` of the release commit and ``signoff run signoff/hampi_cpd_spare.toml --release`` on its build had not been run. Run release-1.3 then ran both: the clean ``make signoff`` exited 0 with every figure of this run repeated, and ``--release`` gave SIGNOFF PASS. Before it, ``make signoff`` ran as one target on the working build folder, where every database was already built (run signoff-spare-4): exit 0 after 72 minutes, the views byte for byte as committed, SIGNOFF PASS on release 1.0.1 (29 passed) and on release 1.3 (31 passed, record within 2% of ``runs/signoff.csv``), all eight steps passing and ``outline_aspect`` reported open.
- ``make bench-nhyp2-total`` was not run again, since the RTL did not change.
- DRC ran on 94 of the 468 windows, leakage at SS is static with default state probabilities, and the macro figures rest on typical views, as in release 1.2.
