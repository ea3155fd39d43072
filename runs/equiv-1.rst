=======================================
Equivalence with the RTL, first attempt
=======================================

The sign-off command's ``equiv`` and ``rtl`` checks ran early, on the stitched placement of run place-1 in place of a routed database (``--only equiv,rtl`` with ``files.odb`` pointing at ``6_place.odb``). ``equiv``, the final netlist against the synthesized one, passed. ``rtl``, the final netlist against the RTL, failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 410 s
         fail outputs: 2 of 45 outputs differ from the RTL: st_pass, st_busy
         fail registers: 1163 of 4297 registers' next states differ from the RTL: u_correlator_256.high_product[1][0], ...
         note: 3204 registers of the RTL have no partner: g_hypothesis[2].u_cordic.z[13][14], ...
         note: 3073 registers of the final netlist have no partner: g_hypothesis[0].u_cordic.x[0][100], ...

Cause
=====

The check pairs registers by name. Arrays of registers (the CORDIC stages, the moving-sum history, the correlator's partial products) reached synthesis as memories, and the generic passes merged their words before mapping them to flops, so ``x[3][16]`` of the RTL came out as ``x[0][100]``. Every register fed by an unpaired one could then not be proved either. The sequencer's state register was also recoded by Yosys's FSM passes into flops without names (``_790_``, ``_791_``), which left ``st_pass`` and ``st_busy`` unproved.

Fix
===

``flow/synth.tcl`` now maps register arrays to flops, one per element and bit, right after elaboration (``proc``, ``memory_collect``, ``memory_map``), and runs ``synth`` with ``-nofsm`` so that state registers keep the RTL's encoding and name.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``rtl``
     - FAIL, 1,163 registers and 2 outputs unproved
     - PASS, 448 of 22,920 compare points rest on 20,000 random cycles
   * - ``equiv``
     - PASS
     - PASS
   * - synthesized cells
     - 64,655
     - 64,323
   * - placed worst setup slack, ``clk``, ideal clocks
     - +53.6 ps
     - +72.6 ps (memory mapping alone; not rerun with ``-nofsm``)

The second attempt was checked on the floorplan stage of a trial build, which holds the synthesized netlist without scan. Scan is compared with ``scan_en`` at 0 in any case, so the result carries over to the stitched netlist, but that was not run.
