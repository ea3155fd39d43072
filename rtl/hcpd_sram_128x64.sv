// Two-port 128x64 register file with the unused upper bits tied off.
module hcpd_sram_128x64 #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [63:0] write_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_word;         // upper bits are written as zero
  // verilator lint_on UNUSEDSIGNAL

  assign write_word = 64'(write_data);
  assign read_data  = read_word[WIDTH-1:0];

  fakeregfile_128x64 u_sram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_word)
  );

endmodule
