// Complex sum at the peak bin and its normalization for the angle.
module hcpd_offset_accum #(
  parameter int HIT_DELAY = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               clear,
  input  logic               hit,          // HIT_DELAY stages ahead of the sums
  input  logic signed [23:0] sum_i,
  input  logic signed [23:0] sum_q,
  output logic signed [23:0] norm_i,
  output logic signed [23:0] norm_q
);

  localparam logic signed [30:0] LIMIT_HIGH = 31'sd536870911;
  localparam logic signed [30:0] LIMIT_LOW  = -31'sd536870912;

  logic                   gclk;
  logic [HIT_DELAY-1:0]   hit_pipe;
  logic signed [29:0]     total_i;
  logic signed [29:0]     total_q;
  logic signed [30:0]     next_i;
  logic signed [30:0]     next_q;
  logic [6:0]             fits;
  logic [2:0]             shift;
  logic [2:0]             shift_q;
  logic signed [30:0]     bias;

  function automatic logic signed [29:0] saturate(logic signed [30:0] value);
    if (value > LIMIT_HIGH)
      return LIMIT_HIGH[29:0];
    else if (value < LIMIT_LOW)
      return LIMIT_LOW[29:0];
    else
      return value[29:0];
  endfunction

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable,
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // PEAK BIN SUM

  assign next_i = 31'(total_i) + 31'(sum_i);
  assign next_q = 31'(total_q) + 31'(sum_q);

  always_ff @(posedge gclk) begin
    if (clear) begin
      hit_pipe <= '0;
      total_i  <= '0;
      total_q  <= '0;
    end else begin
      hit_pipe <= {hit_pipe[HIT_DELAY-2:0], hit};
      if (hit_pipe[HIT_DELAY-1]) begin
        total_i <= saturate(next_i);
        total_q <= saturate(next_q);
      end
    end
  end

  // NORMALIZATION

  // Shift k fits when both parts lie in 23 + k bits, that is when their bits 29 down to
  // 22 + k all equal the sign. Shift 7 always fits a 30-bit sum.
  function automatic logic sign_only(logic signed [29:0] value, int k);
    logic signed [29:0] top;
    top = value >>> (22 + k);
    return (top == 30'sd0) || (top == -30'sd1);
  endfunction

  always_comb begin
    for (int k = 0; k < 7; k++)
      fits[k] = sign_only(total_i, k) && sign_only(total_q, k);
    shift = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (fits[k])
        shift = 3'(k);
    end
  end

  always_ff @(posedge gclk) begin
    shift_q <= shift;
  end

  assign bias = (shift_q == '0) ? '0 : (31'sd1 <<< (shift_q - 3'd1));

  always_ff @(posedge gclk) begin
    norm_i <= 24'((31'(total_i) + bias) >>> shift_q);
    norm_q <= 24'((31'(total_q) + bias) >>> shift_q);
  end

endmodule
