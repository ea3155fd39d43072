==================================
Hand-off views of release 1.0.1
==================================

The hand-off views of the route-4 database were rebuilt with ``make views`` and read back with ``make views-check``. No stage before the views ran again, and the stage digests are unchanged. The views now include Liberty views of shift mode, and the small views (LEF, the four Liberty views and the four constraint files) are committed in ``views/`` and compared by the sign-off command's ``rebuilt`` check.

Cause of the optimistic timing views
====================================

One input path was compared each way, ``smp_data[3]`` into ``u_ingress/sample[3]`` with the data falling, in functional mode at SS. Flat timing of the netlist and SPEF with the hand-off constraints gave setup +355.493 ps and hold +93.179 ps, the run views-1 view +376.641 and +112.609 ps.

.. list-table::
   :header-rows: 1

   * - part of the error (ps)
     - setup
     - hold
   * - derates missing from the check arc
     - +19.058
     - +19.782
   * - ports timed from an ideal edge inside the model
     - +2.533
     - +0.729
   * - the top's driver delay into the pin
     - -2.204
     - -1.422
   * - one pin capacitance, so the early driver delay was taken at the largest load
     - +1.761
     - +0.341
   * - total, as observed
     - +21.148
     - +19.430

- ``write_timing_model`` leaves every derate out. Models written with and without ``set_timing_derate`` have the same value in all 500 arc entries. A top that reads the view with the hand-off constraints derates the view's delay arcs but never its setup and hold arcs, so each check arc lacked about 19 ps at SS.
- The model has one clock-to-output arc for the late and the early path. The early path at the least pin load is several percent faster than the late one, beyond the derates, so ``st_busy`` read 18.5 ps too much hold.
- ``write_timing_model`` leaves the output nets without their SDC load in the session, so the late arrival at ``st_busy`` read 488.6 ps where it is 493.1 ps until the SPEF was read again.
- Not causes: the clock uncertainty (a model written with none has the same arcs), the clock latency inside the model against the register arrival that the hand-off constraints add to each budget, and the clock port's driver, which the ``::hand_off_views`` guard already left out.

Fix
===

``flow/views.tcl`` keeps ``write_timing_model`` for the arcs, load tables and pin capacitances, then reads the SPEF again, puts the sign-off drivers back and times the block itself with the SDC's derates: the worst register of each clock for every input's setup and hold, the late and early clock-to-output of every output, the least and most load of every input net, and the clock tree's earliest and latest register. ``flow/views_arcs.py`` writes these values into the model, counted from the pin arrival that the top computes with the same constraints. Check arcs carry the derated values, each clock-to-output arc is shifted to the late arrival and a second arc (``min_delay_flag`` with ``sdf_cond "early"``) to the early one, and each input pin gets capacitance ranges. Shift mode has views of its own, written one mode and corner a session, and ``constraints/scan_shift.sdc`` has the same guard around its drivers as ``constraints/func.sdc``. Neither the block's SDC nor the hand-off constraints changed in what they time.

``flow/views_lef.py`` covers the whole outline with obstructions on M1 to M7, with an opening at each pin shape that keeps the wide-metal spacing (0.072 um) and is open to the die edge, and at each supply strap. ``flow/views_liberty.py`` gives the outline as the area, VDD and VSS as ``pg_pin`` with their types and voltage maps, and the related supplies of every signal pin.

Correlation
===========

View slack less flat slack per port, in ps, with the hand-off constraints of the same mode and corner (``checks/views_timing.tcl``). The bound is at most 0.5 ps better and at most 10 ps worse.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views-1
     - hold, views-1
     - setup and hold, views-2
   * - func, SS
     - +3.5 to +37.9
     - +6.5 to +25.2
     - -0.001 to +0.001
   * - func, FF
     - +1.8 to +20.4
     - +1.0 to +13.7
     - -0.001 to +0.001
   * - scan_shift, SS
     - +3.5 to +119.5 (no view, model as written)
     - +6.5 to +25.2
     - -0.001 to +0.001
   * - scan_shift, FF
     - +1.8 to +73.6 (no view, model as written)
     - +1.0 to +13.7
     - -0.001 to +0.002

The largest errors before were on the sample stream inputs and the AXI inputs (up to +37.9 ps of setup at SS) and on ``scan_en`` in a shift model (+114 to +120 ps). After the fix every port group (sample stream, status, AXI, ``irq``, resets, scan in, scan out, ``scan_en``) lies within 0.002 ps in each mode and corner. The 33 ports without a check (32 in shift mode) are the unread inputs and constant outputs of the sign-off configuration, and ``scan_en`` in functional mode.

.. code-block:: text

   views_timing: PASS: func SS: every port within +0.5 / -10.0 ps of flat timing
   views_timing: PASS: func FF: every port within +0.5 / -10.0 ps of flat timing
   views_timing: PASS: scan_shift SS: every port within +0.5 / -10.0 ps of flat timing
   views_timing: PASS: scan_shift FF: every port within +0.5 / -10.0 ps of flat timing

Read-back
=========

``checks/views_readback.py`` passed all 36 items. Lines from its output:

.. code-block:: text

   PASS LEF pin edges and layers: west 53 on M4, north 111 on M5, south 17 on M5
   PASS LEF obstructions: M1 0 0 256.068 174.96 with 0 pin openings; ... M4 0 0 256.068 174.96 with 53 pin openings; M5 0 0 256.068 174.96 with 128 pin openings; M6 ...; M7 0 0 256.068 174.96 with 48 pin openings
   PASS hampi_cpd_SS.lib header and area: library hampi_cpd_SS, voltage_map {'VDD': 0.63, 'VSS': 0.0}, nom_voltage 0.63, area 44801.6573 um2 against the outline 44801.6573 um2
   PASS hampi_cpd_scan_shift_SS.lib arcs (scan_shift): 97 inputs checked for setup and hold on their clock, 50 outputs for a clock-to-output arc, 32 allowed unread or constant, not timed in the mode: none
   PASS hampi_cpd_func_SS.sdc: 356 port delays on 178 ports, clocks aclk 2034.5, clk 1017.25, 356 delays of the block's SDC, 0 not handed off

Fault runs: ``checks/views_readback_fault.sh`` damaged 17 copies (a pin dropped, an obstruction shortened, one on M8, a pin on the wrong layer, the scan pins out of order, supply pins on M6, an unread LEF line, a ``pg_pin`` removed, a Liberty warning, the area's semicolon, the cell area, an arc removed, FF no faster than SS, a port delay dropped, a reference pin left, the GDS missing, a shift view missing), and the read-back failed on each. ``checks/views_timing_fault.sh`` lowered the setup arc of ``axi_arvalid`` by 20 ps and the bound check failed (``view 556.671 ps is better than flat 536.671 ps by 20.000 ps``).

Not checked
===========

- The views were timed with OpenSTA only. The early clock-to-output arc relies on ``sdf_cond`` to stay apart from the late one, and other readers were not tried.
- The arcs count from the pin as driven by the SDC's BUFx2 into the pin's lumped load. A top with other drivers sees up to about 1.7 ps of difference at SS (``axi_araddr[10]``).
- Reading a functional and a shift view in one session gives STA-1111 warnings for the ``scan_en`` arcs. A top reads one mode a session.
- Bus bit order along an edge is not checked, since the specification fixes none.
- A top route over the new abstract was tried once outside the repository (two nets across the block went to M8 and M9, seven pin nets routed clean). It is not a committed check.
