// Capture-buffer stand-in that replays a snapshot into the Hampi-CPD sample port.
module hcpd_sample_source (
  input  logic        clk,
  input  int          clk_edge,
  input  logic        st_ready,
  input  logic        st_pass,

  // control from the bench
  input  logic        arm,
  input  int          depth,            // lines in the snapshot
  input  int          pass_samples,
  input  int          first_delay,      // ready cycles before the start of pass 1
  input  int          second_delay,     // same for pass 2
  input  logic        junk_outside,     // random traffic outside passes
  input  int          fault_kind,       // 0 none, 1 gap, 2 restart, 3 start without valid, 4 start after the pass
  input  int          fault_pass,
  input  int          fault_at,
  input  logic [47:0] line_word,
  output int          line,

  // sample port
  output logic        smp_valid,
  output logic        smp_start,
  output logic [47:0] smp_data,

  // what happened
  output int          pass_count = 0,
  output int          start_edge = 0,
  output logic        start_pass = 0,
  output logic        in_pass = 0,
  output int          sample_count = 0,
  output int          violations = 0
);

  localparam int FAULT_GAP = 1;
  localparam int FAULT_RESTART = 2;
  localparam int FAULT_START_ONLY = 3;
  localparam int FAULT_LATE_START = 4;

  int          line_count = 0;
  int          wait_count = 0;
  int          pass_length = 1;
  logic        just_ended = 0;
  logic        current_pass = 0;
  logic        faulted = 0;
  logic        junk_valid = 0;
  logic        junk_start = 0;
  logic [47:0] junk_data = '0;
  logic        fault_now;
  logic        starting;

  // STREAM
  assign fault_now = in_pass && fault_kind != 0 && current_pass == fault_pass[0] && sample_count == fault_at;
  assign starting = arm && !in_pass && st_ready && wait_count >= (st_pass ? second_delay : first_delay);
  assign line = in_pass ? line_count : 0;

  always_comb begin
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = junk_data;
    if (starting) begin
      smp_valid = 1'b1;
      smp_start = 1'b1;
      smp_data = line_word;
    end else if (in_pass) begin
      smp_valid = !(fault_now && (fault_kind == FAULT_GAP || fault_kind == FAULT_START_ONLY));
      smp_start = fault_now && (fault_kind == FAULT_RESTART || fault_kind == FAULT_START_ONLY);
      smp_data = line_word;
    end else if (arm && just_ended && fault_kind == FAULT_LATE_START && !st_ready) begin
      smp_valid = 1'b1;
      smp_start = 1'b1;
    end else if (arm && junk_outside) begin
      // A start pulse outside a pass is legal only while st_ready is low
      smp_valid = junk_valid;
      smp_start = junk_start && !st_ready;
    end
  end

  // PASS TRACKING
  always @(posedge clk) begin
    junk_valid <= 1'($urandom);
    junk_start <= ($urandom % 8) == 0;
    junk_data <= {$urandom, $urandom};
    just_ended <= 1'b0;

    if (!arm) begin
      in_pass <= 1'b0;
      wait_count <= 0;
      faulted <= 1'b0;
    end else if (smp_valid && smp_start && st_ready && !in_pass) begin
      in_pass <= pass_samples > 1;
      pass_length <= pass_samples;
      sample_count <= 1;
      line_count <= depth > 1 ? 1 : 0;
      current_pass <= st_pass;
      pass_count <= pass_count + 1;
      start_edge <= clk_edge;
      start_pass <= st_pass;
      wait_count <= 0;
      faulted <= 1'b0;
    end else if (in_pass) begin
      if (st_ready && !faulted) begin
        violations <= violations + 1;
        $display("ERROR edge %0d: st_ready is high in pass %0d at sample %0d", clk_edge, current_pass, sample_count);
      end
      if (fault_now)
        faulted <= 1'b1;
      sample_count <= sample_count + 1;
      line_count <= line_count + 1 == depth ? 0 : line_count + 1;
      if (sample_count + 1 == pass_length) begin
        in_pass <= 1'b0;
        just_ended <= 1'b1;
      end
    end else begin
      wait_count <= st_ready ? wait_count + 1 : 0;
    end
  end

endmodule
