// Four-stage sample delay line with taps at 256 and 512.
module hcpd_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [47:0] sample,
  output logic [47:0] current,
  output logic [47:0] lag_256,
  output logic [47:0] lag_512
);

  logic        gclk;
  logic [6:0]  slot;
  logic [6:0]  next_slot;
  logic [47:0] stage_1;
  logic [47:0] stage_2;
  logic [47:0] stage_3;
  logic [47:0] stage_4;

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable,
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // RING ADDRESS

  always_ff @(posedge gclk) begin
    if (!rst_n)
      slot <= '0;
    else
      slot <= next_slot;
  end

  assign next_slot = slot + 7'd1;

  // STAGES

  // Every stage writes slot and reads slot + 1, whose word comes out one cycle later, so each
  // stage delays by exactly 128 because nothing is registered between the stages.
  hcpd_sram_128x64 #(.WIDTH(48)) u_stage_0 (
    .clk           (gclk),
    .write_enable  (enable),
    .write_address (slot),
    .write_data    (sample),
    .read_enable   (enable),
    .read_address  (next_slot),
    .read_data     (stage_1)
  );

  hcpd_sram_128x64 #(.WIDTH(48)) u_stage_1 (
    .clk           (gclk),
    .write_enable  (enable),
    .write_address (slot),
    .write_data    (stage_1),
    .read_enable   (enable),
    .read_address  (next_slot),
    .read_data     (stage_2)
  );

  hcpd_sram_128x64 #(.WIDTH(48)) u_stage_2 (
    .clk           (gclk),
    .write_enable  (enable),
    .write_address (slot),
    .write_data    (stage_2),
    .read_enable   (enable),
    .read_address  (next_slot),
    .read_data     (stage_3)
  );

  hcpd_sram_128x64 #(.WIDTH(48)) u_stage_3 (
    .clk           (gclk),
    .write_enable  (enable),
    .write_address (slot),
    .write_data    (stage_3),
    .read_enable   (enable),
    .read_address  (next_slot),
    .read_data     (stage_4)
  );

  // TAP FLOPS

  always_ff @(posedge gclk) begin
    current <= sample;
    lag_256 <= stage_2;
    lag_512 <= stage_4;
  end

endmodule
