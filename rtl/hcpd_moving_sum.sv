// Running complex sum of one hypothesis over its cyclic prefix.
module hcpd_moving_sum #(
  parameter int WINDOW = 36,
  parameter int WIDTH  = 23
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic signed [16:0] corr_i,
  input  logic signed [16:0] corr_q,
  input  logic               live,
  output logic signed [23:0] sum_i,
  output logic signed [23:0] sum_q
);

  logic                    gclk;
  logic signed [16:0]      old_i;
  logic signed [16:0]      old_q;
  logic signed [17:0]      step_i;
  logic signed [17:0]      step_q;
  logic                    step_live;
  logic signed [WIDTH-1:0] total_i;
  logic signed [WIDTH-1:0] total_q;

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable,
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // PRODUCTS TO SUBTRACT

  if (WINDOW == 128) begin : g_memory
    logic [6:0]  slot;
    logic [33:0] read_word;

    always_ff @(posedge gclk) begin
      if (!rst_n)
        slot <= '0;
      else
        slot <= slot + 7'd1;
    end

    // The read runs two slots ahead of the write, one cycle for the macro and one for the
    // flop behind it, so the word arrives exactly 128 products late.
    hcpd_sram_128x64 #(.WIDTH(34)) u_history (
      .clk           (gclk),
      .write_enable  (enable),
      .write_address (slot),
      .write_data    ({corr_q, corr_i}),
      .read_enable   (enable),
      .read_address  (slot + 7'd2),
      .read_data     (read_word)
    );

    always_ff @(posedge gclk) begin
      {old_q, old_i} <= read_word;
    end
  end else begin : g_flops
    logic [33:0] history [WINDOW];

    always_ff @(posedge gclk) begin
      history[0] <= {corr_q, corr_i};
      for (int k = 1; k < WINDOW; k++)
        history[k] <= history[k-1];
    end

    assign {old_q, old_i} = history[WINDOW-1];
  end

  // WINDOW STEP

  always_ff @(posedge gclk) begin
    step_i    <= 18'(corr_i) - 18'(old_i);
    step_q    <= 18'(corr_q) - 18'(old_q);
    step_live <= live;
  end

  // RUNNING SUM

  always_ff @(posedge gclk) begin
    if (!step_live) begin
      total_i <= '0;
      total_q <= '0;
    end else begin
      total_i <= total_i + WIDTH'(step_i);
      total_q <= total_q + WIDTH'(step_q);
    end
  end

  assign sum_i = 24'(total_i);
  assign sum_q = 24'(total_q);

endmodule
