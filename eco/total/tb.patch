diff --git a/tb/hampi_cpd_tb.sv b/tb/hampi_cpd_tb.sv
index 4997846..fea7d0d 100644
--- a/tb/hampi_cpd_tb.sv
+++ b/tb/hampi_cpd_tb.sv
@@ -137,12 +137,17 @@ module hampi_cpd_tb;
   );
 
   // SAMPLE SOURCE
+  localparam int WORDS = 13;
+  localparam int OWN_PASS2 = 12;
+
   logic [47:0] samples [0:32767];
-  logic [31:0] expected [0:8];   // PERIODS, HYP_EN, D, then PEAK_h and ANGLE_h
-  logic [31:0] shown [0:8];      // what the result registers should hold now
+  logic [47:0] samples_2 [0:32767];   // pass 2 of a case with a snapshot of its own
+  logic [31:0] expected [0:WORDS-1];  // PERIODS, HYP_EN, D, PEAK_h ANGLE_h TOTAL_h, own pass 2
+  logic [31:0] shown [0:WORDS-1];     // what the result registers should hold now
   string       case_name = "";
 
   logic        source_arm = 1'b0;
+  logic        source_own_pass2 = 1'b0;
   int          source_depth = 1;
   int          source_pass_samples = FILL + PERIOD;
   int          source_first_delay = 0;
@@ -170,10 +175,12 @@ module hampi_cpd_tb;
     .first_delay  (source_first_delay),
     .second_delay (source_second_delay),
     .junk_outside (source_junk),
+    .own_pass2    (source_own_pass2),
     .fault_kind   (fault_kind),
     .fault_pass   (fault_pass),
     .fault_at     (fault_at),
     .line_word    (samples[source_line[14:0]]),
+    .second_word  (samples_2[source_line[14:0]]),
     .line         (source_line),
     .smp_valid    (smp_valid),
     .smp_start    (smp_start),
@@ -569,19 +576,45 @@ module hampi_cpd_tb;
     return 12'h024 + 12'(16 * hypothesis);
   endfunction
 
+  function automatic logic [11:0] total_address(int hypothesis);
+    return 12'h028 + 12'(16 * hypothesis);
+  endfunction
+
+  // Places of the result words in expected and shown
+  function automatic int peak_index(int hypothesis);
+    return 3 + 3 * hypothesis;
+  endfunction
+
+  function automatic int angle_index(int hypothesis);
+    return 4 + 3 * hypothesis;
+  endfunction
+
+  function automatic int total_index(int hypothesis);
+    return 5 + 3 * hypothesis;
+  endfunction
+
   // HYP_EN bits of hypotheses that are not built are neither stored nor read back
   function automatic logic [31:0] config_word(int periods, int hypotheses);
     return {21'd0, 3'(hypotheses & BUILT), 2'd0, 6'(periods)};
   endfunction
 
-  // PEAK_2 and ANGLE_2 read as unmapped, so zero, when only two hypotheses are built
+  // The registers of hypothesis 2 read as unmapped, so zero, when only two hypotheses are built
   task automatic check_results(input string what);
     for (int h = 0; h < 3; h++) begin
-      read_expect(peak_address(h), shown[3 + 2 * h], $sformatf("%s PEAK_%0d", what, h));
-      read_expect(angle_address(h), shown[4 + 2 * h], $sformatf("%s ANGLE_%0d", what, h));
+      read_expect(peak_address(h), shown[peak_index(h)], $sformatf("%s PEAK_%0d", what, h));
+      read_expect(angle_address(h), shown[angle_index(h)], $sformatf("%s ANGLE_%0d", what, h));
+      read_expect(total_address(h), shown[total_index(h)], $sformatf("%s TOTAL_%0d", what, h));
     end
   endtask
 
+  function automatic void clear_shown();
+    for (int h = 0; h < 3; h++) begin
+      shown[peak_index(h)] = '0;
+      shown[angle_index(h)] = '0;
+      shown[total_index(h)] = '0;
+    end
+  endfunction
+
   task automatic check_reset_values(input logic [31:0] irq_enable);
     logic [31:0] data;
     read_expect(INFO, N_HYP, "INFO");
@@ -589,8 +622,7 @@ module hampi_cpd_tb;
     read_expect(CONFIG, CONFIG_RESET, "CONFIG");
     read_expect(STATUS, 0, "STATUS");
     read_expect(IRQ_EN, irq_enable, "IRQ_EN");
-    for (int i = 3; i < 9; i++)
-      shown[i] = '0;
+    clear_shown();
     check_results("reset");
   endtask
 
@@ -604,15 +636,54 @@ module hampi_cpd_tb;
 
   string case_dir = "tests/cases";
 
+  // Sample lines in a snapshot file, -1 if it cannot be opened
+  function automatic int snapshot_lines(input string path);
+    int    file = $fopen(path, "r");
+    int    lines = 0;
+    string text;
+    if (file == 0)
+      return -1;
+    while ($fgets(text, file) > 0)
+      if (text.len() > 1 && text.substr(0, 1) != "//")
+        lines++;
+    $fclose(file);
+    return lines;
+  endfunction
+
+  task automatic read_snapshot(input string path, input int depth, input logic second);
+    int lines = snapshot_lines(path);
+    if (lines != depth)
+      fail($sformatf("snapshot %s has %0d lines, expected %0d", path, lines, depth));
+    else if (second)
+      $readmemh(path, samples_2);
+    else
+      $readmemh(path, samples);
+  endtask
+
+  // Words left at all ones mark an expected file that is short, such as one of the nine-word format
   task automatic load_case(input string name);
-    for (int i = 0; i < 9; i++)
-      expected[i] = '0;
-    $readmemh({case_dir, "/", name, ".smp"}, samples);
-    $readmemh({case_dir, "/", name, ".exp"}, expected);
-    if (expected[0] < 1 || expected[0] > 40 || expected[1] < 1 || expected[1] > 7 || expected[2] < 1 || expected[2] > 32768)
-      fail($sformatf("case %s is missing or unreadable", name));
+    string path = {case_dir, "/", name};
+    for (int i = 0; i < WORDS; i++)
+      expected[i] = '1;
+    $readmemh({path, ".exp"}, expected);
     case_name = name;
+    source_own_pass2 = expected[OWN_PASS2] == 1;
+    if (expected[0] < 1 || expected[0] > 40 || expected[1] < 1 || expected[1] > 7 || expected[2] < 1 || expected[2] > 32768
+        || expected[OWN_PASS2] > 1) begin
+      fail($sformatf("case %s is missing or unreadable", name));
+      source_depth = 1;
+      return;
+    end
     source_depth = expected[2];
+    read_snapshot({path, ".smp"}, source_depth, 1'b0);
+    if (source_own_pass2)
+      read_snapshot({path, ".pass2.smp"}, source_depth, 1'b1);
+    for (int h = 0; h < 3; h++) begin
+      if (expected[total_index(h)][31])
+        fail($sformatf("case %s expects TOTAL_%0d %08h, whose bit 31 reads 0", name, h, expected[total_index(h)]));
+      if (!expected[1][h] && (expected[peak_index(h)] != 0 || expected[angle_index(h)] != 0 || expected[total_index(h)] != 0))
+        fail($sformatf("case %s expects results of hypothesis %0d, which it does not enable", name, h));
+    end
   endtask
 
   // Each antenna turns by a quarter-turn multiple every 256 samples, x[n] = a j^(q floor(n / 256)), so every
@@ -691,8 +762,10 @@ module hampi_cpd_tb;
     expected[0] = periods;
     expected[1] = 7;
     expected[2] = 1024;
-    for (int i = 3 + 2 * N_HYP; i < 9; i++)
+    for (int i = 3; i < WORDS; i++)
       expected[i] = '0;
+    source_depth = 1024;
+    source_own_pass2 = 1'b0;
     for (int h = 0; h < N_HYP; h++) begin
       sum_i = 0;
       sum_q = 0;
@@ -705,38 +778,96 @@ module hampi_cpd_tb;
       sum_i *= WINDOWS[h];
       sum_q *= WINDOWS[h];
       cordic(sum_i, sum_q, x, z);
-      expected[3 + 2 * h] = {1'b1, 19'(periods * ((x + (1 << (MAGNITUDE_SHIFTS[h] - 1))) >>> MAGNITUDE_SHIFTS[h])), 12'd0};
-      expected[4 + 2 * h] = angle_word(periods * sum_i, periods * sum_q);
+      expected[peak_index(h)] = {1'b1, 19'(periods * ((x + (1 << (MAGNITUDE_SHIFTS[h] - 1))) >>> MAGNITUDE_SHIFTS[h])), 12'd0};
+      expected[angle_index(h)] = angle_word(periods * sum_i, periods * sum_q);
+      expected[total_index(h)] = bin_total(h, periods, 1'b0);
     end
     case_name = $sformatf("rotation %0d/%0d and %0d/%0d", amplitude_0, turns_0, amplitude_1, turns_1);
-    source_depth = 1024;
-    $display("NOTE %s over %0d periods expects %08h %08h %08h %08h %08h %08h", case_name, periods,
-             expected[3], expected[4], expected[5], expected[6], expected[7], expected[8]);
+    $display("NOTE %s over %0d periods expects %s", case_name, periods, result_words(expected));
   endtask
 
-  // Window sum of hypothesis h at sample n of a pass
-  function automatic void window_sum(input int h, input int n, output longint sum_i, output longint sum_q);
+  function automatic string result_words(input logic [31:0] words [0:WORDS-1]);
+    string text = $sformatf("%08h %08h %08h", words[peak_index(0)], words[angle_index(0)], words[total_index(0)]);
+    for (int h = 1; h < 3; h++)
+      text = {text, $sformatf(" %08h %08h %08h", words[peak_index(h)], words[angle_index(h)], words[total_index(h)])};
+    return text;
+  endfunction
+
+  // Correlation of both antennas for hypothesis h at sample n of a pass, zero before the lag
+  function automatic void correlation(input int h, input int n, input logic second, output longint c_i, output longint c_q);
     int                 lag = h == 1 ? 256 : 512;
     logic [47:0]        now;
     logic [47:0]        old;
     logic signed [11:0] part [4];
     logic signed [11:0] old_part [4];
+    c_i = 0;
+    c_q = 0;
+    if (n < lag)
+      return;
+    now = second ? samples_2[n % source_depth] : samples[n % source_depth];
+    old = second ? samples_2[(n - lag) % source_depth] : samples[(n - lag) % source_depth];
+    for (int i = 0; i < 4; i++) begin
+      part[i] = now[12 * i +: 12];
+      old_part[i] = old[12 * i +: 12];
+    end
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      c_i += (longint'(part[2 * antenna]) * old_part[2 * antenna] + longint'(part[2 * antenna + 1]) * old_part[2 * antenna + 1] + 256) >>> 9;
+      c_q += (longint'(part[2 * antenna + 1]) * old_part[2 * antenna] - longint'(part[2 * antenna]) * old_part[2 * antenna + 1] + 256) >>> 9;
+    end
+  endfunction
+
+  // Window sum of hypothesis h at sample n of a pass
+  function automatic void window_sum(input int h, input int n, output longint sum_i, output longint sum_q);
+    longint c_i;
+    longint c_q;
     sum_i = 0;
     sum_q = 0;
     for (int k = n - WINDOWS[h] + 1; k <= n; k++) begin
-      if (k < lag)
-        continue;
-      now = samples[k % source_depth];
-      old = samples[(k - lag) % source_depth];
-      for (int i = 0; i < 4; i++) begin
-        part[i] = now[12 * i +: 12];
-        old_part[i] = old[12 * i +: 12];
-      end
-      for (int antenna = 0; antenna < 2; antenna++) begin
-        sum_i += (longint'(part[2 * antenna]) * old_part[2 * antenna] + longint'(part[2 * antenna + 1]) * old_part[2 * antenna + 1] + 256) >>> 9;
-        sum_q += (longint'(part[2 * antenna + 1]) * old_part[2 * antenna] - longint'(part[2 * antenna]) * old_part[2 * antenna + 1] + 256) >>> 9;
+      correlation(h, k, 1'b0, c_i, c_q);
+      sum_i += c_i;
+      sum_q += c_q;
+    end
+  endfunction
+
+  localparam int     BIN_MAX = 524287;
+  localparam longint TOTAL_MAX = 64'h7FFF_FFFF;
+
+  // TOTAL_h that a pass over the pass 1 or pass 2 snapshot gives, the saturating sum of the bin sums
+  // after the last period
+  function automatic logic [31:0] bin_total(input int h, input int periods, input logic second);
+    int          window = WINDOWS[h];
+    longint      history_i [128];
+    longint      history_q [128];
+    longint      sum_i = 0;
+    longint      sum_q = 0;
+    longint      c_i;
+    longint      c_q;
+    longint      x;
+    logic [15:0] z;
+    int          lag_bin;
+    int          sums [PERIOD];
+    longint      total = 0;
+    for (int k = 0; k < window; k++) begin
+      history_i[k] = 0;
+      history_q[k] = 0;
+    end
+    for (int n = 0; n < FILL + PERIOD * periods; n++) begin
+      correlation(h, n, second, c_i, c_q);
+      sum_i += c_i - history_i[n % window];
+      sum_q += c_q - history_q[n % window];
+      history_i[n % window] = c_i;
+      history_q[n % window] = c_q;
+      if (n >= FILL) begin
+        cordic(sum_i, sum_q, x, z);
+        lag_bin = (n - FILL) % PERIOD;
+        sums[lag_bin] = (n - FILL < PERIOD ? 0 : sums[lag_bin]) + int'((x + (1 << (MAGNITUDE_SHIFTS[h] - 1))) >>> MAGNITUDE_SHIFTS[h]);
+        if (sums[lag_bin] > BIN_MAX)
+          sums[lag_bin] = BIN_MAX;
       end
     end
+    for (int b = 0; b < PERIOD; b++)
+      total = total + sums[b] > TOTAL_MAX ? TOTAL_MAX : total + sums[b];
+    return 32'(total);
   endfunction
 
   // Periods 0 to 3 give hypotheses 0 and 2 a window sum of 36 x 32768 in bin 3839, so their offset
@@ -756,9 +887,10 @@ module hampi_cpd_tb;
     expected[0] = 5;
     expected[1] = 7;
     expected[2] = FILL + 5 * PERIOD;
-    for (int i = 3 + 2 * N_HYP; i < 9; i++)
+    for (int i = 3; i < WORDS; i++)
       expected[i] = '0;
     source_depth = expected[2];
+    source_own_pass2 = 1'b0;
     for (int n = 0; n < source_depth; n++)
       samples[n] = '0;
     for (int period = 0; period < 5; period++) begin
@@ -782,12 +914,12 @@ module hampi_cpd_tb;
         total_i += sum_i;
         total_q += sum_q;
       end
-      expected[3 + 2 * h] = {1'b1, 19'(value), 12'(peak_bins[h])};
-      expected[4 + 2 * h] = angle_word(total_i, total_q);
+      expected[peak_index(h)] = {1'b1, 19'(value), 12'(peak_bins[h])};
+      expected[angle_index(h)] = angle_word(total_i, total_q);
+      expected[total_index(h)] = bin_total(h, 5, 1'b0);
     end
     case_name = "last bin";
-    $display("NOTE %s expects %08h %08h %08h %08h %08h %08h", case_name,
-             expected[3], expected[4], expected[5], expected[6], expected[7], expected[8]);
+    $display("NOTE %s expects %s", case_name, result_words(expected));
   endtask
 
   task automatic rearm_source();
@@ -888,11 +1020,23 @@ module hampi_cpd_tb;
     await_search(done);
     wait_aclk(1);
     read_expect(STATUS, DONE, "STATUS after a search");
-    for (int i = 0; i < 9; i++)
-      shown[i] = expected[i];
+    shown = expected;
     check_results(case_name);
   endtask
 
+  // A register that must keep its value or return to zero proves nothing if it held that value already
+  function automatic void require_new_totals();
+    for (int h = 0; h < N_HYP; h++)
+      if (expected[1][h] && expected[total_index(h)] == shown[total_index(h)])
+        fail($sformatf("case %s gives TOTAL_%0d %08h, which it reads already", case_name, h, shown[total_index(h)]));
+  endfunction
+
+  function automatic void require_shown_totals(input logic [31:0] hypotheses);
+    for (int h = 0; h < N_HYP; h++)
+      if (hypotheses[h] && shown[total_index(h)] == 0)
+        fail($sformatf("TOTAL_%0d reads zero already", h));
+  endfunction
+
   // A write reaches its register this many aclk edges after its handshake
   int write_latency = 1;
 
@@ -934,8 +1078,7 @@ module hampi_cpd_tb;
     expect_word("STATUS BUSY in pass 1", data, BUSY);
     await_search(done);
     read_expect(STATUS, DONE, "STATUS after the search");
-    for (int i = 0; i < 9; i++)
-      shown[i] = expected[i];
+    shown = expected;
     check_results("workload");
     end_check();
 
@@ -954,8 +1097,11 @@ module hampi_cpd_tb;
     begin_check("search with every hypothesis, P 1");
     full_search(DONE);
     end_check();
-    load_case("periods1");
     begin_check("one hypothesis, P 1, disabled results read zero");
+    load_case("periods1");
+    if ((expected[1] & BUILT) == BUILT)
+      fail("case periods1 disables no hypothesis");
+    require_shown_totals(~expected[1] & BUILT);
     full_search(DONE);
     end_check();
   endtask
@@ -968,7 +1114,9 @@ module hampi_cpd_tb;
   endtask
 
   task automatic test_back_to_back();
-    logic done;
+    logic        done;
+    logic [31:0] first_total;
+    logic [31:0] second_total;
     load_case("search_a");
     begin_check("S2 S3 first of two searches");
     full_search(DONE);
@@ -988,12 +1136,30 @@ module hampi_cpd_tb;
     read_expect(CONFIG, config_word(40, 7), "CONFIG during pass 2");
     await_search(done);
     read_expect(STATUS, DONE, "STATUS after the search");
-    for (int i = 0; i < 9; i++)
-      shown[i] = expected[i];
+    shown = expected;
     check_results("search_b");
     read_expect(CONFIG, config_word(40, 7), "CONFIG after the search");
     end_check();
 
+    // Pass 2 brings other bin sums, so any accumulation after pass 1 changes TOTAL_h
+    begin_check("pass 2 on another snapshot, TOTAL from pass 1 alone");
+    load_case("pass2_other");
+    if (!source_own_pass2)
+      fail("case pass2_other has no pass 2 snapshot");
+    for (int h = 0; h < N_HYP; h++) begin
+      if (!expected[1][h])
+        continue;
+      first_total = bin_total(h, expected[0], 1'b0);
+      second_total = bin_total(h, expected[0], 1'b1);
+      $display("NOTE pass2_other TOTAL_%0d %0d from pass 1, %0d from pass 2", h, first_total, second_total);
+      if (first_total != expected[total_index(h)])
+        fail($sformatf("pass 1 sums to TOTAL_%0d %08h, the case expects %08h", h, first_total, expected[total_index(h)]));
+      if (second_total == first_total)
+        fail($sformatf("pass 2 alone sums to the same TOTAL_%0d", h));
+    end
+    full_search(DONE);
+    end_check();
+
     // Small sums: the offset sum of hypothesis 1 is -36 and normalized with k = 0
     load_rotation(16, 2, 16, 2, 1);
     begin_check("S2 S3 third search, small square wave, ties go to bin 0");
@@ -1008,6 +1174,9 @@ module hampi_cpd_tb;
   endtask
 
   task automatic test_impulse();
+    logic [31:0]        data;
+    logic signed [11:0] part;
+    int                 outside = 0;
     load_case("impulse");
     begin_check("M1 delay taps at exactly 256 and 512");
     full_search(DONE);
@@ -1017,6 +1186,26 @@ module hampi_cpd_tb;
     begin_check("peak in the last bin, normalization shift set by the last sample");
     full_search(DONE);
     end_check();
+
+    // Every product of parts within -11 to 11 rounds to zero
+    begin_check("weak snapshot, VALUE and TOTAL read zero");
+    load_case("weak");
+    for (int n = 0; n < source_depth; n++)
+      for (int i = 0; i < 4; i++) begin
+        part = samples[n][12 * i +: 12];
+        if (part < -11 || part > 11)
+          outside++;
+      end
+    if (outside != 0)
+      fail($sformatf("case weak has %0d parts outside -11 to 11", outside));
+    full_search(DONE);
+    for (int h = 0; h < N_HYP; h++) begin
+      read_reg(peak_address(h), data);
+      if (data[30:12] != 0)
+        fail($sformatf("PEAK_%0d VALUE is %0d", h, data[30:12]));
+      read_expect(total_address(h), 0, $sformatf("weak TOTAL_%0d", h));
+    end
+    end_check();
   endtask
 
   task automatic test_core_reset();
@@ -1034,6 +1223,8 @@ module hampi_cpd_tb;
     end_check();
 
     begin_check("S5 core reset mid-pass 1, LOST enabled");
+    load_case("impulse");
+    require_new_totals();
     prepare_search(LOST);
     start_search(OKAY);
     wait_sample(0, 2000);
@@ -1045,7 +1236,7 @@ module hampi_cpd_tb;
     join
     if (dropped || response != OKAY || read_edge > start_edge + 2)
       fail($sformatf("read in core reset accepted on aclk edge %0d (reset from %0d), answered %0d", read_edge, start_edge, response));
-    expect_word("PEAK_0 read in core reset", data, shown[3]);
+    expect_word("PEAK_0 read in core reset", data, shown[peak_index(0)]);
     watch_quiet(400, "after the core reset", 1'b1);
     read_expect(STATUS, LOST, "STATUS after the core reset");
     if (!irq)
@@ -1060,11 +1251,19 @@ module hampi_cpd_tb;
     end_check();
 
     begin_check("S5 core reset mid-pass 2, LOST not enabled");
+    require_new_totals();
     prepare_search(DONE);
     start_search(OKAY);
     wait_sample(1, 1500);
     wait_clk(1);
-    core_reset(4);
+    start_edge = aclk_count;
+    fork
+      core_reset(4);
+      axi_read(total_address(N_HYP - 1), 0, 0, data, response, dropped);
+    join
+    if (dropped || response != OKAY || read_edge > start_edge + 2)
+      fail($sformatf("read in core reset accepted on aclk edge %0d (reset from %0d), answered %0d", read_edge, start_edge, response));
+    expect_word($sformatf("TOTAL_%0d read in core reset", N_HYP - 1), data, shown[total_index(N_HYP - 1)]);
     watch_quiet(400, "after the core reset");
     read_expect(STATUS, LOST, "STATUS after the core reset");
     if (irq)
@@ -1073,6 +1272,7 @@ module hampi_cpd_tb;
     end_check();
 
     begin_check("S5 START while the core is in reset");
+    load_case("short");
     prepare_search(ALL_EVENTS);
     source_arm = 1'b0;
     wait_aclk(1);
@@ -1174,6 +1374,7 @@ module hampi_cpd_tb;
     end_check();
 
     begin_check("S1 AXI reset mid-pass with transfers in flight");
+    require_shown_totals(BUILT);
     prepare_search(ALL_EVENTS);
     start_search(OKAY);
     wait_sample(0, 2000);
@@ -1211,6 +1412,7 @@ module hampi_cpd_tb;
 
     begin_check("S1 AXI reset after a finished search");
     full_search(DONE);
+    require_shown_totals(BUILT);
     wait_aclk(1);
     axi_reset(2);
     write_reg(IRQ_EN, ALL_EVENTS);
@@ -1398,8 +1600,7 @@ module hampi_cpd_tb;
         watch_quiet(200, $sformatf("core reset %0d clk cycles from START", offset), 1'b1);
         read_reg(STATUS, data);
         if (data == DONE) begin
-          for (int i = 0; i < 9; i++)
-            shown[i] = expected[i];
+          shown = expected;
         end else if (data != LOST)
           fail($sformatf("core reset %0d cycles from START left STATUS %02h, expected DONE or LOST alone", offset, data));
         check_results(data == DONE ? "delivered" : "unchanged");
@@ -1481,6 +1682,10 @@ module hampi_cpd_tb;
     int          target;
     int          effect;
     int          set_edge;
+    int          hypothesis;
+    int          index;
+    logic [11:0] address;
+    string       what;
 
     load_case("short");
     begin_check("AW before W and W before AW");
@@ -1552,7 +1757,7 @@ module hampi_cpd_tb;
     begin_check("unmapped addresses and read-only fields");
     write_reg(IRQ_EN, 32'h06);
     for (int address = 12'h014; address < 12'h100; address += 4) begin
-      if (address >= 12'h020 && address < 12'h020 + 16 * N_HYP && address % 16 < 8)
+      if (address >= 12'h020 && address < 12'h020 + 16 * N_HYP && address % 16 < 12)
         continue;
       read_expect(12'(address), 0, "unmapped");
     end
@@ -1565,14 +1770,15 @@ module hampi_cpd_tb;
     write_expect(INFO, 32'hFFFF_FFFF, 4'hF, OKAY);
     write_expect(peak_address(1), 32'hFFFF_FFFF, 4'hF, OKAY);
     write_expect(angle_address(2), 32'hFFFF_FFFF, 4'hF, OKAY);
+    write_expect(total_address(0), 32'hFFFF_FFFF, 4'hF, OKAY);
+    write_expect(total_address(N_HYP - 1), 32'h7FFF_FFFF, 4'hF, OKAY);
     write_expect(STATUS, 32'h0000_0001, 4'hF, OKAY);
     read_expect(INFO, N_HYP, "INFO after a write");
     read_expect(CTRL, 0, "CTRL");
     read_expect(CONFIG, config_word(expected[0], expected[1]), "CONFIG after unmapped writes");
     read_expect(IRQ_EN, 32'h06, "IRQ_EN after unmapped writes");
     read_expect(STATUS, 0, "STATUS after a write of BUSY");
-    for (int i = 3; i < 9; i++)
-      shown[i] = '0;
+    clear_shown();
     check_results("after writes to read-only registers");
     write_expect(12'h013, 32'h0000_0010, 4'hF, OKAY);
     read_expect(IRQ_EN, 32'h10, "IRQ_EN written at byte 3");
@@ -1637,8 +1843,7 @@ module hampi_cpd_tb;
     write_expect(CTRL, 1, 4'hF, SLVERR);
     await_search(done);
     read_expect(STATUS, DONE, "STATUS after the search");
-    for (int i = 0; i < 9; i++)
-      shown[i] = expected[i];
+    shown = expected;
     check_results("search with refused STARTs");
     done_offset = aclk_of(irq_rise_edge) - 1 - search_edge;
     watch_quiet(300, "after the search");
@@ -1688,8 +1893,7 @@ module hampi_cpd_tb;
             fail($sformatf("irq fell on clk edge %0d, expected %0d", irq_fall_edge, clk_of(effect + 1)));
         end
       end
-      for (int i = 0; i < 9; i++)
-        shown[i] = expected[i];
+      shown = expected;
       check_results(case_name);
       end_check();
     end
@@ -1710,8 +1914,7 @@ module hampi_cpd_tb;
       set_edge = aclk_of(irq_rise_edge) - 1;
       if (effect - set_edge != step)
         fail($sformatf("START took effect %0d cycles after the search ended, aimed at %0d", effect - set_edge, step));
-      for (int i = 0; i < 9; i++)
-        shown[i] = expected[i];
+      shown = expected;
       if (effect <= set_edge) begin
         if (dropped || response != SLVERR)
           fail($sformatf("START in the cycle the search ended answered %0d, expected SLVERR", response));
@@ -1730,7 +1933,48 @@ module hampi_cpd_tb;
       end_check();
     end
 
+    // Reads taken on the edge that loads the results and one edge later, PEAK_h and TOTAL_h alike
+    for (int step = 0; step <= 1; step++)
+      for (int kind = 0; kind <= 1; kind++) begin
+        hypothesis = (2 * step + kind) % N_HYP;
+        if (kind == 0) begin
+          address = peak_address(hypothesis);
+          index = peak_index(hypothesis);
+          what = $sformatf("PEAK_%0d", hypothesis);
+        end else begin
+          address = total_address(hypothesis);
+          index = total_index(hypothesis);
+          what = $sformatf("TOTAL_%0d", hypothesis);
+        end
+        begin_check($sformatf("read of %s %0d cycles after the results load", what, step));
+        load_case(kind == 0 ? "impulse" : "short");
+        if (expected[index] == shown[index])
+          fail($sformatf("case %s gives %s %08h, which it reads already", case_name, what, shown[index]));
+        prepare_search(DONE);
+        start_search(OKAY);
+        target = search_edge + done_offset + step;
+        wait_aclk_edge(target - 1);
+        axi_read(address, 0, 0, data, read_response, read_dropped);
+        wait_aclk(4);
+        if (irq_rises == irq_base)
+          fail("no done event");
+        else begin
+          set_edge = aclk_of(irq_rise_edge) - 1;
+          if (read_dropped || read_response != OKAY)
+            fail($sformatf("read of %s answered %0d", what, read_response));
+          else if (read_edge - set_edge != step)
+            fail($sformatf("read of %s taken %0d cycles after the results loaded, aimed at %0d", what, read_edge - set_edge, step));
+          else
+            expect_word($sformatf("%s read %0d cycles after the results load", what, step), data,
+                        step == 0 ? shown[index] : expected[index]);
+        end
+        shown = expected;
+        check_results(case_name);
+        end_check();
+      end
+
     begin_check("AXI reset during a search and a transfer");
+    require_shown_totals(BUILT);
     prepare_search(ALL_EVENTS);
     start_search(OKAY);
     wait_sample(1, 700);
@@ -1765,6 +2009,11 @@ module hampi_cpd_tb;
         2: begin_check("start without valid in pass 1 counts as a gap");
         default: begin_check("gap on the last sample of pass 2");
       endcase
+
+      // The failed searches run on other data, so that results written by mistake show
+      if (kind == 0)
+        load_case("impulse");
+      require_new_totals();
       prepare_search(kind == 0 ? GAP_ERROR : kind == 1 ? START_ERROR : kind == 2 ? DONE : GAP_ERROR);
       fault_kind = kind == 1 ? 2 : kind == 2 ? 3 : 1;
       fault_pass = kind == 0 || kind == 2 ? 0 : 1;
@@ -1804,8 +2053,7 @@ module hampi_cpd_tb;
     start_search(OKAY);
     await_search(done);
     read_expect(STATUS, DONE, "STATUS after the search");
-    for (int i = 0; i < 9; i++)
-      shown[i] = expected[i];
+    shown = expected;
     check_results("impulse with junk around the passes");
     source_junk = 1'b0;
     source_first_delay = 0;
@@ -1817,7 +2065,7 @@ module hampi_cpd_tb;
   // MAIN
   initial begin
     logic [31:0] data;
-    for (int i = 0; i < 9; i++) begin
+    for (int i = 0; i < WORDS; i++) begin
       expected[i] = '0;
       shown[i] = '0;
     end
@@ -1829,7 +2077,7 @@ module hampi_cpd_tb;
       "periods1":        watchdog_edges = 40000;
       "periods40":       watchdog_edges = 340000;
       "back_to_back":    watchdog_edges = 250000;
-      "impulse":         watchdog_edges = 80000;
+      "impulse":         watchdog_edges = 120000;
       "core_reset":      watchdog_edges = 150000;
       "axi_reset":       watchdog_edges = 100000;
       "both_resets":     watchdog_edges = 150000;
diff --git a/tb/hcpd_sample_source.sv b/tb/hcpd_sample_source.sv
index 36c5062..98ceae8 100644
--- a/tb/hcpd_sample_source.sv
+++ b/tb/hcpd_sample_source.sv
@@ -12,10 +12,12 @@ module hcpd_sample_source (
   input  int          first_delay,      // ready cycles before the start of pass 1
   input  int          second_delay,     // same for pass 2
   input  logic        junk_outside,     // random traffic outside passes
+  input  logic        own_pass2,        // pass 2 reads second_word instead of line_word
   input  int          fault_kind,       // 0 none, 1 gap, 2 restart, 3 start without valid, 4 start after the pass
   input  int          fault_pass,
   input  int          fault_at,
   input  logic [47:0] line_word,
+  input  logic [47:0] second_word,
   output int          line,
 
   // sample port
@@ -48,11 +50,15 @@ module hcpd_sample_source (
   logic [47:0] junk_data = '0;
   logic        fault_now;
   logic        starting;
+  logic        pass_now;
+  logic [47:0] pass_word;
 
   // STREAM
   assign fault_now = in_pass && fault_kind != 0 && current_pass == fault_pass[0] && sample_count == fault_at;
   assign starting = arm && !in_pass && st_ready && wait_count >= (st_pass ? second_delay : first_delay);
   assign line = in_pass ? line_count : 0;
+  assign pass_now = in_pass ? current_pass : st_pass;
+  assign pass_word = own_pass2 && pass_now ? second_word : line_word;
 
   always_comb begin
     smp_valid = 1'b0;
@@ -61,11 +67,11 @@ module hcpd_sample_source (
     if (starting) begin
       smp_valid = 1'b1;
       smp_start = 1'b1;
-      smp_data = line_word;
+      smp_data = pass_word;
     end else if (in_pass) begin
       smp_valid = !(fault_now && (fault_kind == FAULT_GAP || fault_kind == FAULT_START_ONLY));
       smp_start = fault_now && (fault_kind == FAULT_RESTART || fault_kind == FAULT_START_ONLY);
-      smp_data = line_word;
+      smp_data = pass_word;
     end else if (arm && just_ended && fault_kind == FAULT_LATE_START && !st_ready) begin
       smp_valid = 1'b1;
       smp_start = 1'b1;
