// Hampi-CPD cyclic-prefix timing and frequency acquisition core.
module hampi_cpd #(
  parameter int N_HYP = 3
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  // sample stream
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [47:0] smp_data,
  output logic        st_ready,
  output logic        st_pass,
  output logic        st_busy,
  // AXI4-Lite slave
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,
  // scan
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,        // connected by scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // PIPELINE PLAN

  // Stages are counted from the port flops that hold sample n.
  localparam int FILL            = (N_HYP == 3) ? 640 : 548;
  localparam int SUM_STAGE       = 7;                       // running sum
  localparam int MAGNITUDE_STAGE = SUM_STAGE + 16;          // pre-rotation, 14 steps, rounding
  localparam int READ_STAGE      = MAGNITUDE_STAGE - 2;     // bin read ahead of the add
  localparam int PEAK_STAGE      = MAGNITUDE_STAGE + 2;     // write-back, then the maximum
  localparam int PHASE_STAGE     = SUM_STAGE + 1 + 2 + 15;  // offset sum, normalization, CORDIC

  localparam logic [2:0] LONG_LAG = 3'b101;

  // crossing
  logic                start_toggle;
  logic [5:0]          cfg_periods;
  logic [N_HYP-1:0]    cfg_hyp_en;
  logic                done_toggle;
  logic [1:0]          done_status;
  logic [N_HYP-1:0]    res_valid;
  logic [N_HYP*12-1:0] res_bin;
  logic [N_HYP*19-1:0] res_value;
  logic [N_HYP*12-1:0] res_angle;

  // sequence
  logic [5:0]          periods;
  logic [N_HYP-1:0]    hyp_enable;
  logic                searching;
  logic                second_pass;
  logic                in_pass;
  logic                pipe_run;
  logic                first_run;
  logic                offset_clear;
  logic                offset_run;
  logic                angle_mode;

  // stream
  logic                pass_begin;
  logic                pass_end;
  logic                gap_error;
  logic                start_error;
  logic [47:0]         sample;
  logic                reach_256;
  logic                reach_512;
  logic                lag_begin;
  logic [N_HYP-1:0]    peak_hit;

  // datapath
  logic [47:0]         current;
  logic [47:0]         lag_256;
  logic [47:0]         lag_512;
  logic signed [16:0]  long_i;
  logic signed [16:0]  long_q;
  logic                long_live;
  logic signed [16:0]  short_i;
  logic signed [16:0]  short_q;
  logic                short_live;
  logic [N_HYP*13-1:0] magnitudes;
  logic [N_HYP*16-1:0] phases;
  logic                write_valid;
  logic                write_last;
  logic [11:0]         write_bin;
  logic [N_HYP*19-1:0] bin_sums;
  logic [N_HYP*12-1:0] peak_bins;
  logic [N_HYP*19-1:0] peak_values;

  assign scan_out = '0;

  // REGISTERS

  hcpd_regs #(.N_HYP(N_HYP)) u_regs (
    .aclk, .aresetn, .rst_n, .scan_en,
    .axi_awaddr, .axi_awvalid, .axi_awready, .axi_wdata, .axi_wstrb, .axi_wvalid, .axi_wready,
    .axi_bresp, .axi_bvalid, .axi_bready, .axi_araddr, .axi_arvalid, .axi_arready,
    .axi_rdata, .axi_rresp, .axi_rvalid, .axi_rready, .irq,
    .start_toggle   (start_toggle),
    .cfg_periods    (cfg_periods),
    .cfg_hyp_en     (cfg_hyp_en),
    .done_toggle    (done_toggle),
    .done_status    (done_status),
    .res_valid      (res_valid),
    .res_bin        (res_bin),
    .res_value      (res_value),
    .res_angle      (res_angle)
  );

  // SEQUENCER

  hcpd_sequencer #(
    .N_HYP         (N_HYP),
    .DRAIN_CYCLES  (PEAK_STAGE - 1),
    .FINISH_CYCLES (PHASE_STAGE)
  ) u_sequencer (
    .clk,
    .rst_n,
    .aresetn,
    .scan_en,
    .start_toggle,
    .cfg_periods,
    .cfg_hyp_en,
    .done_toggle,
    .done_status,
    .res_valid,
    .res_bin,
    .res_value,
    .res_angle,
    .peak_bins,
    .peak_values,
    .phases,
    .pass_begin,
    .pass_end,
    .gap_error,
    .start_error,
    .st_ready,
    .st_pass,
    .st_busy,
    .periods,
    .hyp_enable,
    .searching,
    .second_pass,
    .in_pass,
    .pipe_run,
    .first_run,
    .offset_clear,
    .offset_run,
    .angle_mode
  );

  // INGRESS

  hcpd_ingress #(
    .N_HYP    (N_HYP),
    .FILL     (FILL),
    .LAG_LEAD (READ_STAGE - 1)
  ) u_ingress (
    .clk,
    .rst_n,
    .scan_en,
    .searching,
    .second_pass,
    .periods,
    .peak_bins,
    .st_ready,
    .smp_valid,
    .smp_start,
    .smp_data,
    .pass_begin,
    .sample,
    .reach_256,
    .reach_512,
    .lag_begin,
    .peak_hit,
    .pass_end,
    .gap_error,
    .start_error
  );

  // DELAY LINE

  hcpd_delay_line u_delay_line (
    .clk,
    .rst_n,
    .scan_en,
    .enable  (in_pass),
    .sample,
    .current,
    .lag_256,
    .lag_512
  );

  // CORRELATORS

  hcpd_correlator u_correlator_512 (
    .clk,
    .rst_n,
    .scan_en,
    .enable  (pipe_run & |(hyp_enable & LONG_LAG[N_HYP-1:0])),
    .current,
    .delayed (lag_512),
    .reach   (reach_512),
    .corr_i  (long_i),
    .corr_q  (long_q),
    .live    (long_live)
  );

  hcpd_correlator u_correlator_256 (
    .clk,
    .rst_n,
    .scan_en,
    .enable  (pipe_run & hyp_enable[1]),
    .current,
    .delayed (lag_256),
    .reach   (reach_256),
    .corr_i  (short_i),
    .corr_q  (short_q),
    .live    (short_live)
  );

  // HYPOTHESES

  for (genvar h = 0; h < N_HYP; h++) begin : g_hypothesis
    logic signed [16:0] corr_i;
    logic signed [16:0] corr_q;
    logic               corr_live;
    logic signed [23:0] sum_i;
    logic signed [23:0] sum_q;
    logic signed [23:0] norm_i;
    logic signed [23:0] norm_q;
    logic [12:0]        magnitude;
    logic [15:0]        phase;
    logic [11:0]        peak_bin;
    logic [18:0]        peak_value;

    // Hypothesis 1 has the short lag, and the others share the products of the long one
    assign corr_i    = (h == 1) ? short_i : long_i;
    assign corr_q    = (h == 1) ? short_q : long_q;
    assign corr_live = (h == 1) ? short_live : long_live;

    hcpd_moving_sum #(
      .WINDOW ((h == 0) ? 36 : (h == 1) ? 18 : 128),
      .WIDTH  ((h == 0) ? 23 : (h == 1) ? 22 : 24)
    ) u_moving_sum (
      .clk,
      .rst_n,
      .scan_en,
      .enable (pipe_run & hyp_enable[h]),
      .corr_i,
      .corr_q,
      .live   (corr_live),
      .sum_i,
      .sum_q
    );

    hcpd_cordic #(
      .SHIFT ((h == 2) ? 13 : 11)
    ) u_cordic (
      .clk,
      .rst_n,
      .scan_en,
      .enable     ((first_run | angle_mode) & hyp_enable[h]),
      .angle_mode,
      .sum_i,
      .sum_q,
      .norm_i,
      .norm_q,
      .magnitude,
      .phase
    );

    hcpd_peak u_peak (
      .clk,
      .rst_n,
      .scan_en,
      .enable      (first_run & hyp_enable[h]),
      .write_valid,
      .write_last,
      .write_bin,
      .bin_sum     (bin_sums[19*h +: 19]),
      .peak_bin,
      .peak_value
    );

    hcpd_offset_accum #(
      .HIT_DELAY (SUM_STAGE)
    ) u_offset_accum (
      .clk,
      .rst_n,
      .scan_en,
      .enable (offset_run & hyp_enable[h]),
      .clear  (offset_clear),
      .hit    (peak_hit[h]),
      .sum_i,
      .sum_q,
      .norm_i,
      .norm_q
    );

    assign magnitudes[13*h +: 13]  = magnitude;
    assign phases[16*h +: 16]      = phase;
    assign peak_bins[12*h +: 12]   = peak_bin;
    assign peak_values[19*h +: 19] = peak_value;
  end

  // LAG ACCUMULATION

  hcpd_lag_accum #(
    .N_HYP (N_HYP)
  ) u_lag_accum (
    .clk,
    .rst_n,
    .scan_en,
    .run        (first_run),
    .hyp_enable,
    .lag_begin,
    .periods,
    .magnitudes,
    .write_valid,
    .write_last,
    .write_bin,
    .bin_sums
  );

endmodule
