=================================
Synthesis cell count by ``N_HYP``
=================================

The RTL was synthesized at both sizes before the floorplan was fixed, to see what each brings. Both runs use the project's Yosys script at the SS corner with LVT cells, and keep the units as their own modules.

.. code-block:: text

   make synth                                         # N_HYP = 3, build/hampi_cpd
   make synth N_HYP=2 BUILD=build/flow_work/nhyp2

Lines from ``synth_stat.txt`` at ``N_HYP`` = 3:

.. code-block:: text

      64664  2.3E+04 cells
       4117  300.129   BUFx2_ASAP7_75t_L
       7235 2.11E+03   DFFHQNx1_ASAP7_75t_L
         19    4.986   ICGx1_ASAP7_75t_L
          4 1.34E+04   fakeram7_2048x39
          5  1375.94   fakeregfile_128x64

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``N_HYP`` = 2
     - ``N_HYP`` = 3
   * - standard cells after synthesis
     - 51,864
     - 64,655
   * - flops
     - 5,890
     - 7,235
   * - clock gates
     - 15
     - 19
   * - synthesis buffers (removed before placement)
     - 3,406
     - 4,117
   * - standard cell area
     - 6,556 um2
     - 8,209 um2
   * - macros
     - 2 x 2048x39, 4 x 128x64
     - 4 x 2048x39, 5 x 128x64
   * - placed cells without taps
     - about 50,500 (estimate)
     - 62,257

The flow removes the synthesis buffers before global placement, and then adds port buffers, repair buffers and one tie cell for each tied pin. At ``N_HYP`` = 3 the detailed placement holds 62,257 cells besides 5,377 taps. The figure at ``N_HYP`` = 2 is estimated from its synthesis in the same way.

Choice
======

We build ``N_HYP`` = 3. ``N_HYP`` = 2 would come nearer the planned 48,000 placed cells, but the 2048x39 macros must stand upright, so the core is at least 170.64 um tall. At ``N_HYP`` = 2 the 6,556 um2 of cells and 7,898 um2 of macros fill a core of about 26,700 um2 at 54%, which at that height is 157 um wide, with the long side north-south. At ``N_HYP`` = 3 the core is 253.26 um wide (1.48:1). The placed design then stands 33,700 cells under the specification's ceiling of 96,000, which leaves room for the clock tree and the hold buffers.

Not checked
===========

``N_HYP`` = 2 went through synthesis only. Its placed count is an estimate, and its floorplan was not derived.
