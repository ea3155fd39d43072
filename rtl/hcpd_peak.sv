// Running maximum of one hypothesis's bin sums over the last period.
module hcpd_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_valid,
  input  logic        write_last,
  input  logic [11:0] write_bin,
  input  logic [18:0] bin_sum,
  output logic [11:0] peak_bin,
  output logic [18:0] peak_value
);

  logic gclk;

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable,
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // MAXIMUM

  // Bin 0 of the last period restarts the search, and only a strictly larger sum replaces the
  // held one, so the lowest bin wins a tie.
  always_ff @(posedge gclk) begin
    if (write_valid && write_last && (write_bin == '0 || bin_sum > peak_value)) begin
      peak_bin   <= write_bin;
      peak_value <= bin_sum;
    end
  end

endmodule
