====================================
Pin access of the 2048x39 macros
====================================

The plan laid the 2048x39 macros east-west, rotated by 90 degrees, and asked for a trial that routes every pin of the rotated macros before the outline is fixed. The second review of the plan showed that the process allows no 90 degree rotation of a macro, because the gate and fin direction is fixed. The trial of rotated macros was therefore not run. The macros stand upright, in R0 and MY, with their pin edges facing a 12 um channel (specification, Floorplan).

The upright pins are 24 nm squares on M4 at the macro's west edge (east edge in MY), reached along M4 from the channel. The first detailed route with no violations (run signoff-route-1) covers it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   PASS  routing      6 of 6 items passed, 356 s
   PASS  macros       11 of 11 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 142 s

So every pin of the four 2048x39 and the five 128x64 macros was routed with no router marker, no open and no short. The floorplan check in CI rejects any macro that is not in R0, MX, MY or R180.
