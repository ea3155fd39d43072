// Lag products of both antennas, rounded to 16 bits and summed.
module hcpd_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [47:0]        current,
  input  logic [47:0]        delayed,
  input  logic               reach,       // one stage ahead of the samples
  output logic signed [16:0] corr_i,
  output logic signed [16:0] corr_q,
  output logic               live
);

  logic               gclk;
  logic [3:0]         reach_pipe;

  logic signed [11:0] now_i      [2];
  logic signed [11:0] now_q      [2];
  logic signed [6:0]  old_i_high [2];
  logic signed [6:0]  old_q_high [2];
  logic signed [6:0]  old_i_low  [2];
  logic signed [6:0]  old_q_low  [2];

  // products of antenna a at 4a: I I', Q Q', Q I', I Q'
  logic signed [17:0] high_product [8];
  logic signed [17:0] low_product  [8];
  logic signed [18:0] real_high    [2];
  logic signed [18:0] real_low     [2];
  logic signed [18:0] imag_high    [2];
  logic signed [18:0] imag_low     [2];
  logic signed [25:0] real_full    [2];
  logic signed [25:0] imag_full    [2];
  logic signed [16:0] real_top     [2];
  logic signed [16:0] imag_top     [2];
  logic signed [16:0] real_carry   [2];
  logic signed [16:0] imag_carry   [2];

  function automatic logic signed [17:0] product(logic signed [11:0] a, logic signed [6:0] b);
    return 18'(a) * 18'(b);
  endfunction

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable,
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // OPERAND SPLIT

  // The old sample is split into a signed upper half and an unsigned lower half, so each
  // 12x12 product becomes two 12x6 products that are joined over the next two stages.
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    assign now_i[a]      = current[24*a +: 12];
    assign now_q[a]      = current[24*a + 12 +: 12];
    assign old_i_high[a] = 7'(signed'(delayed[24*a + 6 +: 6]));
    assign old_q_high[a] = 7'(signed'(delayed[24*a + 18 +: 6]));
    assign old_i_low[a]  = {1'b0, delayed[24*a +: 6]};
    assign old_q_low[a]  = {1'b0, delayed[24*a + 12 +: 6]};
  end

  // HALF PRODUCTS

  always_ff @(posedge gclk) begin
    for (int a = 0; a < 2; a++) begin
      high_product[4*a]     <= product(now_i[a], old_i_high[a]);
      high_product[4*a + 1] <= product(now_q[a], old_q_high[a]);
      high_product[4*a + 2] <= product(now_q[a], old_i_high[a]);
      high_product[4*a + 3] <= product(now_i[a], old_q_high[a]);
      low_product[4*a]      <= product(now_i[a], old_i_low[a]);
      low_product[4*a + 1]  <= product(now_q[a], old_q_low[a]);
      low_product[4*a + 2]  <= product(now_q[a], old_i_low[a]);
      low_product[4*a + 3]  <= product(now_i[a], old_q_low[a]);
    end
  end

  // PAIR SUMS

  always_ff @(posedge gclk) begin
    for (int a = 0; a < 2; a++) begin
      real_high[a] <= 19'(high_product[4*a]) + 19'(high_product[4*a + 1]);
      real_low[a]  <= 19'(low_product[4*a]) + 19'(low_product[4*a + 1]);
      imag_high[a] <= 19'(high_product[4*a + 2]) - 19'(high_product[4*a + 3]);
      imag_low[a]  <= 19'(low_product[4*a + 2]) - 19'(low_product[4*a + 3]);
    end
  end

  // FULL PRODUCTS

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      real_full[a] = (26'(real_high[a]) <<< 6) + 26'(real_low[a]);
      imag_full[a] = (26'(imag_high[a]) <<< 6) + 26'(imag_low[a]);
    end
  end

  // Bits 7:0 cannot change the rounded result, so only bits 24:8 are kept.
  always_ff @(posedge gclk) begin
    for (int a = 0; a < 2; a++) begin
      real_top[a] <= real_full[a][24:8];
      imag_top[a] <= imag_full[a][24:8];
    end
  end

  // ROUNDING AND ANTENNA SUM

  // The rounding of each antenna, (p + 256) >>> 9, equals (p >>> 8) >>> 1 plus bit 8 of p,
  // so both rounding bits ride as carries into the antenna sum.
  for (genvar a = 0; a < 2; a++) begin : g_carry
    assign real_carry[a] = {16'b0, real_top[a][0]};
    assign imag_carry[a] = {16'b0, imag_top[a][0]};
  end

  always_ff @(posedge gclk) begin
    reach_pipe <= {reach_pipe[2:0], reach};
    live       <= reach_pipe[3];
    if (reach_pipe[3]) begin
      corr_i <= (real_top[0] >>> 1) + (real_top[1] >>> 1) + real_carry[0] + real_carry[1];
      corr_q <= (imag_top[0] >>> 1) + (imag_top[1] >>> 1) + imag_carry[0] + imag_carry[1];
    end else begin
      corr_i <= '0;
      corr_q <= '0;
    end
  end

endmodule
