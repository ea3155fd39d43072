// Sample port flops, pass framing and stream error checks.
module hcpd_ingress #(
  parameter int N_HYP    = 3,
  parameter int FILL     = 640,
  parameter int LAG_LEAD = 19
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                searching,
  input  logic                second_pass,
  input  logic [5:0]          periods,
  input  logic [N_HYP*12-1:0] peak_bins,
  input  logic                st_ready,
  input  logic                smp_valid,
  input  logic                smp_start,
  input  logic [47:0]         smp_data,
  output logic                pass_begin,
  output logic [47:0]         sample,
  output logic                reach_256,
  output logic                reach_512,
  output logic                lag_begin,
  output logic [N_HYP-1:0]    peak_hit,
  output logic                pass_end,
  output logic                gap_error,
  output logic                start_error
);

  localparam int BINS = 3840;

  logic        gclk;
  logic        live;              // the port flops hold a sample of the pass
  logic        valid_q;
  logic        start_q;
  logic [9:0]  fill;
  logic [11:0] bin;
  logic [5:0]  period;
  logic        in_bins;
  logic        first;

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable       (searching | live),
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // PORT FLOPS

  assign pass_begin = st_ready & smp_valid & smp_start;

  always_ff @(posedge gclk) begin
    valid_q <= smp_valid;
    start_q <= smp_start;
    sample  <= smp_data;
  end

  // PASS FRAMING

  always_ff @(posedge gclk) begin
    if (!rst_n || !searching)
      live <= 1'b0;
    else if (pass_begin)
      live <= 1'b1;
    else if (pass_end || gap_error || start_error)
      live <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (pass_begin) begin
      fill   <= '0;
      bin    <= '0;
      period <= '0;
    end else if (live) begin
      if (!in_bins) begin
        fill <= fill + 10'd1;
      end else if (bin == 12'(BINS - 1)) begin
        bin    <= '0;
        period <= period + 6'd1;
      end else begin
        bin <= bin + 12'd1;
      end
    end
  end

  assign in_bins = (fill == 10'(FILL));
  assign first   = (fill == '0);

  // SAMPLE FLAGS

  assign reach_256 = live & (fill >= 10'd256);
  assign reach_512 = live & (fill >= 10'd512);
  assign lag_begin = live & !second_pass & in_bins & (period == '0) & (bin == 12'(LAG_LEAD));
  assign pass_end  = live & in_bins & (bin == 12'(BINS - 1)) & (period == periods - 6'd1);

  for (genvar h = 0; h < N_HYP; h++) begin : g_hit
    assign peak_hit[h] = live & second_pass & in_bins & (bin == peak_bins[12*h +: 12]);
  end

  // STREAM ERRORS

  assign gap_error   = live & !first & !valid_q;
  assign start_error = live & !first & valid_q & start_q;

endmodule
