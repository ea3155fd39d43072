// Read-modify-write of the lag bin sums in even and odd banks.
module hcpd_lag_accum #(
  parameter int N_HYP = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run,
  input  logic [N_HYP-1:0]    hyp_enable,
  input  logic                lag_begin,
  input  logic [5:0]          periods,
  input  logic [N_HYP*13-1:0] magnitudes,
  output logic                write_valid,
  output logic                write_last,
  output logic [11:0]         write_bin,
  output logic [N_HYP*19-1:0] bin_sums
);

  localparam int BINS = 3840;

  logic                gclk;
  logic                active;

  logic                reading;
  logic [11:0]         read_bin;
  logic [5:0]          read_period;
  logic                read_zero;
  logic                read_last;

  logic                fetch_valid;
  logic                fetch_zero;
  logic                fetch_last;
  logic [11:0]         fetch_bin;

  logic                add_valid;
  logic                add_zero;
  logic                add_last;
  logic [11:0]         add_bin;
  logic [N_HYP*19-1:0] stored;           // bin sums as read, one flop behind the banks
  logic [N_HYP*19-1:0] fetched;

  logic                read_even;
  logic                read_odd;
  logic                write_even;
  logic                write_odd;
  logic                pair_enable;
  logic [37:0]         pair_even_data;
  logic [37:0]         pair_odd_data;

  // CLOCK GATE

  assign active = run | reading | fetch_valid | add_valid | write_valid;

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable       (active),
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // READ POSITION

  always_ff @(posedge gclk) begin
    if (!rst_n || !run) begin
      reading <= 1'b0;
    end else if (lag_begin) begin
      reading <= 1'b1;
    end else if (reading && read_last && read_bin == 12'(BINS - 1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (lag_begin) begin
      read_bin    <= '0;
      read_period <= '0;
    end else if (reading) begin
      if (read_bin == 12'(BINS - 1)) begin
        read_bin    <= '0;
        read_period <= read_period + 6'd1;
      end else begin
        read_bin <= read_bin + 12'd1;
      end
    end
  end

  assign read_zero = (read_period == '0);
  assign read_last = (read_period == periods - 6'd1);

  // STAGE FLAGS

  always_ff @(posedge gclk) begin
    if (!rst_n || !run) begin
      fetch_valid <= 1'b0;
      add_valid   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= reading;
      add_valid   <= fetch_valid;
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_zero <= read_zero;
    fetch_last <= read_last;
    fetch_bin  <= read_bin;
    add_zero   <= fetch_zero;
    add_last   <= fetch_last;
    add_bin    <= fetch_bin;
    write_last <= add_last;
    write_bin  <= add_bin;
  end

  // BANK SELECT

  // A bin is written back three cycles after its read, so the written bank is always the
  // one that is not being read in that cycle.
  assign read_even  = reading & !read_zero & !read_bin[0];
  assign read_odd   = reading & !read_zero & read_bin[0];
  assign write_even = write_valid & !write_bin[0];
  assign write_odd  = write_valid & write_bin[0];

  // HYPOTHESES 0 AND 1

  assign pair_enable = |hyp_enable[1:0];

  hcpd_sram_2048x39 #(.WIDTH(38)) u_pair_even (
    .clk          (gclk),
    .chip_enable  (pair_enable & (read_even | write_even)),
    .write_enable (write_even),
    .address      (write_even ? write_bin[11:1] : read_bin[11:1]),
    .write_data   (bin_sums[37:0]),
    .read_data    (pair_even_data)
  );

  hcpd_sram_2048x39 #(.WIDTH(38)) u_pair_odd (
    .clk          (gclk),
    .chip_enable  (pair_enable & (read_odd | write_odd)),
    .write_enable (write_odd),
    .address      (write_odd ? write_bin[11:1] : read_bin[11:1]),
    .write_data   (bin_sums[37:0]),
    .read_data    (pair_odd_data)
  );

  always_ff @(posedge gclk) begin
    stored[37:0] <= fetch_bin[0] ? pair_odd_data : pair_even_data;
  end

  // HYPOTHESIS 2

  if (N_HYP == 3) begin : g_extended
    logic [18:0] extended_even_data;
    logic [18:0] extended_odd_data;

    hcpd_sram_2048x39 #(.WIDTH(19)) u_extended_even (
      .clk          (gclk),
      .chip_enable  (hyp_enable[2] & (read_even | write_even)),
      .write_enable (write_even),
      .address      (write_even ? write_bin[11:1] : read_bin[11:1]),
      .write_data   (bin_sums[56:38]),
      .read_data    (extended_even_data)
    );

    hcpd_sram_2048x39 #(.WIDTH(19)) u_extended_odd (
      .clk          (gclk),
      .chip_enable  (hyp_enable[2] & (read_odd | write_odd)),
      .write_enable (write_odd),
      .address      (write_odd ? write_bin[11:1] : read_bin[11:1]),
      .write_data   (bin_sums[56:38]),
      .read_data    (extended_odd_data)
    );

    always_ff @(posedge gclk) begin
      stored[56:38] <= fetch_bin[0] ? extended_odd_data : extended_even_data;
    end
  end

  // SATURATING ADD

  // The first period starts every bin from zero, so the banks need no clearing sweep.
  assign fetched = add_zero ? '0 : stored;

  for (genvar h = 0; h < N_HYP; h++) begin : g_add
    logic [19:0] total;

    assign total = 20'(fetched[19*h +: 19]) + 20'(magnitudes[13*h +: 13]);

    always_ff @(posedge gclk) begin
      bin_sums[19*h +: 19] <= total[19] ? 19'h7FFFF : total[18:0];
    end
  end

endmodule
