// Unit clock gate, forced open in reset and in scan shift.
module hcpd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gclk
);

  logic gate_enable;

  // Open while the domain's reset is low, so a synchronous reset reaches every flop behind the gate
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
