diff --git a/rtl/hampi_cpd.sv b/rtl/hampi_cpd.sv
index d18ce67..31abcfe 100644
--- a/rtl/hampi_cpd.sv
+++ b/rtl/hampi_cpd.sv
@@ -62,6 +62,7 @@ module hampi_cpd #(
   logic [N_HYP*12-1:0] res_bin;
   logic [N_HYP*19-1:0] res_value;
   logic [N_HYP*12-1:0] res_angle;
+  logic [N_HYP*31-1:0] res_total;
 
   // sequence
   logic [5:0]          periods;
@@ -122,7 +123,8 @@ module hampi_cpd #(
     .res_valid      (res_valid),
     .res_bin        (res_bin),
     .res_value      (res_value),
-    .res_angle      (res_angle)
+    .res_angle      (res_angle),
+    .res_total      (res_total)
   );
 
   // SEQUENCER
@@ -298,7 +300,8 @@ module hampi_cpd #(
       .write_bin,
       .bin_sum     (bin_sums[19*h +: 19]),
       .peak_bin,
-      .peak_value
+      .peak_value,
+      .total       (res_total[31*h +: 31])
     );
 
     hcpd_offset_accum #(
diff --git a/rtl/hcpd_peak.sv b/rtl/hcpd_peak.sv
index 191f84c..133f2e3 100644
--- a/rtl/hcpd_peak.sv
+++ b/rtl/hcpd_peak.sv
@@ -1,4 +1,4 @@
-// Running maximum of one hypothesis's bin sums over the last period.
+// Running maximum and total of one hypothesis's bin sums over the last period.
 module hcpd_peak (
   input  logic        clk,
   input  logic        rst_n,
@@ -9,7 +9,8 @@ module hcpd_peak (
   input  logic [11:0] write_bin,
   input  logic [18:0] bin_sum,
   output logic [11:0] peak_bin,
-  output logic [18:0] peak_value
+  output logic [18:0] peak_value,
+  output logic [30:0] total
 );
 
   logic gclk;
@@ -35,4 +36,41 @@ module hcpd_peak (
     end
   end
 
+  // TOTAL
+
+  // Bin 0 of the last period restarts the sum. It saturates at 2^31 - 1 like every accumulator,
+  // although 3,840 bin sums of at most 2^19 - 1 stay below that.
+  localparam logic [30:0] TOTAL_MAX = '1;
+
+  logic [31:0] total_next;
+
+  assign total_next = {1'b0, total} + 32'(bin_sum);
+
+  always_ff @(posedge gclk) begin
+    if (write_valid && write_last) begin
+      if (write_bin == '0)
+        total <= 31'(bin_sum);
+      else
+        total <= total_next[31] ? TOTAL_MAX : total_next[30:0];
+    end
+  end
+
+  // The total crosses to aclk as it stands, so it must hold from the end of the first pass, when
+  // the enable falls, until the register side has loaded it. A check for simulation only: if the
+  // unit was disabled before an edge, that edge left the total unchanged.
+`ifndef SYNTHESIS
+  logic        hold_check;
+  logic [30:0] total_before;
+
+  always_ff @(posedge clk) begin
+    hold_check   <= rst_n && !enable && !scan_en;
+    total_before <= total;
+  end
+
+  always_ff @(posedge clk) begin
+    if (hold_check)
+      assert (total == total_before);
+  end
+`endif
+
 endmodule
diff --git a/rtl/hcpd_regs.sv b/rtl/hcpd_regs.sv
index 0d8ac93..b2ac47e 100644
--- a/rtl/hcpd_regs.sv
+++ b/rtl/hcpd_regs.sv
@@ -38,7 +38,8 @@ module hcpd_regs #(
   input  logic [N_HYP-1:0]     res_valid,
   input  logic [N_HYP*12-1:0]  res_bin,        // hypothesis h in bits 12h+11:12h
   input  logic [N_HYP*19-1:0]  res_value,
-  input  logic [N_HYP*12-1:0]  res_angle
+  input  logic [N_HYP*12-1:0]  res_angle,
+  input  logic [N_HYP*31-1:0]  res_total       // held by the peak units from the end of pass 1
 );
 
   // REGISTER MAP
@@ -50,6 +51,7 @@ module hcpd_regs #(
   localparam logic [11:0] ADDR_IRQ_EN   = 12'h010;
   localparam logic [11:0] ADDR_PEAK     = 12'h020;
   localparam logic [11:0] ADDR_ANGLE    = 12'h024;
+  localparam logic [11:0] ADDR_TOTAL    = 12'h028;
   localparam logic [11:0] RESULT_STRIDE = 12'h010;
 
   localparam logic [5:0] PERIODS_RESET = 6'd4;
@@ -101,6 +103,7 @@ module hcpd_regs #(
   logic [N_HYP-1:0][11:0] peak_bin;
   logic [N_HYP-1:0][18:0] peak_value;
   logic [N_HYP-1:0][11:0] angle;
+  logic [N_HYP-1:0][30:0] total;
 
   logic [11:0]            read_addr;
   logic [31:0]            read_value;
@@ -269,12 +272,14 @@ module hcpd_regs #(
       peak_bin <= '0;
       peak_value <= '0;
       angle <= '0;
+      total <= '0;
     end else begin
       peak_valid <= res_valid;
       for (int h = 0; h < N_HYP; h++) begin
         peak_bin[h] <= res_valid[h] ? res_bin[12*h +: 12] : 12'd0;
         peak_value[h] <= res_valid[h] ? res_value[19*h +: 19] : 19'd0;
         angle[h] <= res_valid[h] ? res_angle[12*h +: 12] : 12'd0;
+        total[h] <= res_valid[h] ? res_total[31*h +: 31] : 31'd0;
       end
     end
   end
@@ -304,6 +309,8 @@ module hcpd_regs #(
             read_value = {peak_valid[h], peak_value[h], peak_bin[h]};
           if (read_addr == ADDR_ANGLE + RESULT_STRIDE * 12'(h))
             read_value = 32'(signed'(angle[h]));
+          if (read_addr == ADDR_TOTAL + RESULT_STRIDE * 12'(h))
+            read_value = {1'b0, total[h]};
         end
       end
     endcase
