// Spare cell check: no spare gate, tie or scan flop of the netlist drives an unknown value.
`timescale 1ps/1fs

module spare_x_tb;

  localparam real CLK_HALF_PS  = 508.625;   // clk 1017.25 ps, aclk 2034.5 ps
  localparam int  RESET_CYCLES = 4;         // clk cycles, also 2 aclk cycles
  localparam int  IDLE_CYCLES  = 20;
  localparam int  SHIFT_CYCLES = 16;        // after the deepest spare flop is reached

  // CLOCKS
  // Rising edges of aclk coincide with every second rising edge of clk
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      #(CLK_HALF_PS);
      clk = 1'b1;
      aclk = !aclk;
      #(CLK_HALF_PS);
      clk = 1'b0;
    end
  end

  // NETLIST
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        st_ready;
  logic        st_pass;
  logic        st_busy;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  hampi_cpd dut (
    .clk, .aclk, .rst_n, .aresetn,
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
    .scan_en,
    .scan_in     (8'd0),
    .scan_out
  );

  // Generated from the netlist, one probe per spare output
  spare_x_monitor monitor ();

  // SEQUENCE
  // Both resets are released together at a falling clk edge. Every check is made at the falling
  // edge after a rising one, once the 10 ps flop output delays have passed.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    @(posedge clk);
    @(negedge clk);
    monitor.check_cells("first edge after reset");
    monitor.check_flops("first edge after reset");

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    monitor.check_cells($sformatf("%0d idle cycles later", IDLE_CYCLES));
    monitor.check_flops($sformatf("%0d idle cycles later", IDLE_CYCLES));

    scan_en = 1'b1;
    for (int shift = 1; shift <= monitor.FLUSH + SHIFT_CYCLES; shift++) begin
      @(posedge clk);
      @(negedge clk);
      monitor.check_shift($sformatf("scan shift %0d", shift), shift);
    end
    scan_en = 1'b0;

    $display("COUNT gates %0d ties %0d flops %0d links %0d shift %0d", monitor.GATES, monitor.TIES, monitor.FLOPS,
             monitor.LINKS, monitor.FLUSH + SHIFT_CYCLES);
    $display("DONE checked %0d failures %0d", monitor.checked, monitor.failures);
    $finish;
  end

endmodule
