// Scan shift test of the stitched netlist: every chain passes a pattern in exactly its length.
`timescale 1ns/10ps

module scan_flush_tb;

  localparam int CHAINS  = 8;
  localparam int PATTERN = 200;        // bits checked at each scan_out

  // SHIFT CLOCK
  // Both domains shift together on one 100 MHz clock, as on the tester
  logic shift_clk = 1'b0;

  always #5 shift_clk = !shift_clk;

  // NETLIST
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       axi_rdata;
  logic [1:0]        axi_bresp;
  logic [1:0]        axi_rresp;
  logic              st_ready;
  logic              st_pass;
  logic              st_busy;
  logic              axi_awready;
  logic              axi_wready;
  logic              axi_bvalid;
  logic              axi_arready;
  logic              axi_rvalid;
  logic              irq;

  hampi_cpd dut (
    .clk         (shift_clk),
    .aclk        (shift_clk),
    .rst_n       (1'b1),
    .aresetn     (1'b1),
    .smp_valid   (1'b0),
    .smp_start   (1'b0),
    .smp_data    (48'd0),
    .st_ready, .st_pass, .st_busy,
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready,
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready,
    .axi_bresp,
    .axi_bvalid,
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready,
    .axi_rdata,
    .axi_rresp,
    .axi_rvalid,
    .axi_rready  (1'b0),
    .irq,
    .scan_en     (1'b1),
    .scan_in,
    .scan_out
  );

  // CHAINS
  // Length and inversion parity of each chain, as traced in the netlist
  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d: no parity given", chain);
        $finish;
      end
      parity[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT
  // Bit k of a chain enters before rising edge k and must leave after edge k + length - 1,
  // inverted when the chain inverts an odd number of times. Until then the output holds the
  // flops' unknown power-up state.
  logic [CHAINS-1:0] sent [$];
  int                failures [CHAINS];
  int                checked [CHAINS];
  int                early [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures[chain] = 0;
      checked[chain] = 0;
      early[chain] = -1;
    end
    @(negedge shift_clk);
    for (int edge_count = 1; edge_count <= longest + PATTERN; edge_count++) begin
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int                index;
        logic [CHAINS-1:0] word;
        logic              expected;
        index = edge_count - length[chain];
        if (index < 0) begin
          if (!$isunknown(scan_out[chain]) && early[chain] < 0)
            early[chain] = edge_count;
        end else if (index < PATTERN) begin
          word = sent[index];
          expected = word[chain] ^ parity[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failures[chain] < 3)
              $display("FAIL chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count,
                scan_out[chain], expected);
            failures[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] >= 0)
        $display("FAIL chain %0d: scan_out is known after edge %0d, before the chain of %0d flops is flushed",
          chain, early[chain], length[chain]);
      $display("CHAIN %0d length %0d parity %0d checked %0d failures %0d", chain, length[chain],
        parity[chain], checked[chain], failures[chain] + (early[chain] >= 0));
    end
    $finish;
  end

endmodule
