diff --git a/doc/interface.rst b/doc/interface.rst
index c25ee33..666779d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -236,8 +236,20 @@ Byte addresses on 12 bits. Address bits 1:0 are ignored. Reads of other addresse
      - RO
      - 0
      - ANGLE, 12-bit two's complement, sign-extended, in 1/4096 of the subcarrier spacing
+   * - 0x028 + 0x10 h
+     - TOTAL_h
+     - 30:0
+     - RO
+     - 0
+     - TOTAL, the sum of the 3,840 bin sums of hypothesis ``h`` at the end of pass 1
+   * -
+     -
+     - 31
+     - RO
+     - 0
+     - reads 0
 
-PEAK_h and ANGLE_h exist for every built hypothesis (0x020 to 0x044 with ``N_HYP`` = 3). A disabled hypothesis reads zero after a search.
+PEAK_h, ANGLE_h and TOTAL_h exist for every built hypothesis (0x020 to 0x048 with ``N_HYP`` = 3, that is TOTAL_h at 0x028, 0x038 and 0x048). A disabled hypothesis reads zero in all three after a search.
 
 ``irq`` is the OR of STATUS bits 4:1 masked by IRQ_EN, from a flop, so it follows a STATUS or IRQ_EN change by one ``aclk`` cycle.
 
@@ -255,7 +267,13 @@ A write of 0 to START, or a write that does not strobe byte 0, does nothing and
 Results
 -------
 
-When a search ends with results, PEAK_h and ANGLE_h are written for every hypothesis, DONE is set and BUSY is cleared in the same cycle. When it ends with an error, only the error bit is set and BUSY is cleared. The results keep their previous values.
+When a search ends with results, PEAK_h, ANGLE_h and TOTAL_h are written for every hypothesis, DONE is set and BUSY is cleared in the same cycle. When it ends with an error or with LOST, only that bit is set and BUSY is cleared. The results keep their previous values. ``aresetn`` clears them to 0, also in the middle of a search, and the aborted search loads nothing afterwards.
+
+TOTAL_h sums the bin sums that PEAK_h takes its maximum from, as they stand at the end of pass 1. VALUE alone scales with the received level and the noise, so a level-free detection test uses the peak-to-average ratio of the bin sums:
+
+``ratio = 3840 x VALUE / TOTAL``
+
+It lies between 1 (all bins equal) and 3,840 (a single nonzero bin). TOTAL_h = 0 with VALUE = 0 means that every bin sum is zero, that is, the snapshot gave no correlation at all. A snapshot whose I/Q parts all lie within -11 to 11 always reads so, because every product then rounds to zero. Software must therefore check for TOTAL = 0 before it divides.
 
 Handshakes
 ----------
@@ -274,6 +292,14 @@ Collisions
      - the write takes effect once both are held, either order gives the same result
    * - read and write of one register in one cycle
      - the read returns the value before the write
+   * - read of PEAK_h, ANGLE_h or TOTAL_h during a search
+     - the results of the previous search, or 0 after ``aresetn``
+   * - read of PEAK_h, ANGLE_h or TOTAL_h in the cycle that a search ends with results
+     - the value before the search ended, the new results from the next cycle on
+   * - read of PEAK_h, ANGLE_h or TOTAL_h after a search that ended with an error or LOST
+     - the results of the previous search, unchanged
+   * - read of PEAK_h, ANGLE_h or TOTAL_h while ``rst_n`` is low
+     - the value before the core reset, with OKAY
    * - W1C of a STATUS bit in the cycle that the core sets it
      - the bit stays set
    * - START in the cycle that a search ends
diff --git a/doc/spec.rst b/doc/spec.rst
index 3373b0d..b23ff52 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -71,7 +71,7 @@ Search
 
 A search is started by a START write and runs two passes over the same snapshot. Each pass is ``F + 3840 P`` samples long, where ``P`` is the pass length in periods (1 to 40). We number the samples of a pass ``n = 0, 1, ...`` from its pass-start sample. Samples ``n < F`` only fill the delay line and the sums. Sample ``n >= F`` lies in period ``p = (n - F) div 3840`` at bin ``b = (n - F) mod 3840``.
 
-Pass 1 accumulates the magnitude of every window into its bin and takes the peak bin of each hypothesis. Pass 2 accumulates the complex window sum at that peak bin over all periods. The angle of that sum is the offset result.
+Pass 1 accumulates the magnitude of every window into its bin and takes the peak bin and the total of the bin sums of each hypothesis. Pass 2 accumulates the complex window sum at that peak bin over all periods. The angle of that sum is the offset result.
 
 Normal sequence
 ---------------
@@ -165,6 +165,17 @@ Peak (pass 1)
 
 Over the last period ``p = P - 1``, in bin order, the core keeps the largest ``B_h[b]`` after its update and its bin. A later bin replaces the held one only if its sum is strictly larger, so the lowest bin wins a tie. The results are PEAK_BIN and PEAK_VALUE.
 
+Total (pass 1)
+--------------
+
+Each peak unit also adds up the bin sums that it compares in the last period, one add a cycle. Bin 0 restarts the total:
+
+``TOTAL_h = B_h[0]``, then ``TOTAL_h = sat31(TOTAL_h + B_h[b])`` for ``b`` = 1 to 3,839
+
+The total is 31 bits unsigned, and ``sat31`` limits it to 2^31 - 1. The widest legal sum is 3,840 x 327,640 = 1,258,137,600, and even 3,840 bin sums at the 19-bit ceiling give 2,013,262,080, so the saturation cannot be reached from any input. It stays in the design as required, and the coverage and mutant results list it with this reason.
+
+The peak unit's clock runs only in pass 1 and its drain. The total crosses to ``aclk`` with the other results as it stands, and it must hold from the end of pass 1 until the register side has loaded it. Pass 2 leaves it unchanged, whatever samples it carries.
+
 Offset sum (pass 2)
 -------------------
 
@@ -242,7 +253,7 @@ One module a file. Each unit has its own clock gate ``hcpd_clock_gate`` (ICGx1 w
      - read-modify-write of the bin sums, banked even and odd
      - 2 fakeram7_2048x39 per two hypotheses
    * - ``hcpd_peak``
-     - running maximum over the last period
+     - running maximum and total over the last period
      - flops
    * - ``hcpd_offset_accum``
      - complex sum at the peak bin, normalization
