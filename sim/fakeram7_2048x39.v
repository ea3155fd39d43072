// Simulation model of the single-port 2048x39 memory.
module fakeram7_2048x39 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [10:0] addr_in,
  input      [38:0] wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {39{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
