// Self-checking top-level testbench of Hampi-CPD, one test a run (+test=NAME).
module hampi_cpd_tb;

  // CONSTANTS
  // Only the N_HYP = 2 build (make bench-nhyp2) defines HCPD_N_HYP
`ifdef HCPD_N_HYP
  localparam int N_HYP = `HCPD_N_HYP;
`else
  localparam int N_HYP = 3;
`endif
  localparam int FILL = N_HYP == 3 ? 640 : 548;
  localparam int PERIOD = 3840;
  localparam int SEARCH_LIMIT = 33000;

  // D1 and D2 of Search time in the Hampi-CPD specification. Both count clk edges from the edge that
  // takes the last sample of a pass to the edge that raises st_ready for pass 2 (D1) or irq (D2).
  localparam int SEARCH_D1 = 25;
  localparam int SEARCH_D2 = 30;

  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_EN = 12'h010;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] GAP_ERROR = 32'h04;
  localparam logic [31:0] START_ERROR = 32'h08;
  localparam logic [31:0] LOST = 32'h10;
  localparam logic [31:0] ALL_EVENTS = 32'h1E;
  localparam logic [31:0] BUILT = (32'd1 << N_HYP) - 1;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0004 | BUILT << 8;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS
  real  period_ns = 1.01725;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int   clk_edge = 0;
  int   aclk_count = 0;

  // aclk toggles on every clk rising edge in the same time step, as a divider flop does
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_edge++;
      if (!aclk)
        aclk_count++;
      clk = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // clk edge of aclk edge a is 2a - 1
  function automatic int clk_of(int aclk_edge);
    return 2 * aclk_edge - 1;
  endfunction

  function automatic int aclk_of(int edge_number);
    return (edge_number + 1) / 2;
  endfunction

  // DUT
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        smp_valid;
  logic        smp_start;
  logic [47:0] smp_data;
  logic        st_ready;
  logic        st_pass;
  logic        st_busy;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // The default build overrides no parameter, so that the same instance also takes a netlist
`ifdef HCPD_N_HYP
  hampi_cpd #(.N_HYP(N_HYP)) dut (
`else
  hampi_cpd dut (
`endif
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .smp_data    (smp_data),
    .st_ready    (st_ready),
    .st_pass     (st_pass),
    .st_busy     (st_busy),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SAMPLE SOURCE
  logic [47:0] samples [0:32767];
  logic [31:0] expected [0:8];   // PERIODS, HYP_EN, D, then PEAK_h and ANGLE_h
  logic [31:0] shown [0:8];      // what the result registers should hold now
  string       case_name = "";

  logic        source_arm = 1'b0;
  int          source_depth = 1;
  int          source_pass_samples = FILL + PERIOD;
  int          source_first_delay = 0;
  int          source_second_delay = 0;
  logic        source_junk = 1'b0;
  int          fault_kind = 0;
  int          fault_pass = 0;
  int          fault_at = 0;
  int          source_line;
  int          source_pass_count;
  int          source_start_edge;
  logic        source_start_pass;
  logic        source_in_pass;
  int          source_sample_count;
  int          source_violations;

  hcpd_sample_source u_source (
    .clk          (clk),
    .clk_edge     (clk_edge),
    .st_ready     (st_ready),
    .st_pass      (st_pass),
    .arm          (source_arm),
    .depth        (source_depth),
    .pass_samples (source_pass_samples),
    .first_delay  (source_first_delay),
    .second_delay (source_second_delay),
    .junk_outside (source_junk),
    .fault_kind   (fault_kind),
    .fault_pass   (fault_pass),
    .fault_at     (fault_at),
    .line_word    (samples[source_line[14:0]]),
    .line         (source_line),
    .smp_valid    (smp_valid),
    .smp_start    (smp_start),
    .smp_data     (smp_data),
    .pass_count   (source_pass_count),
    .start_edge   (source_start_edge),
    .start_pass   (source_start_pass),
    .in_pass      (source_in_pass),
    .sample_count (source_sample_count),
    .violations   (source_violations)
  );

  // PORT CHECKER
  int port_violations;

  hcpd_port_checker u_checker (
    .clk         (clk),
    .aclk        (aclk),
    .clk_edge    (clk_edge),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .st_ready    (st_ready),
    .st_pass     (st_pass),
    .st_busy     (st_busy),
    .violations  (port_violations)
  );

  // EVENT RECORD
  int irq_rises = 0;
  int irq_falls = 0;
  int irq_rise_edge = 0;
  int irq_fall_edge = 0;
  int busy_rise_edge = 0;
  int busy_fall_edge = 0;

  always @(posedge irq) begin
    irq_rises++;
    irq_rise_edge = clk_edge;
  end

  always @(negedge irq) begin
    irq_falls++;
    irq_fall_edge = clk_edge;
  end

  always @(posedge st_busy)
    busy_rise_edge = clk_edge;

  always @(negedge st_busy)
    busy_fall_edge = clk_edge;

  // Sampled on the falling edge, so clk_edge is the edge that raised st_ready
  int   ready_rise_edge [0:1] = '{0, 0};   // by st_pass
  logic ready_seen = 1'b0;

  always @(negedge clk) begin
    if (st_ready && !ready_seen)
      ready_rise_edge[st_pass] = clk_edge;
    ready_seen = st_ready;
  end

  int   history_count = 0;
  int   history_edge [0:63];
  logic history_pass [0:63];

  always @(posedge clk)
    if (source_pass_count != history_count) begin
      history_count = source_pass_count;
      history_edge[history_count % 64] = source_start_edge;
      history_pass[history_count % 64] = source_start_pass;
    end

  // VERDICT
  int    errors = 0;
  int    check_errors = 0;
  int    check_base = 0;
  int    checks_done = 0;
  string check_name = "setup";
  string test_name = "workload";
  int    watchdog_edges = 100000;

  function automatic int monitor_errors();
    return source_violations + port_violations;
  endfunction

  function automatic void fail(string message);
    errors++;
    check_errors++;
    $display("ERROR edge %0d (%0.3f ns) in %s: %s", clk_edge, $realtime, check_name, message);
  endfunction

  function automatic void begin_check(string name);
    check_name = name;
    check_errors = 0;
    check_base = monitor_errors();
  endfunction

  function automatic void end_check();
    int found = check_errors + monitor_errors() - check_base;
    checks_done++;
    if (found == 0)
      $display("CHECK %-58s ok", check_name);
    else
      $display("CHECK %-58s FAILED, %0d errors", check_name, found);
  endfunction

  function automatic void expect_word(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is %08h, expected %08h", what, seen, wanted));
  endfunction

  always @(posedge clk)
    if (clk_edge > watchdog_edges) begin
      $display("ERROR watchdog: test %s still running after %0d clk cycles in %s", test_name, watchdog_edges, check_name);
      $display("BENCH FAIL");
      $finish;
    end

  // WAITS
  // Bench processes sample the ports on a clock edge and drive them a quarter period later, so no input
  // changes in the time step of an edge. Every wait below returns at that drive point.
  realtime skew = 0.25;

  task automatic wait_clk(input int count);
    if (count > 0) begin
      repeat (count) @(posedge clk);
      #(skew);
    end
  endtask

  task automatic wait_aclk(input int count);
    if (count > 0) begin
      repeat (count) @(posedge aclk);
      #(skew);
    end
  endtask

  task automatic wait_clk_edge(input int edge_number);
    if (clk_edge < edge_number) begin
      while (clk_edge < edge_number)
        @(posedge clk);
      #(skew);
    end
  endtask

  task automatic wait_aclk_edge(input int edge_number);
    if (aclk_count < edge_number) begin
      while (aclk_count < edge_number)
        @(posedge aclk);
      #(skew);
    end
  endtask

  // Pass 0 or 1 of the source has reached sample n
  task automatic wait_sample(input int pass, input int n);
    int cycle = 0;
    while (!(source_in_pass && source_start_pass == pass[0] && source_sample_count >= n)) begin
      wait_clk(1);
      cycle++;
      if (cycle > 2 * (FILL + 41 * PERIOD)) begin
        fail($sformatf("pass %0d never reached sample %0d", pass, n));
        break;
      end
    end
  endtask

  // No search activity, and no new interrupt unless one is due, for a while
  task automatic watch_quiet(input int cycles, input string what, input logic irq_due = 1'b0);
    int rises = irq_rises;
    int busy = 0;
    int ready = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_clk(1);
      if (st_busy)
        busy++;
      if (st_ready)
        ready++;
    end
    if (busy != 0 || ready != 0)
      fail($sformatf("%s: st_busy high %0d and st_ready high %0d of %0d cycles", what, busy, ready, cycles));
    if (irq_rises != rises && !irq_due)
      fail($sformatf("%s: irq rose", what));
  endtask

  // RESETS
  // Called at a drive point, they hold the reset low for exactly the given number of edges of their clock
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    wait_clk(cycles);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    aresetn = 1'b0;
    wait_aclk(cycles);
    aresetn = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(4);
      axi_reset(2);
    join
  endtask

  // AXI4-LITE MASTER
  int write_edge = 0;   // aclk edge on which the last write had both channels accepted
  int read_edge = 0;    // aclk edge on which the last read address was accepted

  // A transfer seen on an edge that samples aresetn low is dropped
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, input int b_delay,
                           output logic [1:0] response, output logic dropped);
    logic aw_done = 1'b0;
    logic w_done = 1'b0;
    logic b_done = 1'b0;
    int   cycle = 0;
    dropped = 1'b0;
    response = 2'b11;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = aw_delay == 0;
    axi_wvalid = w_delay == 0;
    axi_bready = 1'b0;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      cycle++;
      if (!aresetn)
        dropped = 1'b1;
      else begin
        if (axi_awvalid && axi_awready)
          aw_done = 1'b1;
        if (axi_wvalid && axi_wready)
          w_done = 1'b1;
      end
      #(skew);
      if (dropped)
        break;
      axi_awvalid = !aw_done && cycle >= aw_delay;
      axi_wvalid = !w_done && cycle >= w_delay;
      if (aw_done)
        axi_awaddr = ~address;
      if (w_done) begin
        axi_wdata = ~data;
        axi_wstrb = ~strobe;
      end
      if (cycle > 100) begin
        fail($sformatf("write to %03h not accepted", address));
        dropped = 1'b1;
        break;
      end
    end
    if (!dropped) begin
      write_edge = aclk_count;
      cycle = 0;
      axi_bready = b_delay == 0;
      while (!b_done) begin
        @(posedge aclk);
        cycle++;
        if (!aresetn)
          dropped = 1'b1;
        else if (axi_bvalid && axi_bready) begin
          b_done = 1'b1;
          response = axi_bresp;
        end
        #(skew);
        if (dropped)
          break;
        axi_bready = !b_done && cycle >= b_delay;
        if (cycle > 100) begin
          fail($sformatf("no write response from %03h", address));
          dropped = 1'b1;
          break;
        end
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int ar_delay, input int r_delay,
                          output logic [31:0] data, output logic [1:0] response, output logic dropped);
    logic ar_done = 1'b0;
    logic r_done = 1'b0;
    int   cycle = 0;
    dropped = 1'b0;
    response = 2'b11;
    data = '0;
    axi_araddr = address;
    axi_arvalid = ar_delay == 0;
    axi_rready = 1'b0;
    while (!ar_done) begin
      @(posedge aclk);
      cycle++;
      if (!aresetn)
        dropped = 1'b1;
      else if (axi_arvalid && axi_arready)
        ar_done = 1'b1;
      #(skew);
      if (dropped)
        break;
      axi_arvalid = !ar_done && cycle >= ar_delay;
      if (ar_done)
        axi_araddr = ~address;
      if (cycle > 100) begin
        fail($sformatf("read of %03h not accepted", address));
        dropped = 1'b1;
        break;
      end
    end
    if (!dropped) begin
      read_edge = aclk_count;
      cycle = 0;
      axi_rready = r_delay == 0;
      while (!r_done) begin
        @(posedge aclk);
        cycle++;
        if (!aresetn)
          dropped = 1'b1;
        else if (axi_rvalid && axi_rready) begin
          r_done = 1'b1;
          data = axi_rdata;
          response = axi_rresp;
        end
        #(skew);
        if (dropped)
          break;
        axi_rready = !r_done && cycle >= r_delay;
        if (cycle > 100) begin
          fail($sformatf("no read data from %03h", address));
          dropped = 1'b1;
          break;
        end
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] response;
    logic       dropped;
    axi_write(address, data, strobe, 0, 0, 0, response, dropped);
    if (dropped)
      fail($sformatf("write of %08h to %03h got no response", data, address));
    else if (response != wanted)
      fail($sformatf("write of %08h to %03h (strobe %b) answered %0d, expected %0d", data, address, strobe, response, wanted));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic       dropped;
    axi_read(address, 0, 0, data, response, dropped);
    if (dropped)
      fail($sformatf("read of %03h got no data", address));
    else if (response != OKAY)
      fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_reg(address, data);
    expect_word($sformatf("%s (%03h)", what, address), data, wanted);
  endtask

  // REGISTER VIEWS
  function automatic logic [11:0] peak_address(int hypothesis);
    return 12'h020 + 12'(16 * hypothesis);
  endfunction

  function automatic logic [11:0] angle_address(int hypothesis);
    return 12'h024 + 12'(16 * hypothesis);
  endfunction

  // HYP_EN bits of hypotheses that are not built are neither stored nor read back
  function automatic logic [31:0] config_word(int periods, int hypotheses);
    return {21'd0, 3'(hypotheses & BUILT), 2'd0, 6'(periods)};
  endfunction

  // PEAK_2 and ANGLE_2 read as unmapped, so zero, when only two hypotheses are built
  task automatic check_results(input string what);
    for (int h = 0; h < 3; h++) begin
      read_expect(peak_address(h), shown[3 + 2 * h], $sformatf("%s PEAK_%0d", what, h));
      read_expect(angle_address(h), shown[4 + 2 * h], $sformatf("%s ANGLE_%0d", what, h));
    end
  endtask

  task automatic check_reset_values(input logic [31:0] irq_enable);
    logic [31:0] data;
    read_expect(INFO, N_HYP, "INFO");
    read_expect(CTRL, 0, "CTRL");
    read_expect(CONFIG, CONFIG_RESET, "CONFIG");
    read_expect(STATUS, 0, "STATUS");
    read_expect(IRQ_EN, irq_enable, "IRQ_EN");
    for (int i = 3; i < 9; i++)
      shown[i] = '0;
    check_results("reset");
  endtask

  // SEARCHES
  int pass_base = 0;
  int irq_base = 0;
  int search_edge = 0;    // aclk edge of the last START handshake
  int pass1_edge = 0;
  int pass2_edge = 0;
  int pass2_offset = 0;   // clk cycles from START to pass 2 in the timing search

  string case_dir = "tests/cases";

  task automatic load_case(input string name);
    for (int i = 0; i < 9; i++)
      expected[i] = '0;
    $readmemh({case_dir, "/", name, ".smp"}, samples);
    $readmemh({case_dir, "/", name, ".exp"}, expected);
    if (expected[0] < 1 || expected[0] > 40 || expected[1] < 1 || expected[1] > 7 || expected[2] < 1 || expected[2] > 32768)
      fail($sformatf("case %s is missing or unreadable", name));
    case_name = name;
    source_depth = expected[2];
  endtask

  // Each antenna turns by a quarter-turn multiple every 256 samples, x[n] = a j^(q floor(n / 256)), so every
  // product is constant: |a|^2 j^q at lag 256 and |a|^2 j^2q at lag 512. Every bin then holds the same sum,
  // the lowest bin wins, and the expected words follow from the arithmetic alone.
  localparam int ANGLE_STEPS [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
  localparam int WINDOWS [3] = '{36, 18, 128};
  localparam int MAGNITUDE_SHIFTS [3] = '{11, 11, 13};

  function automatic logic fits(longint value);
    return value >= -(longint'(1) << 22) && value < (longint'(1) << 22);
  endfunction

  function automatic void cordic(input longint in_i, input longint in_q, output longint magnitude_x, output logic [15:0] angle_z);
    logic signed [27:0] x;
    logic signed [27:0] y;
    logic signed [27:0] x_next;
    logic [15:0]        z;
    x = in_i < 0 ? 28'(-4 * in_i) : 28'(4 * in_i);
    y = in_i < 0 ? 28'(-4 * in_q) : 28'(4 * in_q);
    z = in_i < 0 ? 16'd32768 : 16'd0;
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + 16'(ANGLE_STEPS[i]);
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - 16'(ANGLE_STEPS[i]);
      end
      x = x_next;
    end
    magnitude_x = x;
    angle_z = z;
  endfunction

  function automatic logic [31:0] angle_word(input longint total_i, input longint total_q);
    longint      x;
    logic [15:0] z;
    logic [11:0] angle;
    int          shift = 0;
    while (shift < 7 && !(fits(total_i >>> shift) && fits(total_q >>> shift)))
      shift++;
    if (shift > 0) begin
      total_i = (total_i + (longint'(1) << (shift - 1))) >>> shift;
      total_q = (total_q + (longint'(1) << (shift - 1))) >>> shift;
    end
    cordic(total_i, total_q, x, z);
    angle = 12'((z + 17'd8) >> 4);
    return {{20{angle[11]}}, angle};
  endfunction

  function automatic logic [23:0] turned(int amplitude, int quarter_turns);
    logic [11:0] real_part = 12'(amplitude);
    logic [11:0] imag_part = 12'(amplitude);
    logic [11:0] swap;
    repeat (quarter_turns % 4) begin
      swap = real_part;
      real_part = -imag_part;
      imag_part = swap;
    end
    return {imag_part, real_part};
  endfunction

  task automatic load_rotation(input int amplitude_0, input int turns_0, input int amplitude_1, input int turns_1,
                               input int periods);
    longint      power;
    longint      sum_i;
    longint      sum_q;
    longint      x;
    logic [15:0] z;
    int          turns;
    for (int n = 0; n < 1024; n++)
      samples[n] = {turned(amplitude_1, turns_1 * (n / 256)), turned(amplitude_0, turns_0 * (n / 256))};
    expected[0] = periods;
    expected[1] = 7;
    expected[2] = 1024;
    for (int i = 3 + 2 * N_HYP; i < 9; i++)
      expected[i] = '0;
    for (int h = 0; h < N_HYP; h++) begin
      sum_i = 0;
      sum_q = 0;
      for (int antenna = 0; antenna < 2; antenna++) begin
        turns = (antenna == 0 ? turns_0 : turns_1) * (h == 1 ? 1 : 2) % 4;
        power = 2 * longint'(antenna == 0 ? amplitude_0 : amplitude_1) ** 2;
        sum_i += ((turns == 0 ? power : turns == 2 ? -power : 0) + 256) >>> 9;
        sum_q += ((turns == 1 ? power : turns == 3 ? -power : 0) + 256) >>> 9;
      end
      sum_i *= WINDOWS[h];
      sum_q *= WINDOWS[h];
      cordic(sum_i, sum_q, x, z);
      expected[3 + 2 * h] = {1'b1, 19'(periods * ((x + (1 << (MAGNITUDE_SHIFTS[h] - 1))) >>> MAGNITUDE_SHIFTS[h])), 12'd0};
      expected[4 + 2 * h] = angle_word(periods * sum_i, periods * sum_q);
    end
    case_name = $sformatf("rotation %0d/%0d and %0d/%0d", amplitude_0, turns_0, amplitude_1, turns_1);
    source_depth = 1024;
    $display("NOTE %s over %0d periods expects %08h %08h %08h %08h %08h %08h", case_name, periods,
             expected[3], expected[4], expected[5], expected[6], expected[7], expected[8]);
  endtask

  // Window sum of hypothesis h at sample n of a pass
  function automatic void window_sum(input int h, input int n, output longint sum_i, output longint sum_q);
    int                 lag = h == 1 ? 256 : 512;
    logic [47:0]        now;
    logic [47:0]        old;
    logic signed [11:0] part [4];
    logic signed [11:0] old_part [4];
    sum_i = 0;
    sum_q = 0;
    for (int k = n - WINDOWS[h] + 1; k <= n; k++) begin
      if (k < lag)
        continue;
      now = samples[k % source_depth];
      old = samples[(k - lag) % source_depth];
      for (int i = 0; i < 4; i++) begin
        part[i] = now[12 * i +: 12];
        old_part[i] = old[12 * i +: 12];
      end
      for (int antenna = 0; antenna < 2; antenna++) begin
        sum_i += (longint'(part[2 * antenna]) * old_part[2 * antenna] + longint'(part[2 * antenna + 1]) * old_part[2 * antenna + 1] + 256) >>> 9;
        sum_q += (longint'(part[2 * antenna + 1]) * old_part[2 * antenna] - longint'(part[2 * antenna]) * old_part[2 * antenna + 1] + 256) >>> 9;
      end
    end
  endfunction

  // Periods 0 to 3 give hypotheses 0 and 2 a window sum of 36 x 32768 in bin 3839, so their offset
  // sums need normalization shift 1. Period 4 nearly cancels them, and the last sample of pass 2 brings
  // them back to shift 0. One sample of period 4 is tuned so that an angle taken while shift 1 still
  // applies is one step off.
  task automatic load_last_bin();
    int          peak_bins [3] = '{3839, 0, 3839};   // no lag-256 products at all
    int          last;
    int          value;
    longint      sum_i;
    longint      sum_q;
    longint      total_i;
    longint      total_q;
    longint      x;
    logic [15:0] z;
    expected[0] = 5;
    expected[1] = 7;
    expected[2] = FILL + 5 * PERIOD;
    for (int i = 3 + 2 * N_HYP; i < 9; i++)
      expected[i] = '0;
    source_depth = expected[2];
    for (int n = 0; n < source_depth; n++)
      samples[n] = '0;
    for (int period = 0; period < 5; period++) begin
      last = FILL + PERIOD * period + PERIOD - 1;
      for (int n = last - 35; n <= last; n++) begin
        samples[n - 512] = {4{12'h800}};
        samples[n] = period < 4 ? {4{12'h800}} : {4{12'h7FF}};
      end
    end
    samples[source_depth - 36][35:24] = 12'sd1543;
    samples[source_depth - 36][47:36] = -12'sd1888;

    for (int h = 0; h < N_HYP; h++) begin
      value = 0;
      total_i = 0;
      total_q = 0;
      for (int period = 0; period < 5; period++) begin
        window_sum(h, FILL + PERIOD * period + peak_bins[h], sum_i, sum_q);
        cordic(sum_i, sum_q, x, z);
        value += int'((x + (1 << (MAGNITUDE_SHIFTS[h] - 1))) >>> MAGNITUDE_SHIFTS[h]);
        total_i += sum_i;
        total_q += sum_q;
      end
      expected[3 + 2 * h] = {1'b1, 19'(value), 12'(peak_bins[h])};
      expected[4 + 2 * h] = angle_word(total_i, total_q);
    end
    case_name = "last bin";
    $display("NOTE %s expects %08h %08h %08h %08h %08h %08h", case_name,
             expected[3], expected[4], expected[5], expected[6], expected[7], expected[8]);
  endtask

  task automatic rearm_source();
    source_arm = 1'b0;
    wait_clk(1);
    source_arm = 1'b1;
    wait_aclk(1);
  endtask

  task automatic prepare_search(input logic [31:0] irq_enable);
    write_reg(CONFIG, config_word(expected[0], expected[1]));
    write_reg(IRQ_EN, irq_enable);
    write_reg(STATUS, ALL_EVENTS);
    source_pass_samples = FILL + PERIOD * expected[0];
    fault_kind = 0;
    rearm_source();
  endtask

  task automatic start_search(input logic [1:0] wanted);
    logic [1:0] response;
    logic       dropped;
    pass_base = history_count;
    irq_base = irq_rises;
    axi_write(CTRL, 32'h1, 4'hF, 0, 0, 0, response, dropped);
    search_edge = write_edge;
    if (dropped)
      fail("START got no response");
    else if (response != wanted)
      fail($sformatf("START answered %0d, expected %0d", response, wanted));
  endtask

  // Waits for irq to rise, then checks the passes of the search and the order of st_*
  task automatic await_search(output logic done);
    int limit = 2 * source_pass_samples + 4000;
    int passes;
    done = 1'b0;
    for (int cycle = 0; cycle < limit && !done; cycle++) begin
      wait_clk(1);
      done = irq_rises > irq_base;
    end
    passes = history_count - pass_base;
    if (passes >= 1) begin
      pass1_edge = history_edge[(pass_base + 1) % 64];
      if (history_pass[(pass_base + 1) % 64] != 1'b0)
        fail("pass 1 started with st_pass 1");
    end
    if (passes >= 2) begin
      pass2_edge = history_edge[(pass_base + 2) % 64];
      if (history_pass[(pass_base + 2) % 64] != 1'b1)
        fail("pass 2 started with st_pass 0");
      if (pass2_edge - pass1_edge < source_pass_samples)
        fail($sformatf("pass 2 began %0d cycles after pass 1, before its %0d samples", pass2_edge - pass1_edge, source_pass_samples));
    end
    if (!done)
      fail($sformatf("no interrupt within %0d cycles, %0d passes seen", limit, passes));
    else if (passes != 2)
      fail($sformatf("interrupt after %0d passes", passes));
    else begin
      if (irq_rise_edge - pass2_edge < source_pass_samples)
        fail("interrupt before the end of pass 2");
      if (st_busy || busy_fall_edge > irq_rise_edge || busy_fall_edge < pass2_edge + source_pass_samples - 1)
        fail($sformatf("st_busy fell on edge %0d, irq rose on %0d, pass 2 began on %0d", busy_fall_edge, irq_rise_edge, pass2_edge));
      if (busy_rise_edge > pass1_edge)
        fail("st_busy was not high through the search");
      check_search_time();
    end
  endtask

  // D2 and the total are exact only when the source starts each pass in the first cycle that st_ready
  // allows. A later start can put the hand-over on the other aclk phase, one cycle either way.
  function automatic void check_search_time();
    int last_1 = pass1_edge + source_pass_samples - 1;
    int last_2 = pass2_edge + source_pass_samples - 1;
    int drain_1 = ready_rise_edge[1] - last_1;
    int drain_2 = irq_rise_edge - last_2;
    int total = irq_rise_edge - pass1_edge;
    $display("NOTE st_ready rose %0d cycles after pass 1, irq %0d cycles after pass 2, %0d cycles in all",
             drain_1, drain_2, total);
    if (drain_1 != SEARCH_D1)
      fail($sformatf("st_ready rose for pass 2 %0d cycles after the last sample of pass 1, expected %0d", drain_1, SEARCH_D1));
    if (source_first_delay == 0 && source_second_delay == 0) begin
      if (pass1_edge != ready_rise_edge[0] + 1 || pass2_edge != ready_rise_edge[1] + 1)
        fail("the source did not start a pass in the first cycle with st_ready high");
      if (drain_2 != SEARCH_D2)
        fail($sformatf("irq rose %0d cycles after the last sample of pass 2, expected %0d", drain_2, SEARCH_D2));
      if (total != 2 * source_pass_samples + SEARCH_D1 + SEARCH_D2 - 1)
        fail($sformatf("irq rose %0d cycles after the pass-start sample of pass 1, expected %0d",
                       total, 2 * source_pass_samples + SEARCH_D1 + SEARCH_D2 - 1));
    end else if (drain_2 < SEARCH_D2 - 1 || drain_2 > SEARCH_D2 + 1)
      fail($sformatf("irq rose %0d cycles after the last sample of pass 2, expected %0d give or take one", drain_2, SEARCH_D2));
  endfunction

  // One whole search of the loaded case, checked against its expected words
  task automatic full_search(input logic [31:0] irq_enable);
    logic done;
    prepare_search(irq_enable | DONE);
    start_search(OKAY);
    await_search(done);
    wait_aclk(1);
    read_expect(STATUS, DONE, "STATUS after a search");
    for (int i = 0; i < 9; i++)
      shown[i] = expected[i];
    check_results(case_name);
  endtask

  // A write reaches its register this many aclk edges after its handshake
  int write_latency = 1;

  task automatic measure_write_latency(input logic [31:0] irq_enable);
    int falls = irq_falls;
    int rises = irq_rises;
    int fall_latency = -1;
    int rise_latency = -1;
    if (!irq)
      fail("irq must be high to measure the write latency");
    write_reg(IRQ_EN, 0);
    wait_aclk(4);
    if (irq_falls > falls)
      fall_latency = aclk_of(irq_fall_edge) - 1 - write_edge;
    write_reg(IRQ_EN, irq_enable);
    wait_aclk(4);
    if (irq_rises > rises)
      rise_latency = aclk_of(irq_rise_edge) - 1 - write_edge;
    if (fall_latency != rise_latency || fall_latency < 1 || fall_latency > 2)
      fail($sformatf("irq followed two IRQ_EN writes %0d and %0d aclk cycles after their handshakes, expected 2 or 3 for both",
                     fall_latency + 1, rise_latency + 1));
    else
      write_latency = fall_latency;
    $display("NOTE write latency %0d aclk cycles from handshake to register", write_latency);
  endtask

  // TESTS
  task automatic test_workload();
    logic        done;
    logic [31:0] data;
    int          cycles;
    load_case("workload");
    begin_check("workload search, P 4, every hypothesis");
    prepare_search(DONE);
    start_search(OKAY);
    wait_sample(0, 5000);
    wait_aclk(1);
    read_reg(STATUS, data);
    expect_word("STATUS BUSY in pass 1", data, BUSY);
    await_search(done);
    read_expect(STATUS, DONE, "STATUS after the search");
    for (int i = 0; i < 9; i++)
      shown[i] = expected[i];
    check_results("workload");
    end_check();

    begin_check("search time under the specification's limit");
    cycles = irq_rise_edge - pass1_edge;
    if (!done)
      fail("no search time, the search did not finish");
    else if (cycles >= SEARCH_LIMIT)
      fail($sformatf("search took %0d cycles, limit %0d", cycles, SEARCH_LIMIT));
    $display("FIGURE search_cycles %0d", done ? cycles : 999999);
    end_check();
  endtask

  task automatic test_periods1();
    load_case("short");
    begin_check("search with every hypothesis, P 1");
    full_search(DONE);
    end_check();
    load_case("periods1");
    begin_check("one hypothesis, P 1, disabled results read zero");
    full_search(DONE);
    end_check();
  endtask

  task automatic test_periods40();
    load_case("periods40");
    begin_check("longest search, P 40");
    full_search(DONE);
    end_check();
  endtask

  task automatic test_back_to_back();
    logic done;
    load_case("search_a");
    begin_check("S2 S3 first of two searches");
    full_search(DONE);
    end_check();

    load_case("search_b");
    begin_check("S2 S3 M5 second search on new data, CONFIG written mid-search");
    prepare_search(DONE);
    start_search(OKAY);
    wait_sample(0, 3000);
    wait_aclk(1);
    write_reg(CONFIG, config_word(1, 2));
    read_expect(CONFIG, config_word(1, 2), "CONFIG during pass 1");
    wait_sample(1, 100);
    wait_aclk(1);
    write_reg(CONFIG, config_word(40, 7));
    read_expect(CONFIG, config_word(40, 7), "CONFIG during pass 2");
    await_search(done);
    read_expect(STATUS, DONE, "STATUS after the search");
    for (int i = 0; i < 9; i++)
      shown[i] = expected[i];
    check_results("search_b");
    read_expect(CONFIG, config_word(40, 7), "CONFIG after the search");
    end_check();

    // Small sums: the offset sum of hypothesis 1 is -36 and normalized with k = 0
    load_rotation(16, 2, 16, 2, 1);
    begin_check("S2 S3 third search, small square wave, ties go to bin 0");
    full_search(DONE);
    end_check();

    // Offset sums needing k = 2, 1 and 4, the last with a 24-bit wrap that would flip its sign
    load_rotation(52, 2, 2028, 3, 21);
    begin_check("S2 S3 fourth search, both antennas turning, 21 periods");
    full_search(DONE);
    end_check();
  endtask

  task automatic test_impulse();
    load_case("impulse");
    begin_check("M1 delay taps at exactly 256 and 512");
    full_search(DONE);
    end_check();

    load_last_bin();
    begin_check("peak in the last bin, normalization shift set by the last sample");
    full_search(DONE);
    end_check();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic        dropped;
    logic        done;
    int          start_edge;
    int          rise;
    int          offset;

    load_case("short");
    begin_check("first search");
    full_search(DONE);
    end_check();

    begin_check("S5 core reset mid-pass 1, LOST enabled");
    prepare_search(LOST);
    start_search(OKAY);
    wait_sample(0, 2000);
    wait_aclk(1);
    start_edge = aclk_count;
    fork
      core_reset(4);
      axi_read(peak_address(0), 0, 0, data, response, dropped);
    join
    if (dropped || response != OKAY || read_edge > start_edge + 2)
      fail($sformatf("read in core reset accepted on aclk edge %0d (reset from %0d), answered %0d", read_edge, start_edge, response));
    expect_word("PEAK_0 read in core reset", data, shown[3]);
    watch_quiet(400, "after the core reset", 1'b1);
    read_expect(STATUS, LOST, "STATUS after the core reset");
    if (!irq)
      fail("irq is low with LOST set and enabled");
    check_results("unchanged");
    measure_write_latency(LOST);
    write_reg(STATUS, LOST);
    wait_aclk(2);
    if (irq)
      fail("irq stayed high after LOST was cleared");
    read_expect(STATUS, 0, "STATUS after clearing LOST");
    end_check();

    begin_check("S5 core reset mid-pass 2, LOST not enabled");
    prepare_search(DONE);
    start_search(OKAY);
    wait_sample(1, 1500);
    wait_clk(1);
    core_reset(4);
    watch_quiet(400, "after the core reset");
    read_expect(STATUS, LOST, "STATUS after the core reset");
    if (irq)
      fail("irq is high with LOST set but not enabled");
    check_results("unchanged");
    end_check();

    begin_check("S5 START while the core is in reset");
    prepare_search(ALL_EVENTS);
    source_arm = 1'b0;
    wait_aclk(1);
    fork
      core_reset(24);
      begin
        wait_aclk(4);
        write_expect(CTRL, 1, 4'hF, SLVERR);
      end
    join
    source_arm = 1'b1;
    watch_quiet(400, "after START in core reset");
    read_expect(STATUS, 0, "STATUS after START in core reset");
    read_expect(CONFIG, config_word(expected[0], expected[1]), "CONFIG");
    end_check();

    // The reset rises after aclk edge rise. A START is refused up to the effect on rise + 1 and accepted from rise + 3.
    begin_check("S5 START around the end of a core reset");
    for (int step = -1; step <= 3; step++) begin
      prepare_search(ALL_EVENTS);
      source_arm = 1'b0;
      wait_aclk(1);
      rise = aclk_count + 6;
      fork
        begin
          wait_aclk_edge(rise - 2);
          core_reset(4);
        end
        begin
          wait_aclk_edge(rise + step - write_latency - 1);
          axi_write(CTRL, 1, 4'hF, 0, 0, 0, response, dropped);
        end
      join
      offset = write_edge + write_latency - rise;
      if (dropped)
        fail("START got no response");
      else if (offset <= 1 && response != SLVERR)
        fail($sformatf("START taking effect %0d aclk edges after the core reset rose answered %0d, expected SLVERR", offset, response));
      else if (offset >= 3 && response != OKAY)
        fail($sformatf("START taking effect %0d aclk edges after the core reset rose answered %0d, expected OKAY", offset, response));
      else
        $display("NOTE START %0d aclk edges after the core reset rose answered %0d", offset, response);
      if (response == OKAY) begin
        read_expect(STATUS, BUSY, "STATUS after an accepted START");
        wait_clk(1);
        core_reset(4);
        watch_quiet(200, "after aborting the search", 1'b1);
        read_expect(STATUS, LOST, "STATUS after aborting the search");
      end else begin
        watch_quiet(200, "after a refused START");
        read_expect(STATUS, 0, "STATUS after a refused START");
      end
    end
    source_arm = 1'b1;
    end_check();

    begin_check("S1 core reset after a finished search");
    full_search(DONE | LOST);
    write_reg(STATUS, DONE);
    wait_aclk(2);
    if (irq)
      fail("irq stayed high after DONE was cleared");
    wait_clk(1);
    core_reset(4);
    watch_quiet(400, "after the core reset");
    read_expect(STATUS, 0, "STATUS after the core reset");
    check_results("unchanged");
    end_check();

    begin_check("S1 core reset with DONE still set");
    write_reg(STATUS, ALL_EVENTS);
    load_case("impulse");
    full_search(DONE | LOST);
    wait_clk(1);
    core_reset(4);
    watch_quiet(400, "after the core reset");
    read_expect(STATUS, DONE, "STATUS after the core reset");
    check_results("unchanged");
    end_check();

    load_case("short");
    begin_check("search after core resets");
    full_search(DONE);
    end_check();
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic        read_dropped;
    logic        write_dropped;
    int          rise;
    int          remaining;

    load_case("short");
    begin_check("first search");
    full_search(DONE);
    end_check();

    begin_check("S1 AXI reset mid-pass with transfers in flight");
    prepare_search(ALL_EVENTS);
    start_search(OKAY);
    wait_sample(0, 2000);
    wait_aclk(1);
    fork
      axi_write(CONFIG, config_word(5, 1), 4'hF, 0, 6, 0, write_response, write_dropped);
      axi_read(STATUS, 0, 6, data, read_response, read_dropped);
      begin
        wait_aclk(2);
        axi_reset(2);
      end
    join
    rise = aclk_count;
    if (!write_dropped || !read_dropped)
      fail("a transfer in flight was answered across the AXI reset");

    // First access right after the reset
    fork
      axi_read(CONFIG, 0, 0, data, read_response, read_dropped);
      axi_write(IRQ_EN, ALL_EVENTS, 4'hF, 0, 0, 0, write_response, write_dropped);
    join
    if (read_dropped || read_response != OKAY || read_edge > rise + 2)
      fail($sformatf("first read accepted on aclk edge %0d, reset rose after %0d", read_edge, rise));
    if (write_dropped || write_response != OKAY || write_edge > rise + 2)
      fail($sformatf("first write accepted on aclk edge %0d, reset rose after %0d", write_edge, rise));
    expect_word("CONFIG after the AXI reset", data, CONFIG_RESET);
    if (st_busy || st_ready)
      fail("st_* still high after the AXI reset");
    remaining = source_pass_samples - source_sample_count;
    watch_quiet(remaining + 1500, "after the AXI reset");
    check_reset_values(ALL_EVENTS);
    if (irq)
      fail("irq is high after the AXI reset");
    end_check();

    begin_check("S1 AXI reset after a finished search");
    full_search(DONE);
    wait_aclk(1);
    axi_reset(2);
    write_reg(IRQ_EN, ALL_EVENTS);
    watch_quiet(600, "after the AXI reset");
    check_reset_values(ALL_EVENTS);
    end_check();

    begin_check("search after AXI resets");
    full_search(DONE);
    end_check();
  endtask

  // Random register traffic, searches and stream activity
  task automatic random_traffic(input int steps);
    logic [31:0] data;
    logic [1:0]  response;
    logic        dropped;
    int          choice;
    int          periods = 1;
    int          starts = 0;
    int          passes = history_count;
    int          core_resets = 0;
    for (int step = 0; step < steps; step++) begin
      choice = $urandom % 10;
      case (choice)
        0, 1: begin
          periods = ($urandom % 3 == 0) ? $urandom % 64 : 1 + $urandom % 2;
          axi_write(CONFIG, {$urandom} & 32'hFFFF_FF00 | periods, 4'($urandom), $urandom % 3, $urandom % 3, $urandom % 3, response, dropped);
        end
        2: axi_write(IRQ_EN, $urandom, 4'hF, 0, $urandom % 2, 0, response, dropped);
        3: axi_write(STATUS, $urandom, 4'($urandom), 0, 0, $urandom % 2, response, dropped);
        4: begin
          read_reg(STATUS, data);
          if (!data[0]) begin
            read_reg(CONFIG, data);
            source_pass_samples = FILL + PERIOD * data[5:0];
            source_first_delay = $urandom % 4;
            source_second_delay = $urandom % 4;
            source_junk = 1'($urandom);
            rearm_source();
            axi_write(CTRL, 1, 4'hF, 0, 0, 0, response, dropped);
            starts += !dropped && response == OKAY;
          end
        end
        5, 6: begin
          axi_read(12'($urandom % 96), $urandom % 2, $urandom % 3, data, response, dropped);
          if (!dropped && response != OKAY)
            fail($sformatf("read of %03h answered %0d", axi_araddr, response));
        end
        7: begin
          wait_clk(1);
          core_reset(4 + $urandom % 4);
          core_resets++;
        end
        default: wait_clk(1 + $urandom % 2000);
      endcase
    end
    $display("NOTE %0d steps, %0d searches started, %0d passes, %0d core resets", steps, starts, history_count - passes, core_resets);
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0]  response;
    logic        dropped;
    int          seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("NOTE seed %0d", seed);

    load_case("short");
    source_depth = expected[2];
    rearm_source();
    for (int round = 0; round < 3; round++) begin
      begin_check($sformatf("S1 both resets after random traffic, round %0d", round));
      random_traffic(10 + $urandom % 20);
      wait_aclk(1);
      fork
        begin
          if ($urandom % 2)
            axi_write(12'($urandom % 80), $urandom, 4'hF, $urandom % 2, $urandom % 2, 0, response, dropped);
          else
            axi_read(12'($urandom % 80), 0, $urandom % 3, data, response, dropped);
        end
        begin
          wait_aclk($urandom % 3);
          both_resets();
        end
      join
      source_arm = 1'b0;
      if (st_busy || st_ready)
        fail("st_* high after both resets");
      check_reset_values(0);
      write_reg(IRQ_EN, ALL_EVENTS);
      watch_quiet(300, "after both resets");
      read_expect(STATUS, 0, "STATUS after both resets");
      source_junk = 1'b0;
      source_first_delay = 0;
      source_second_delay = 0;
      rearm_source();
      end_check();
    end

    begin_check("search after both resets");
    full_search(DONE);
    end_check();
  endtask

  // Resets in each cycle of a START transfer: the START either never happened or its search is reported LOST
  task automatic start_transfer_sweep(input logic core_side);
    logic [1:0] response;
    logic       dropped;
    int          handshake;
    int          first_low;
    logic [31:0] data;
    string       outcomes = "";
    for (int offset = -2; offset <= 8; offset++) begin
      if (!core_side && offset % 2 != 0)
        continue;
      prepare_search(ALL_EVENTS);
      wait_aclk(1);
      handshake = aclk_count + 3;
      first_low = clk_of(handshake) + offset;
      fork
        begin
          wait_aclk_edge(handshake - 1);
          axi_write(CTRL, 1, 4'hF, 0, 0, 0, response, dropped);
        end
        begin
          if (core_side) begin
            wait_clk_edge(first_low - 1);
            core_reset(4);
          end else begin
            wait_aclk_edge(aclk_of(first_low) - 1);
            axi_reset(2);
          end
        end
      join
      if (core_side) begin
        watch_quiet(300, $sformatf("core reset %0d clk cycles from the START handshake", offset), 1'b1);
        read_reg(STATUS, data);
        if (dropped)
          fail("START got no response");
        else if (data != (response == OKAY ? LOST : 0))
          fail($sformatf("core reset %0d cycles from START: answer %0d, STATUS %02h", offset, response, data));
        if (irq != (data != 0))
          fail($sformatf("irq is %b with STATUS %02h", irq, data));
        outcomes = {outcomes, dropped ? "?" : response == OKAY ? "L" : "R"};
      end else begin
        write_reg(IRQ_EN, ALL_EVENTS);
        watch_quiet(300, $sformatf("AXI reset %0d clk cycles from the START handshake", offset));
        check_reset_values(ALL_EVENTS);
        outcomes = {outcomes, dropped ? "D" : response == OKAY ? "A" : "R"};
      end
    end
    $display("NOTE START from -2 to 8 clk cycles of the reset: %s (R refused, L accepted and lost, A accepted, D dropped)", outcomes);
  endtask

  // Resets in each cycle of a done transfer: either the results arrive or the search is lost, never both or neither
  task automatic done_transfer_sweep(input logic core_side, input int from_edge, input int to_edge);
    logic [31:0] data;
    int          first_low;
    string       outcomes = "";
    for (int offset = from_edge; offset <= to_edge; offset++) begin
      if (!core_side && offset % 2 != 0)
        continue;
      load_case(offset % 4 < 2 ? "impulse" : "short");
      prepare_search(DONE | LOST);
      start_search(OKAY);
      first_low = clk_of(search_edge) + offset;
      fork
        begin
          if (core_side) begin
            wait_clk_edge(first_low - 1);
            core_reset(4);
          end else begin
            wait_aclk_edge(aclk_of(first_low) - 1);
            axi_reset(2);
          end
        end
      join
      if (source_start_edge - clk_of(search_edge) != pass2_offset)
        fail($sformatf("pass 2 began %0d cycles after START, %0d in the timing search, so the sweep missed its cycles",
                       source_start_edge - clk_of(search_edge), pass2_offset));
      if (core_side) begin
        watch_quiet(200, $sformatf("core reset %0d clk cycles from START", offset), 1'b1);
        read_reg(STATUS, data);
        if (data == DONE) begin
          for (int i = 0; i < 9; i++)
            shown[i] = expected[i];
        end else if (data != LOST)
          fail($sformatf("core reset %0d cycles from START left STATUS %02h, expected DONE or LOST alone", offset, data));
        check_results(data == DONE ? "delivered" : "unchanged");
        outcomes = {outcomes, data == DONE ? "D" : "L"};
        if (!irq)
          fail("irq is low after a done or lost search");
        write_reg(STATUS, ALL_EVENTS);
        watch_quiet(200, "after clearing STATUS");
        read_expect(STATUS, 0, "STATUS after clearing");
      end else begin
        write_reg(IRQ_EN, ALL_EVENTS);
        watch_quiet(300, $sformatf("AXI reset %0d clk cycles from START", offset));
        check_reset_values(ALL_EVENTS);
        outcomes = {outcomes, "-"};
      end
    end
    $display("NOTE resets from %0d to %0d clk cycles after START: %s (D delivered, L lost, - cleared)", from_edge, to_edge, outcomes);
  endtask

  task automatic test_crossing_resets();
    int busy_fall;
    int irq_rise;
    load_case("short");
    begin_check("first search");
    full_search(DONE | LOST);
    end_check();

    begin_check("S1 S2 core reset in each cycle of a START transfer");
    start_transfer_sweep(1'b1);
    end_check();
    begin_check("search after core resets across START");
    full_search(DONE);
    end_check();

    begin_check("S1 S2 AXI reset in each cycle of a START transfer");
    start_transfer_sweep(1'b0);
    end_check();
    begin_check("search after AXI resets across START");
    full_search(DONE);
    end_check();

    // Done transfers on both clk phases of the hand-over
    for (int phase = 0; phase < 2; phase++) begin
      source_first_delay = phase;
      load_case("short");
      begin_check($sformatf("timing search, phase %0d", phase));
      full_search(DONE | LOST);
      busy_fall = busy_fall_edge - clk_of(search_edge);
      irq_rise = irq_rise_edge - clk_of(search_edge);
      pass2_offset = pass2_edge - clk_of(search_edge);
      $display("NOTE st_busy rose %0d, fell %0d and irq rose %0d clk cycles after the START handshake",
               busy_rise_edge - clk_of(search_edge), busy_fall, irq_rise);
      end_check();

      begin_check($sformatf("S1 S2 core reset in each cycle of a done transfer, phase %0d", phase));
      done_transfer_sweep(1'b1, busy_fall - 3, irq_rise);
      end_check();

      begin_check($sformatf("S1 S2 AXI reset in each cycle of a done transfer, phase %0d", phase));
      done_transfer_sweep(1'b0, busy_fall - 4, irq_rise + 1);
      end_check();
    end

    source_first_delay = 0;
    load_case("short");
    begin_check("search after resets across done");
    full_search(DONE);
    end_check();
  endtask

  task automatic test_axi_collisions();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic        dropped;
    logic        read_dropped;
    logic        done;
    int          done_offset;
    int          target;
    int          effect;
    int          set_edge;

    load_case("short");
    begin_check("AW before W and W before AW");
    axi_write(CONFIG, config_word(3, 5), 4'hF, 0, 4, 0, response, dropped);
    if (dropped || response != OKAY)
      fail("AW-first write was not answered OKAY");
    read_expect(CONFIG, config_word(3, 5), "CONFIG after AW first");
    axi_write(CONFIG, config_word(18, 6), 4'hF, 4, 0, 2, response, dropped);
    if (dropped || response != OKAY)
      fail("W-first write was not answered OKAY");
    read_expect(CONFIG, config_word(18, 6), "CONFIG after W first");
    fork
      axi_write(IRQ_EN, 32'h0A, 4'hF, 0, 7, 0, response, dropped);
      begin
        wait_aclk(4);
        axi_read(IRQ_EN, 0, 0, data, read_response, read_dropped);
      end
    join
    expect_word("IRQ_EN while only AW is held", data, 0);
    read_expect(IRQ_EN, 32'h0A, "IRQ_EN after W arrived");
    fork
      axi_write(IRQ_EN, 32'h14, 4'hF, 7, 0, 0, response, dropped);
      begin
        wait_aclk(4);
        axi_read(IRQ_EN, 0, 0, data, read_response, read_dropped);
      end
    join
    expect_word("IRQ_EN while only W is held", data, 32'h0A);
    read_expect(IRQ_EN, 32'h14, "IRQ_EN after AW arrived");
    end_check();

    begin_check("read and write of one register in one cycle");
    write_reg(CONFIG, config_word(1, 1));
    wait_aclk(1);
    fork
      axi_write(CONFIG, config_word(40, 3), 4'hF, 0, 0, 0, response, dropped);
      axi_read(CONFIG, 0, 0, data, read_response, read_dropped);
    join
    if (read_edge != write_edge)
      fail($sformatf("read accepted on aclk edge %0d and write on %0d, not in one cycle", read_edge, write_edge));
    expect_word("CONFIG read with its write", data, config_word(1, 1));
    read_expect(CONFIG, config_word(40, 3), "CONFIG after the write");
    end_check();

    begin_check("WSTRB lanes");
    write_reg(CONFIG, config_word(1, 1));
    write_expect(CONFIG, 32'hFFFF_FF27, 4'b0001, OKAY);
    read_expect(CONFIG, config_word(39, 1), "CONFIG after a byte 0 write");
    write_expect(CONFIG, 32'hFFFF_FE00, 4'b0010, OKAY);
    read_expect(CONFIG, config_word(39, 6), "CONFIG after a byte 1 write");
    write_expect(CONFIG, 32'h0000_0000, 4'b1100, OKAY);
    write_expect(CONFIG, 32'h0000_0000, 4'b0000, OKAY);
    read_expect(CONFIG, config_word(39, 6), "CONFIG after writes without its lanes");
    write_reg(CONFIG, 32'hFFFF_FFFF);
    read_expect(CONFIG, config_word(63, 7), "CONFIG after writing ones");
    write_reg(IRQ_EN, 0);
    write_expect(IRQ_EN, 32'hFFFF_FFFF, 4'b1110, OKAY);
    read_expect(IRQ_EN, 0, "IRQ_EN after a write without byte 0");
    write_expect(IRQ_EN, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read_expect(IRQ_EN, ALL_EVENTS, "IRQ_EN after writing ones");
    write_reg(IRQ_EN, 0);
    write_reg(CONFIG, config_word(expected[0], expected[1]));
    write_expect(CTRL, 32'h0000_0001, 4'b1110, OKAY);
    write_expect(CTRL, 32'h0000_0000, 4'hF, OKAY);
    watch_quiet(100, "after START writes that start nothing");
    read_expect(STATUS, 0, "STATUS after START writes that start nothing");
    end_check();

    begin_check("unmapped addresses and read-only fields");
    write_reg(IRQ_EN, 32'h06);
    for (int address = 12'h014; address < 12'h100; address += 4) begin
      if (address >= 12'h020 && address < 12'h020 + 16 * N_HYP && address % 16 < 8)
        continue;
      read_expect(12'(address), 0, "unmapped");
    end
    read_expect(12'h800, 0, "unmapped");
    read_expect(12'hFFC, 0, "unmapped");
    read_expect(12'h00B, config_word(expected[0], expected[1]), "CONFIG at byte 3");
    write_expect(12'h018, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(12'h050, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(12'hFFC, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(INFO, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(peak_address(1), 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(angle_address(2), 32'hFFFF_FFFF, 4'hF, OKAY);
    write_expect(STATUS, 32'h0000_0001, 4'hF, OKAY);
    read_expect(INFO, N_HYP, "INFO after a write");
    read_expect(CTRL, 0, "CTRL");
    read_expect(CONFIG, config_word(expected[0], expected[1]), "CONFIG after unmapped writes");
    read_expect(IRQ_EN, 32'h06, "IRQ_EN after unmapped writes");
    read_expect(STATUS, 0, "STATUS after a write of BUSY");
    for (int i = 3; i < 9; i++)
      shown[i] = '0;
    check_results("after writes to read-only registers");
    write_expect(12'h013, 32'h0000_0010, 4'hF, OKAY);
    read_expect(IRQ_EN, 32'h10, "IRQ_EN written at byte 3");
    end_check();

    begin_check("CONFIG refusals, core reset during a search");
    write_reg(IRQ_EN, ALL_EVENTS);
    write_reg(CONFIG, config_word(0, 7));
    write_expect(CTRL, 1, 4'hF, SLVERR);
    write_reg(CONFIG, config_word(41, 7));
    write_expect(CTRL, 1, 4'hF, SLVERR);
    write_reg(CONFIG, config_word(63, 7));
    write_expect(CTRL, 1, 4'hF, SLVERR);
    write_reg(CONFIG, config_word(1, 0));
    write_expect(CTRL, 1, 4'hF, SLVERR);
    if (N_HYP < 3) begin
      write_reg(CONFIG, 32'h0000_0401);
      read_expect(CONFIG, config_word(1, 0), "CONFIG with only hypothesis 2 enabled");
      write_expect(CTRL, 1, 4'hF, SLVERR);
    end
    watch_quiet(200, "after refused STARTs");
    read_expect(STATUS, 0, "STATUS after refused STARTs");
    read_expect(CONFIG, config_word(1, 0), "CONFIG after refused STARTs");
    source_arm = 1'b0;
    write_reg(CONFIG, config_word(40, 1 << (N_HYP - 1)));
    write_expect(CTRL, 1, 4'hF, OKAY);
    read_expect(STATUS, BUSY, "STATUS after START with 40 periods");
    wait_clk(1);
    core_reset(4);
    watch_quiet(100, "after aborting the search", 1'b1);
    read_expect(STATUS, LOST, "STATUS after aborting the search");
    if (!irq)
      fail("irq is low with LOST set and enabled");
    source_arm = 1'b1;
    end_check();

    begin_check("START while the core is in reset");
    write_reg(CONFIG, config_word(expected[0], expected[1]));
    write_reg(STATUS, ALL_EVENTS);
    fork
      core_reset(12);
      begin
        wait_aclk(2);
        write_expect(CTRL, 1, 4'hF, SLVERR);
      end
    join
    watch_quiet(200, "after START in core reset");
    read_expect(STATUS, 0, "STATUS after START in core reset");
    end_check();

    begin_check("START while BUSY, CONFIG write during a search");
    prepare_search(DONE);
    start_search(OKAY);
    wait_sample(0, 1000);
    wait_aclk(1);
    write_expect(CTRL, 1, 4'hF, SLVERR);
    read_expect(STATUS, BUSY, "STATUS after START while BUSY");
    write_reg(CONFIG, config_word(2, 1));
    read_expect(CONFIG, config_word(2, 1), "CONFIG written during the search");
    wait_sample(1, 10);
    wait_aclk(1);
    write_expect(CTRL, 1, 4'hF, SLVERR);
    await_search(done);
    read_expect(STATUS, DONE, "STATUS after the search");
    for (int i = 0; i < 9; i++)
      shown[i] = expected[i];
    check_results("search with refused STARTs");
    done_offset = aclk_of(irq_rise_edge) - 1 - search_edge;
    watch_quiet(300, "after the search");
    end_check();

    begin_check("IRQ_EN write while a STATUS bit is set");
    measure_write_latency(DONE);
    end_check();

    begin_check("read and W1C of STATUS in one cycle");
    wait_aclk(1);
    fork
      axi_write(STATUS, DONE, 4'hF, 0, 0, 0, response, dropped);
      axi_read(STATUS, 0, 0, data, read_response, read_dropped);
    join
    if (read_edge != write_edge)
      fail("read and write were not accepted in one cycle");
    expect_word("STATUS read with its W1C", data, DONE);
    read_expect(STATUS, 0, "STATUS after the W1C");
    end_check();

    // The done event sets DONE on aclk edge search_edge + done_offset
    for (int step = 0; step <= 1; step++) begin
      begin_check($sformatf("W1C of DONE %0d cycles after the core sets it", step));
      load_case(step == 0 ? "impulse" : "short");
      prepare_search(DONE);
      start_search(OKAY);
      target = search_edge + done_offset + step;
      wait_aclk_edge(target - write_latency - 1);
      write_reg(STATUS, DONE);
      effect = write_edge + write_latency;
      wait_aclk(8);
      if (irq_rises == irq_base)
        fail($sformatf("DONE was lost to the W1C taking effect on aclk edge %0d", effect));
      else begin
        set_edge = aclk_of(irq_rise_edge) - 1;
        if (effect - set_edge != step)
          fail($sformatf("W1C took effect %0d cycles after DONE was set, aimed at %0d", effect - set_edge, step));
        read_reg(STATUS, data);
        if (effect <= set_edge) begin
          expect_word("STATUS after a W1C in the cycle of the done event", data, DONE);
          if (irq_falls > 0 && irq_fall_edge > irq_rise_edge)
            fail("irq fell although DONE stayed set");
        end else begin
          expect_word("STATUS after a W1C after the done event", data, 0);
          if (irq_fall_edge != clk_of(effect + 1))
            fail($sformatf("irq fell on clk edge %0d, expected %0d", irq_fall_edge, clk_of(effect + 1)));
        end
      end
      for (int i = 0; i < 9; i++)
        shown[i] = expected[i];
      check_results(case_name);
      end_check();
    end

    for (int step = 0; step <= 1; step++) begin
      begin_check($sformatf("START %0d cycles after the search ends", step));
      load_case(step == 0 ? "impulse" : "short");
      prepare_search(DONE);
      start_search(OKAY);
      target = search_edge + done_offset + step;
      wait_aclk_edge(target - write_latency - 1);
      pass_base = history_count;
      axi_write(CTRL, 1, 4'hF, 0, 0, 0, response, dropped);
      effect = write_edge + write_latency;
      wait_aclk(4);
      if (irq_rises == irq_base)
        fail("no done event");
      set_edge = aclk_of(irq_rise_edge) - 1;
      if (effect - set_edge != step)
        fail($sformatf("START took effect %0d cycles after the search ended, aimed at %0d", effect - set_edge, step));
      for (int i = 0; i < 9; i++)
        shown[i] = expected[i];
      if (effect <= set_edge) begin
        if (dropped || response != SLVERR)
          fail($sformatf("START in the cycle the search ended answered %0d, expected SLVERR", response));
        watch_quiet(300, "after the refused START");
        read_expect(STATUS, DONE, "STATUS after the refused START");
      end else begin
        if (dropped || response != OKAY)
          fail($sformatf("START after the search ended answered %0d, expected OKAY", response));
        read_expect(STATUS, BUSY | DONE, "STATUS after the accepted START");
        write_reg(STATUS, DONE);
        irq_base = irq_rises;
        await_search(done);
        read_expect(STATUS, DONE, "STATUS after the second search");
      end
      check_results(case_name);
      end_check();
    end

    begin_check("AXI reset during a search and a transfer");
    prepare_search(ALL_EVENTS);
    start_search(OKAY);
    wait_sample(1, 700);
    fork
      axi_write(IRQ_EN, 0, 4'hF, 3, 0, 0, response, dropped);
      begin
        wait_aclk(1);
        axi_reset(2);
      end
    join
    if (!dropped)
      fail("the write in flight was answered across the AXI reset");
    write_reg(IRQ_EN, ALL_EVENTS);
    watch_quiet(source_pass_samples - source_sample_count + 1500, "after the AXI reset");
    check_reset_values(ALL_EVENTS);
    end_check();
  endtask

  task automatic test_errors();
    logic [31:0] data;
    logic        done;

    load_case("short");
    begin_check("first search");
    full_search(DONE);
    end_check();

    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0: begin_check("gap on sample 1 of pass 1 sets GAP_ERROR");
        1: begin_check("second pass-start in pass 2 sets START_ERROR");
        2: begin_check("start without valid in pass 1 counts as a gap");
        default: begin_check("gap on the last sample of pass 2");
      endcase
      prepare_search(kind == 0 ? GAP_ERROR : kind == 1 ? START_ERROR : kind == 2 ? DONE : GAP_ERROR);
      fault_kind = kind == 1 ? 2 : kind == 2 ? 3 : 1;
      fault_pass = kind == 0 || kind == 2 ? 0 : 1;
      fault_at = kind == 0 ? 1 : kind == 1 ? 500 : kind == 2 ? 3000 : source_pass_samples - 1;
      start_search(OKAY);
      for (int cycle = 0; cycle < 2 * source_pass_samples + 2000; cycle++) begin
        wait_clk(1);
        if (!st_busy && busy_fall_edge > clk_of(search_edge) + 2)
          break;
      end
      wait_clk(300);
      read_reg(STATUS, data);
      expect_word("STATUS after the fault", data, kind == 1 ? START_ERROR : GAP_ERROR);
      if (irq != (kind != 2))
        fail($sformatf("irq is %b after the fault", irq));
      if (st_busy || st_ready)
        fail("st_* still high after the fault");
      if (history_count - pass_base != ((kind == 1 || kind == 3) ? 2 : 1))
        fail($sformatf("%0d passes were requested", history_count - pass_base));
      if (busy_fall_edge - source_start_edge - fault_at > 16 || busy_fall_edge - source_start_edge < fault_at)
        fail($sformatf("st_busy fell %0d cycles after the fault", busy_fall_edge - source_start_edge - fault_at));
      check_results("unchanged");
      fault_kind = 0;
      end_check();
    end

    begin_check("samples outside a pass are ignored");
    source_junk = 1'b1;
    rearm_source();
    watch_quiet(400, "junk samples while idle");
    load_case("impulse");
    prepare_search(DONE);
    source_junk = 1'b1;
    source_first_delay = 25;
    source_second_delay = 7;
    fault_kind = 4;
    start_search(OKAY);
    await_search(done);
    read_expect(STATUS, DONE, "STATUS after the search");
    for (int i = 0; i < 9; i++)
      shown[i] = expected[i];
    check_results("impulse with junk around the passes");
    source_junk = 1'b0;
    source_first_delay = 0;
    source_second_delay = 0;
    fault_kind = 0;
    end_check();
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    for (int i = 0; i < 9; i++) begin
      expected[i] = '0;
      shown[i] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    $display("NOTE N_HYP %0d, cases from %s", N_HYP, case_dir);
    case (test_name)
      "workload":        watchdog_edges = 60000;
      "periods1":        watchdog_edges = 40000;
      "periods40":       watchdog_edges = 340000;
      "back_to_back":    watchdog_edges = 250000;
      "impulse":         watchdog_edges = 80000;
      "core_reset":      watchdog_edges = 150000;
      "axi_reset":       watchdog_edges = 100000;
      "both_resets":     watchdog_edges = 150000;
      "crossing_resets": watchdog_edges = 600000;
      "axi_collisions":  watchdog_edges = 200000;
      "errors":          watchdog_edges = 120000;
      default:           watchdog_edges = 1000;
    endcase

    // Power-up reset, both domains, longer than the minimum
    skew = period_ns / 4.0;
    wait_aclk(4);
    rst_n = 1'b1;
    aresetn = 1'b1;
    source_arm = 1'b1;
    wait_aclk(1);

    begin_check("S4 reset values after power-up with no AXI traffic");
    if (irq || st_ready || st_pass || st_busy || axi_bvalid || axi_rvalid)
      fail($sformatf("outputs after reset: irq %b st_ready %b st_pass %b st_busy %b bvalid %b rvalid %b",
                     irq, st_ready, st_pass, st_busy, axi_bvalid, axi_rvalid));
    check_reset_values(0);
    end_check();

    case (test_name)
      "workload":        test_workload();
      "periods1":        test_periods1();
      "periods40":       test_periods40();
      "back_to_back":    test_back_to_back();
      "impulse":         test_impulse();
      "core_reset":      test_core_reset();
      "axi_reset":       test_axi_reset();
      "both_resets":     test_both_resets();
      "crossing_resets": test_crossing_resets();
      "axi_collisions":  test_axi_collisions();
      "errors":          test_errors();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(4);
    if (errors == 0 && monitor_errors() == 0 && checks_done > 1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in the bench, %0d on the ports", errors, monitor_errors());
    $finish;
  end

endmodule
