// Power-up reset check: no control output of Hampi-CPD is unknown after its reset.
`timescale 1ps/1fs

module reset_x_tb;

  localparam real CLK_HALF_PS  = 508.625;   // clk 1017.25 ps, aclk 2034.5 ps
  localparam int  RUN_CYCLES   = 300;
  localparam int  RESET_CYCLES = 4;      // clk cycles, also 2 aclk cycles

  // CLOCKS
  // Rising edges of aclk coincide with every second rising edge of clk
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      #(CLK_HALF_PS);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_HALF_PS);
      clk = 1'b0;
    end
  end

  // DUT
  // No AXI or sample traffic. Data, addresses and the ready inputs stay unknown, so that no
  // control output can depend on them.
  logic        rst_n;
  logic        aresetn;
  logic        st_ready;
  logic        st_pass;
  logic        st_busy;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  hampi_cpd #(.N_HYP(3)) dut (
    .clk, .aclk, .rst_n, .aresetn,
    .smp_valid   (1'b0),
    .smp_start   (1'b0),
    .smp_data    ('x),
    .st_ready, .st_pass, .st_busy,
    .axi_awaddr  ('x),
    .axi_awvalid (1'b0),
    .axi_awready,
    .axi_wdata   ('x),
    .axi_wstrb   ('x),
    .axi_wvalid  (1'b0),
    .axi_wready,
    .axi_bresp,
    .axi_bvalid,
    .axi_bready  (1'bx),
    .axi_araddr  ('x),
    .axi_arvalid (1'b0),
    .axi_arready,
    .axi_rdata,
    .axi_rresp,
    .axi_rvalid,
    .axi_rready  (1'bx),
    .irq,
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out
  );

  // CLOCK GATES
  // Verilog counts a rise into X as a clock edge, so a flop behind a gate whose latch is unknown
  // still takes its reset value in simulation. Each gate is therefore watched, and counts as clean
  // once it has passed a rising edge from 0 to 1 while its domain's reset is low.
  localparam int GATES     = 19;
  localparam int SEQUENCER = 0;
  localparam int RESULTS   = 18;             // the only gate on aclk

  logic gate_clock [GATES];
  logic gate_clean [GATES];
  string gate_name [GATES];

  assign gate_clock[0]  = dut.u_sequencer.gclk;
  assign gate_clock[1]  = dut.u_ingress.gclk;
  assign gate_clock[2]  = dut.u_delay_line.gclk;
  assign gate_clock[3]  = dut.u_correlator_512.gclk;
  assign gate_clock[4]  = dut.u_correlator_256.gclk;
  assign gate_clock[5]  = dut.u_lag_accum.gclk;
  assign gate_clock[6]  = dut.g_hypothesis[0].u_moving_sum.gclk;
  assign gate_clock[7]  = dut.g_hypothesis[1].u_moving_sum.gclk;
  assign gate_clock[8]  = dut.g_hypothesis[2].u_moving_sum.gclk;
  assign gate_clock[9]  = dut.g_hypothesis[0].u_cordic.gclk;
  assign gate_clock[10] = dut.g_hypothesis[1].u_cordic.gclk;
  assign gate_clock[11] = dut.g_hypothesis[2].u_cordic.gclk;
  assign gate_clock[12] = dut.g_hypothesis[0].u_peak.gclk;
  assign gate_clock[13] = dut.g_hypothesis[1].u_peak.gclk;
  assign gate_clock[14] = dut.g_hypothesis[2].u_peak.gclk;
  assign gate_clock[15] = dut.g_hypothesis[0].u_offset_accum.gclk;
  assign gate_clock[16] = dut.g_hypothesis[1].u_offset_accum.gclk;
  assign gate_clock[17] = dut.g_hypothesis[2].u_offset_accum.gclk;
  assign gate_clock[18] = dut.u_regs.results_clk;

  initial begin
    gate_name[0]  = "u_sequencer";
    gate_name[1]  = "u_ingress";
    gate_name[2]  = "u_delay_line";
    gate_name[3]  = "u_correlator_512";
    gate_name[4]  = "u_correlator_256";
    gate_name[5]  = "u_lag_accum";
    gate_name[6]  = "g_hypothesis[0].u_moving_sum";
    gate_name[7]  = "g_hypothesis[1].u_moving_sum";
    gate_name[8]  = "g_hypothesis[2].u_moving_sum";
    gate_name[9]  = "g_hypothesis[0].u_cordic";
    gate_name[10] = "g_hypothesis[1].u_cordic";
    gate_name[11] = "g_hypothesis[2].u_cordic";
    gate_name[12] = "g_hypothesis[0].u_peak";
    gate_name[13] = "g_hypothesis[1].u_peak";
    gate_name[14] = "g_hypothesis[2].u_peak";
    gate_name[15] = "g_hypothesis[0].u_offset_accum";
    gate_name[16] = "g_hypothesis[1].u_offset_accum";
    gate_name[17] = "g_hypothesis[2].u_offset_accum";
    gate_name[18] = "u_regs.u_results_gate";
  end

  for (genvar g = 0; g < GATES; g++) begin : g_watch
    logic reset_low;
    logic previous = 1'bx;

    assign reset_low = (g == RESULTS) ? (aresetn === 1'b0) : (rst_n === 1'b0);

    initial gate_clean[g] = 1'b0;

    always @(posedge reset_low)
      gate_clean[g] = 1'b0;

    always @(gate_clock[g]) begin
      if (previous === 1'b0 && gate_clock[g] === 1'b1 && reset_low)
        gate_clean[g] = 1'b1;
      previous = gate_clock[g];
    end
  end

  // CHECKS
  int    failures = 0;
  string scenario;

  function automatic void fail(string message);
    $display("FAIL %s: %s", scenario, message);
    failures++;
  endfunction

  // Known, and low when asked
  function automatic void check_output(string name, logic value, bit want_low);
    if ($isunknown(value))
      fail($sformatf("%s is unknown", name));
    else if (want_low && value !== 1'b0)
      fail($sformatf("%s is %b in reset, expected 0", name, value));
  endfunction

  function automatic void check_status(string when, bit want_low);
    check_output({"st_ready ", when}, st_ready, want_low);
    check_output({"st_pass ", when}, st_pass, want_low);
    check_output({"st_busy ", when}, st_busy, want_low);
    if (!gate_clean[SEQUENCER])
      fail($sformatf("st_ready, st_pass and st_busy are unknown %s, since their clock gate u_sequencer passed no clean edge in reset", when));
  endfunction

  function automatic void check_axi(string when, bit want_low);
    check_output({"axi_awready ", when}, axi_awready, want_low);
    check_output({"axi_wready ", when}, axi_wready, want_low);
    check_output({"axi_bvalid ", when}, axi_bvalid, want_low);
    check_output({"axi_arready ", when}, axi_arready, want_low);
    check_output({"axi_rvalid ", when}, axi_rvalid, want_low);
    check_output({"irq ", when}, irq, want_low);
  endfunction

  function automatic void check_gates(string when, bit core, bit axi);
    string closed = "";
    for (int g = 0; g < GATES; g++) begin
      if (((g == RESULTS) ? axi : core) && !gate_clean[g])
        closed = {closed, (closed == "") ? "" : ", ", gate_name[g]};
    end
    if (closed != "")
      fail($sformatf("clock gates passed no clean edge while their reset was low, checked %s (%s)", when, closed));
  endfunction

  // Data outputs are not part of the reset state, so they are only reported.
  // Each is tested on its own, because Icarus misjudges $isunknown on a concatenation.
  function automatic void note_data(string when);
    if ($isunknown(axi_bresp) || $isunknown(axi_rresp) || $isunknown(axi_rdata))
      $display("note %s: axi_bresp %b, axi_rresp %b, axi_rdata %h %s", scenario, axi_bresp, axi_rresp, axi_rdata, when);
  endfunction

  // RESETS
  // A reset is released at the falling clk edge after RESET_CYCLES rising edges. The other
  // domain's outputs are judged only once that domain has had its own reset.
  task automatic end_reset(bit core, bit axi, bit other_known);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_gates("at the end of reset", core, axi);
    if (core || other_known)
      check_status("at the end of reset", core);
    if (axi || other_known)
      check_axi("at the end of reset", axi);
    note_data("at the end of reset");
    if (core)
      rst_n = 1'b1;
    if (axi)
      aresetn = 1'b1;
  endtask

  task automatic apply_reset(bit core, bit axi);
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (axi)
      aresetn = 1'b0;
    end_reset(core, axi, 1'b1);
  endtask

  task automatic run_idle(string when);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    check_status(when, 1'b0);
    check_axi(when, 1'b0);
    note_data(when);
  endtask

  // SCENARIOS
  // both: power-up with both resets low together.
  // core_alone: aresetn alone from power-up, then rst_n alone.
  // axi_alone: rst_n alone from power-up, then aresetn alone.
  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "both";
    case (scenario)
      "both": begin
        rst_n = 1'b0;
        aresetn = 1'b0;
        end_reset(1'b1, 1'b1, 1'b1);
        run_idle($sformatf("%0d cycles after reset", RUN_CYCLES));
      end
      "core_alone": begin
        rst_n = 1'b1;
        aresetn = 1'b0;
        end_reset(1'b0, 1'b1, 1'b0);
        repeat (20) @(posedge clk);
        apply_reset(1'b1, 1'b0);
        run_idle($sformatf("%0d cycles after rst_n", RUN_CYCLES));
      end
      "axi_alone": begin
        rst_n = 1'b0;
        aresetn = 1'b1;
        end_reset(1'b1, 1'b0, 1'b0);
        repeat (20) @(posedge clk);
        apply_reset(1'b0, 1'b1);
        run_idle($sformatf("%0d cycles after aresetn", RUN_CYCLES));
      end
      default: begin
        fail("unknown scenario");
      end
    endcase
    $display("DONE %s failures %0d", scenario, failures);
    $finish;
  end

endmodule
