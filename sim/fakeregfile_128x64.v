// Simulation model of the two-port 128x64 register file.
module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // READ PORT
  always @(posedge rclk) begin
    if (!ren_in)
      rdata_out <= {64{1'bx}};
    else if (wen_in && waddr_in == raddr_in)
      rdata_out <= {64{1'bx}};
    else
      rdata_out <= mem[raddr_in];
  end

endmodule
