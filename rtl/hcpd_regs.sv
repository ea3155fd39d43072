// AXI4-Lite registers, interrupt and the aclk side of the core crossing.
module hcpd_regs #(
  parameter int N_HYP = 3
) (
  input  logic                 aclk,
  input  logic                 aresetn,
  input  logic                 rst_n,          // core reset, flopped here
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          axi_awaddr,     // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          axi_wdata,      // no field above HYP_EN
  input  logic [3:0]           axi_wstrb,      // byte lanes 0 and 1 only
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          axi_araddr,     // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic                 irq,
  output logic                 start_toggle,
  output logic [5:0]           cfg_periods,
  output logic [N_HYP-1:0]     cfg_hyp_en,
  input  logic                 done_toggle,
  input  logic [1:0]           done_status,    // 0 results, 1 gap, 2 start error
  input  logic [N_HYP-1:0]     res_valid,
  input  logic [N_HYP*12-1:0]  res_bin,        // hypothesis h in bits 12h+11:12h
  input  logic [N_HYP*19-1:0]  res_value,
  input  logic [N_HYP*12-1:0]  res_angle
);

  // REGISTER MAP

  localparam logic [11:0] ADDR_INFO     = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_CONFIG   = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN   = 12'h010;
  localparam logic [11:0] ADDR_PEAK     = 12'h020;
  localparam logic [11:0] ADDR_ANGLE    = 12'h024;
  localparam logic [11:0] RESULT_STRIDE = 12'h010;

  localparam logic [5:0] PERIODS_RESET = 6'd4;
  localparam logic [5:0] PERIODS_MAX   = 6'd40;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic                   aw_fire;
  logic                   w_fire;
  logic                   ar_fire;
  logic                   aw_held;
  logic                   w_held;
  logic                   write_commit;
  logic [11:2]            write_word;
  logic [5:0]             write_data;
  logic [N_HYP-1:0]       write_hyp_en;
  logic [1:0]             write_strobe;
  logic                   aw_held_next;
  logic                   w_held_next;
  logic                   bvalid_next;
  logic                   rvalid_next;

  logic                   config_low_write;
  logic                   config_high_write;
  logic                   status_write;
  logic                   irq_enable_write;
  logic                   start_request;
  logic                   start_refused;
  logic                   start_accept;

  logic [5:0]             periods;
  logic [N_HYP-1:0]       hyp_en;
  logic [4:1]             irq_enable;
  logic                   busy;
  logic [4:1]             status_flags;   // LOST, START_ERROR, GAP_ERROR, DONE
  logic [4:1]             status_set;
  logic [4:1]             status_clear;

  logic                   core_reset_copy;
  logic                   core_in_reset;
  logic                   done_copy;
  logic                   done_event;
  logic                   results_load;
  logic                   search_lost;

  logic                   results_clk;
  logic [N_HYP-1:0]       peak_valid;
  logic [N_HYP-1:0][11:0] peak_bin;
  logic [N_HYP-1:0][18:0] peak_value;
  logic [N_HYP-1:0][11:0] angle;

  logic [11:0]            read_addr;
  logic [31:0]            read_value;

  // WRITE CHANNELS

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign write_commit = aw_held & w_held;

  assign aw_held_next = (aw_held | aw_fire) & !write_commit;
  assign w_held_next = (w_held | w_fire) & !write_commit;
  assign bvalid_next = write_commit | (axi_bvalid & !axi_bready);

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= !aw_held_next & !bvalid_next;
      axi_wready <= !w_held_next & !bvalid_next;
      axi_bvalid <= bvalid_next;
      if (write_commit)
        axi_bresp <= (start_request & start_refused) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // Write address and data
  always_ff @(posedge aclk) begin
    if (aw_fire)
      write_word <= axi_awaddr[11:2];
  end

  always_ff @(posedge aclk) begin
    if (w_fire) begin
      write_data <= axi_wdata[5:0];
      write_hyp_en <= axi_wdata[N_HYP+7:8];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  // Write decode
  assign config_low_write = write_commit & (write_word == ADDR_CONFIG[11:2]) & write_strobe[0];
  assign config_high_write = write_commit & (write_word == ADDR_CONFIG[11:2]) & write_strobe[1];
  assign status_write = write_commit & (write_word == ADDR_STATUS[11:2]) & write_strobe[0];
  assign irq_enable_write = write_commit & (write_word == ADDR_IRQ_EN[11:2]) & write_strobe[0];
  assign start_request = write_commit & (write_word == ADDR_CTRL[11:2]) & write_strobe[0] & write_data[0];

  // CONFIGURATION

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      periods <= PERIODS_RESET;
      hyp_en <= '1;
    end else begin
      if (config_low_write)
        periods <= write_data;
      if (config_high_write)
        hyp_en <= write_hyp_en;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn)
      irq_enable <= '0;
    else if (irq_enable_write)
      irq_enable <= write_data[4:1];
  end

  // START

  // The raw rst_n covers the edge at which the core enters reset, before the copy has fallen
  assign core_in_reset = !rst_n | !core_reset_copy;

  assign start_refused = busy | core_in_reset | (periods == 6'd0) | (periods > PERIODS_MAX) | (hyp_en == '0);
  assign start_accept = start_request & !start_refused;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      cfg_periods <= '0;
      cfg_hyp_en <= '0;
    end else if (start_accept) begin
      cfg_periods <= periods;
      cfg_hyp_en <= hyp_en;
    end
  end

  // CORE CROSSING

  always_ff @(posedge aclk) begin
    core_reset_copy <= rst_n;
  end

  // Ignore the done toggle at the edge where rst_n falls, because the core clears its toggle then
  assign done_event = !core_in_reset & (done_toggle != done_copy);
  assign results_load = done_event & (done_status == 2'd0);
  assign search_lost = busy & !core_reset_copy;

  always_ff @(posedge aclk) begin
    if (!aresetn || !core_reset_copy) begin
      start_toggle <= 1'b0;
      done_copy <= 1'b0;
    end else begin
      if (start_accept)
        start_toggle <= !start_toggle;
      if (done_event)
        done_copy <= done_toggle;
    end
  end

  // STATUS

  always_ff @(posedge aclk) begin
    if (!aresetn)
      busy <= 1'b0;
    else if (start_accept)
      busy <= 1'b1;
    else if (done_event || search_lost)
      busy <= 1'b0;
  end

  // A status code of 3 is not produced by the core and sets both error bits
  assign status_set[1] = results_load;
  assign status_set[2] = done_event & done_status[0];
  assign status_set[3] = done_event & done_status[1];
  assign status_set[4] = search_lost;
  assign status_clear = status_write ? write_data[4:1] : '0;

  // Set wins over a clear in the same cycle
  always_ff @(posedge aclk) begin
    if (!aresetn)
      status_flags <= '0;
    else
      status_flags <= (status_flags & ~status_clear) | status_set;
  end

  // INTERRUPT

  always_ff @(posedge aclk) begin
    if (!aresetn)
      irq <= 1'b0;
    else
      irq <= |(status_flags & irq_enable);
  end

  // RESULTS

  hcpd_clock_gate u_results_gate (
    .clk          (aclk),
    .enable       (results_load),
    .reset_active (!aresetn),
    .scan_en      (scan_en),
    .gclk         (results_clk)
  );

  // In functional mode the gate opens only for a load or a reset, so these flops have no enable of their own
  always_ff @(posedge results_clk) begin
    if (!aresetn) begin
      peak_valid <= '0;
      peak_bin <= '0;
      peak_value <= '0;
      angle <= '0;
    end else begin
      peak_valid <= res_valid;
      for (int h = 0; h < N_HYP; h++) begin
        peak_bin[h] <= res_valid[h] ? res_bin[12*h +: 12] : 12'd0;
        peak_value[h] <= res_valid[h] ? res_value[19*h +: 19] : 19'd0;
        angle[h] <= res_valid[h] ? res_angle[12*h +: 12] : 12'd0;
      end
    end
  end

  // READ CHANNEL

  assign read_addr = {axi_araddr[11:2], 2'b00};

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_INFO:
        read_value[3:0] = 4'(N_HYP);
      ADDR_CONFIG: begin
        read_value[5:0] = periods;
        read_value[N_HYP+7:8] = hyp_en;
      end
      ADDR_STATUS: begin
        read_value[0] = busy;
        read_value[4:1] = status_flags;
      end
      ADDR_IRQ_EN:
        read_value[4:1] = irq_enable;
      default: begin
        for (int h = 0; h < N_HYP; h++) begin
          if (read_addr == ADDR_PEAK + RESULT_STRIDE * 12'(h))
            read_value = {peak_valid[h], peak_value[h], peak_bin[h]};
          if (read_addr == ADDR_ANGLE + RESULT_STRIDE * 12'(h))
            read_value = 32'(signed'(angle[h]));
        end
      end
    endcase
  end

  assign ar_fire = axi_arvalid & axi_arready;
  assign rvalid_next = ar_fire | (axi_rvalid & !axi_rready);

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
    end else begin
      axi_arready <= !rvalid_next;
      axi_rvalid <= rvalid_next;
      if (ar_fire)
        axi_rdata <= read_value;
    end
  end

  assign axi_rresp = RESP_OKAY;

endmodule
