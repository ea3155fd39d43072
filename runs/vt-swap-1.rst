==========================================
Leakage ECO by threshold swap (release 1.1)
==========================================

The routed database of release 1.0.1 is 96% LVT, because synthesis maps to LVT and nothing later asks for another flavour. Standby leakage is budgeted at SS and 100 C, where an LVT cell leaks about 6.4 times its RVT twin, and the RVT cells of the kit have the footprint, pins and metal of their LVT twins. ``make vt-swap`` runs ``flow/vt_swap.tcl`` on ``build/hampi_cpd/final.odb`` with its extracted SPEF at SS and FF and writes the result into ``build/hampi_cpd_vt``. It took 319 s with four threads, and a second run gave the same DEF, netlist and SPEF byte for byte.

Reading the paths first
=======================

About 45,000 of the 61,000 cells that may be swapped lie on paths with more than 300 ps of setup slack at SS. The Liberty gives 24 to 34% more delay at SS for the RVT twin (INVx1 +25%, AO21x1 +31%, XNOR2x2 +32%, SDFHx1 clock-to-output +33%). With every logic cell swapped, the worst register path (897 ps of data) grew by 286 ps and setup fell from +56.4 to -236 ps. The script therefore swaps in batches by each cell's worst setup slack at SS, from 330 ps (a third of the longest path plus the floor) down to 30 ps, times both corners again after each batch, and takes back the swaps on every path that breaks a floor, the newest batch first. The floors are setup +25 ps at SS, hold at FF no lower than the start's +10.2 ps less 0.1 ps, slew 300 ps or no worse than the start's, and 10% of each capacitance limit left. Functional mode comes first. The shift constraints are then read on top, which times the ``scan_en`` tree, and its 173 cells are swapped by the same batches with the floors in force.

.. code-block:: text

   vt_swap:   54 s  60884 LVT logic cells can be swapped, kept: tie 465 clock_gate 20 clock_tree 1004 macro 9 port_buffer 60
   vt_swap:   89 s  func batch over 330 ps: 35396 swapped, 5 of them undone, 0 earlier ones undone, setup SS 56.4, hold FF 10.7
   vt_swap:  104 s  func batch over 250 ps: 10085 swapped, 639 of them undone, 0 earlier ones undone, setup SS 28.4, hold FF 10.7
   vt_swap:  204 s  func batch over 30 ps: 351 swapped, 347 of them undone, 0 earlier ones undone, setup SS 25.4, hold FF 10.7
   final: setup SS wns 25.4 tns 0.0, hold FF wns 10.7 tns 0.0, hold SS wns 35.7, cells 64877, SLVT 0.0%

Flip-flops are swapped too (6,781 SDFHx1 of 7,228), since they leak 29% of the logic cells' total. The RVT flop's clock pin is 0.448 fF at SS against 0.462 fF, and the clock trees moved by 0.2 ps at most.

Results
=======

Sign-off figures are from run signoff-route-4 (release 1.0 and 1.0.1) and run signoff-vt-1 (``signoff run signoff/hampi_cpd_vt.toml --record``). Leakage at SS is from ``checks/leakage.tcl`` on both databases in one run, with static leakage and default state probabilities under the functional SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - standard-cell leakage at SS, 100 C
     - 651.8 uW
     - 161.1 uW (24.7%)
   * - macro leakage at SS (typical views)
     - 1,160.1 uW
     - 1,160.1 uW
   * - ``leakage_power_mw`` at TT, standard cells
     - 1.231 mW, 0.071 mW
     - 1.174 mW, 0.014 mW
   * - ``power_mw`` at TT, workload
     - 87.32 mW
     - 85.83 mW
   * - worst setup at SS, functional and shift
     - +56.4 ps, +5,145.9 ps
     - +25.4 ps, +4,434.9 ps
   * - worst hold at FF, both modes
     - +10.2 ps
     - +10.7 ps
   * - worst input hold at FF, both modes
     - +20.8 ps (``scan_in[0]``)
     - +23.8 ps (``scan_in[0]``)
   * - running-sum loop slack at SS
     - +458.9 ps
     - +271.6 ps
   * - clk insertion and skew, SS and FF
     - 298.1 / 57.8 ps, 195.0 / 49.8 ps
     - 297.9 / 57.7 ps, 195.0 / 49.8 ps
   * - aclk skew, SS and FF
     - 9.0 ps, 8.5 ps
     - 9.0 ps, 8.5 ps
   * - LVT, RVT, SLVT cells
     - 62,433, 2,443, 1
     - 4,957, 59,919, 1
   * - LVT, RVT, SLVT cell area
     - 98.0%, 2.0%, 0.0%
     - 8.5%, 91.5%, 0.0%
   * - worst slew at SS (limit 320 ps)
     - 300.3 ps
     - 298.5 ps

The worst input hold at FF comes from the flat timing of ``make views-check`` with the hand-off constraints, which give every port the block's own slack. The slew figures come from the one-corner sessions that measured the swap.

Cells left LVT
==============

.. list-table::
   :header-rows: 1

   * - cells
     - kind
     - reason
   * - 1,004
     - clock tree buffers and inverters, padding buffers included
     - they set insertion delay and skew
   * - 20
     - clock gates
     - stages of the tree, with gating checks
   * - 60
     - port buffers
     - they carry the port budgets and the drive that the views assume
   * - 465
     - tie cells
     - no timing and next to no leakage
   * - 3,049
     - taken back for setup at SS
     - on paths that fell under +25 ps
   * - 346
     - never swapped
     - worst setup slack under 30 ps
   * - 6
     - taken back for slew
     - three flops, an XNOR2x2 and an AOI21x1 of the third CORDIC, and ``place3418`` (BUFx5)
   * - 1
     - taken back for hold
     - ``u_lag_accum/bin_sums[28]``
   * - 6
     - on no timed path in either mode
     -

The paths that kept LVT cells run from the delay-line flops (``u_delay_line/current*``, ``lag_*``) into the correlator products (``u_correlator_*/*_product[*]``), all at +25.4 to +25.9 ps, and through the CORDIC stages (``x[3][4]`` into ``y[4][*]``). By unit, the LVT logic cells left are in ``u_correlator_256`` (1,185, 83 of them flops), ``u_correlator_512`` (1,035, 79 flops), the three CORDICs (945, 144 flops) and the delay line (167, 123 flops). A cell that was taken back is not tried again, and about 1,900 of them show 60 ps or more of slack at the end, so a retry pass could recover more leakage at the price of more paths near the floor.

Sign-off
========

.. code-block:: text

   PASS  frozen       27 of 27 items passed, 169 s
   PASS  electrical   13 of 13 items passed, 109 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=85.828 period_ns=1.0172 setup_slack_ns=0.025387 hold_slack_ns=0.010691 timed_endpoints=37232 exceptions=1 excepted_endpoints=0

The ``[frozen]`` table keeps ports, logic, clock tree, placement, pins, pin order, outline and every metal and via layer against ``build/hampi_cpd/final.odb``, and the sign-off command read the swaps as allowed changes of logic. Equivalence, gate-level simulation, DRC on the sampled windows and LVS passed on the result, and the GDS holds the RVT cells' layouts (73 RVT cells against 17 in release 1.0.1). Fill stays as placed, so LVT filler stands between RVT cells; the kit's deck has no width or spacing rule on the threshold layers, only an LVT and SLVT overlap rule.

Not checked
===========

- Leakage at SS is static, with default state probabilities, not the workload's activity. The macro figures rest on typical views.
- The loop slack fell from +458.9 to +271.6 ps. It is reported, with no target.
- DRC ran on 94 of 468 windows, as for every sign-off run.
