// Vectoring CORDIC giving the window magnitude and the offset phase.
module hcpd_cordic #(
  parameter int SHIFT = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               angle_mode,
  input  logic signed [23:0] sum_i,
  input  logic signed [23:0] sum_q,
  input  logic signed [23:0] norm_i,
  input  logic signed [23:0] norm_q,
  output logic [12:0]        magnitude,
  output logic [15:0]        phase
);

  localparam int STEPS = 14;

  function automatic logic [15:0] atan(int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  localparam logic signed [27:0] HALF = 28'sd1 <<< (SHIFT - 1);

  logic               gclk;
  logic signed [23:0] in_i;
  logic signed [23:0] in_q;
  logic signed [27:0] scaled_i;
  logic signed [27:0] scaled_q;
  logic signed [27:0] x [STEPS+1];
  logic signed [27:0] y [STEPS];
  logic [15:0]        z [STEPS+1];

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable,
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // PRE-ROTATION

  assign in_i     = angle_mode ? norm_i : sum_i;
  assign in_q     = angle_mode ? norm_q : sum_q;
  assign scaled_i = 28'(in_i) <<< 2;
  assign scaled_q = 28'(in_q) <<< 2;

  always_ff @(posedge gclk) begin
    if (in_i[23]) begin
      x[0] <= -scaled_i;
      y[0] <= -scaled_q;
      z[0] <= 16'd32768;
    end else begin
      x[0] <= scaled_i;
      y[0] <= scaled_q;
      z[0] <= 16'd0;
    end
  end

  // ITERATIONS

  always_ff @(posedge gclk) begin
    for (int i = 0; i < STEPS; i++) begin
      if (!y[i][27]) begin
        x[i+1] <= x[i] + (y[i] >>> i);
        z[i+1] <= z[i] + atan(i);
      end else begin
        x[i+1] <= x[i] - (y[i] >>> i);
        z[i+1] <= z[i] - atan(i);
      end
    end
    for (int i = 0; i < STEPS - 1; i++) begin
      if (!y[i][27])
        y[i+1] <= y[i] - (x[i] >>> i);
      else
        y[i+1] <= y[i] + (x[i] >>> i);
    end
  end

  assign phase = z[STEPS];

  // MAGNITUDE

  always_ff @(posedge gclk) begin
    magnitude <= 13'((x[STEPS] + HALF) >>> SHIFT);
  end

endmodule
