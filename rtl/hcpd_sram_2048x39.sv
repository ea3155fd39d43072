// Single-port 2048x39 memory with the unused upper bits tied off.
module hcpd_sram_2048x39 #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [10:0]      address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [38:0] write_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] read_word;         // upper bits are written as zero
  // verilator lint_on UNUSEDSIGNAL

  assign write_word = 39'(write_data);
  assign read_data  = read_word[WIDTH-1:0];

  fakeram7_2048x39 u_sram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

endmodule
