// Protocol and reset-state checks on the Hampi-CPD ports.
module hcpd_port_checker (
  input  logic        clk,
  input  logic        aclk,
  input  int          clk_edge,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        axi_awvalid,
  input  logic        axi_awready,
  input  logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        irq,

  input  logic        st_ready,
  input  logic        st_pass,
  input  logic        st_busy,

  output int          violations = 0
);

  logic        aresetn_1 = 1'b1;
  logic        aresetn_2 = 1'b1;
  logic        rst_n_1 = 1'b1;
  logic        rst_n_2 = 1'b1;
  logic        axi_started = 1'b0;   // an AXI reset has completed
  logic        core_started = 1'b0;  // a core reset has completed
  logic        aw_held = 1'b0;
  logic        w_held = 1'b0;
  logic        ar_held = 1'b0;
  logic        b_stall = 1'b0;
  logic        r_stall = 1'b0;
  logic [1:0]  last_bresp = '0;
  logic [1:0]  last_rresp = '0;
  logic [31:0] last_rdata = '0;

  function automatic void complain(string message);
    violations++;
    $display("ERROR edge %0d: %s", clk_edge, message);
  endfunction

  // AXI SIDE
  always @(posedge aclk) begin
    if (!aresetn_1 && !aresetn_2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || irq))
      complain($sformatf("AXI outputs not idle in AXI reset (awready %b wready %b arready %b bvalid %b rvalid %b irq %b)",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq));

    if (!aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      b_stall <= 1'b0;
      r_stall <= 1'b0;
    end else if (axi_started) begin
      // write channels
      if (axi_awvalid && axi_awready && aw_held)
        complain("a second write address was accepted before the write response");
      if (axi_wvalid && axi_wready && w_held)
        complain("a second write data beat was accepted before the write response");
      if (axi_bvalid && !(aw_held && w_held))
        complain("write response without a complete write");
      if (axi_bvalid && axi_bresp != 2'd0 && axi_bresp != 2'd2)
        complain($sformatf("write response code %0d", axi_bresp));
      if (b_stall && (!axi_bvalid || axi_bresp != last_bresp))
        complain("write response changed before it was taken");
      b_stall <= axi_bvalid && !axi_bready;
      last_bresp <= axi_bresp;
      if (axi_bvalid && axi_bready) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        if (axi_awvalid && axi_awready)
          aw_held <= 1'b1;
        if (axi_wvalid && axi_wready)
          w_held <= 1'b1;
      end

      // read channels
      if (axi_arvalid && axi_arready && ar_held)
        complain("a second read address was accepted before the read data");
      if (axi_rvalid && !ar_held)
        complain("read data without a read address");
      if (axi_rvalid && axi_rresp != 2'd0 && axi_rresp != 2'd2)
        complain($sformatf("read response code %0d", axi_rresp));
      if (r_stall && (!axi_rvalid || axi_rresp != last_rresp || axi_rdata != last_rdata))
        complain("read data changed before it was taken");
      r_stall <= axi_rvalid && !axi_rready;
      last_rresp <= axi_rresp;
      last_rdata <= axi_rdata;
      if (axi_rvalid && axi_rready)
        ar_held <= 1'b0;
      else if (axi_arvalid && axi_arready)
        ar_held <= 1'b1;
    end

    aresetn_2 <= aresetn_1;
    aresetn_1 <= aresetn;
    if (!aresetn_1 && aresetn)
      axi_started <= 1'b1;
  end

  // CORE SIDE
  always @(posedge clk) begin
    if (!rst_n_1 && !rst_n_2 && (st_ready || st_pass || st_busy))
      complain($sformatf("st_* not low in core reset (ready %b pass %b busy %b)", st_ready, st_pass, st_busy));
    if (core_started && st_ready && !st_busy)
      complain("st_ready is high while st_busy is low");
    rst_n_2 <= rst_n_1;
    rst_n_1 <= rst_n;
    if (!rst_n_1 && rst_n)
      core_started <= 1'b1;
  end

endmodule
