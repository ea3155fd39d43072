=================================================
Spare cells on release 1.2, first and second plan
=================================================

The first two trials of the spare-cell ECO of release 1.3 on the routed database of release 1.2. Both missed, and the third (run eco-spare-3) carries the fixes. The stages ran one by one, with the commands of ``make eco-spare``, in ``build/hampi_cpd_spare`` (first plan) and ``build/hampi_cpd_spare2`` (second plan), because the ECO's make targets depend on release 1.2's database, whose finish and fix scripts had changed and were being rebuilt at the same time.

First plan
==========

The plan put 70 groups of 15 cells and 24 spare flops into free rows, 1,098 cells in all (1.64% of the 66,888 placed cells of release 1.2). It measured the coverage radius with the inverter's place standing for its whole group, and gave 18.6 um.

.. code-block:: text

   eco spare:   78 s  1098 spare cells placed
   eco spare:  122 s  spares: setup SS wns 18.6 tns 0.0, hold FF wns 7.3 tns 0.0, hold SS wns 32.1, cells 67986, SLVT 0.0%
   eco spare:  208 s  863 nets routed globally
   eco route: 1903 s  detailed route: 0 violations
   eco route: 1904 s  186 touched and 677 opened nets routed, 3 other nets changed by the router
   eco fix:    65 s  g_hypothesis\[1\].u_cordic/_00847_: 1 loads further than 15 um move behind eco_fix_5
   eco fix:   111 s  before hold repair: fix: setup SS wns 23.7 tns 0.0, hold FF wns 7.9 tns 0.0, hold SS wns 34.3
   eco fix:   116 s  7 hold buffers: hold: setup SS wns 23.7 tns 0.0, hold FF wns 15.0 tns 0.0, hold SS wns 39.5
   eco hold:  119 s  0 hold buffers
   vt_swap:   113 s  round 1: 5 paths under the setup floor, 47 start cells back to LVT

The finish gave setup +25.1 ps at SS and hold +14.0 ps at FF. The first routed run stopped twice on faults of the fix script that release 1.2 never met, and both were fixed in ``eco/total/eco_fix.tcl``:

- The fix pass named its first buffer ``eco_fix_1``, which release 1.2's own fix pass had already used, so the database refused it. The index now skips names that the database holds.
- The hold pass found nothing to mend, and the script then stopped in ``eco/total/open_nets.py``, which refuses an empty list of new cells. A pass that added nothing now opens no net and passes the database through, as the make rule already expected.

The route's first attempt stopped with ``touched net _07_ has no guides``. The database of release 1.2 keeps guides only for the nets of its last pass, so the untouched nets that lay over spares had none. The placement stage now opens them itself, destroys the wires of every net to route again and routes them globally, as the fix passes of release 1.2 do.

``signoff run signoff/hampi_cpd_spare.toml`` on the result, with every check but the function group, ``rtl``, ``rebuilt`` and ``record`` (run signoff-spare-1, ``--only``), passed equivalence with the resynthesized netlist of release 1.2 (with ``scan_en`` at 0), structure, crossings, gate-level simulation, routing, DRC, LVS, placement, slack, clocks (clock slew 48.5 ps at TT) and power (86.00 mW). It failed on three counts:

- ``frozen``: the 24 spare flops are new sinks of the clock tree, and the except list had not yet been written from the record (``eco/spare/frozen_except.py``).
- ``grid`` and ``ir``: 1,820 supply pins of the 910 spare gates were on no net. The placement set the gates dont_touch, and ``global_connect`` in the route leaves a dont_touch cell alone. The gates now become dont_touch in the finish, after the last repair.

The project's coverage script (``checks/spare_coverage.tcl``) failed on six gate types: AOI21 20.09 um, AOI22, BUF and XNOR2 21.52 um, MAJ and OAI21 21.55 um, against 20 um. A group's 13 gates spread over up to 6 um of rows, so a type can sit several um from the group's inverter. The plan now measures every type from its own places and adds a group at the worst cell of the worst type until each is within 19.5 um. The same script gave the spare flops of the sequencer's gate 39.99 um against 40 um, set by one load 38 um from the nearest register of that gate.

Second plan
===========

With each type measured on its own, seven more groups went in at the worst cells, 76 groups and 1,188 cells (1.78%), with every gate type within 19.5 um. The spare flops are now chosen on their placed centres. The placement still set the gates dont_touch, so its route (0 violations after 1,457 s, 190 touched and 740 opened nets) was stopped in the fix pass, and the third trial ran from the same plan with the placement fixed.

Not checked
===========

- The bench, coverage, mutants, ``rtl``, ``rebuilt`` and ``record`` checks were not run on the first plan's result, and neither were ``make views`` and the project's own scripts, apart from the coverage script, the clock-net report at TT (61 clock nets, worst sink slew 48.5 ps) and the four-state spare run (every spare output known after reset and in shift).
