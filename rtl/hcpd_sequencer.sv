// Search sequence, status outputs and the core side of the register crossing.
module hcpd_sequencer #(
  parameter int N_HYP         = 3,
  parameter int DRAIN_CYCLES  = 23,
  parameter int FINISH_CYCLES = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                aresetn,
  input  logic                scan_en,
  // register crossing
  input  logic                start_toggle,
  input  logic [5:0]          cfg_periods,
  input  logic [N_HYP-1:0]    cfg_hyp_en,
  output logic                done_toggle,
  output logic [1:0]          done_status,
  output logic [N_HYP-1:0]    res_valid,
  output logic [N_HYP*12-1:0] res_bin,
  output logic [N_HYP*19-1:0] res_value,
  output logic [N_HYP*12-1:0] res_angle,
  // results of the units
  input  logic [N_HYP*12-1:0] peak_bins,
  input  logic [N_HYP*19-1:0] peak_values,
  input  logic [N_HYP*16-1:0] phases,
  // stream events
  input  logic                pass_begin,
  input  logic                pass_end,
  input  logic                gap_error,
  input  logic                start_error,
  output logic                st_ready,
  output logic                st_pass,
  output logic                st_busy,
  // search configuration and unit enables
  output logic [5:0]          periods,
  output logic [N_HYP-1:0]    hyp_enable,
  output logic                searching,
  output logic                second_pass,
  output logic                in_pass,
  output logic                pipe_run,
  output logic                first_run,
  output logic                offset_clear,
  output logic                offset_run,
  output logic                angle_mode
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_WAIT,
    FIRST_PASS,
    FIRST_DRAIN,
    SECOND_WAIT,
    SECOND_PASS,
    FINISH
  } state_t;

  logic       gclk;
  state_t     state;
  state_t     state_next;
  logic [4:0] timer;
  logic [4:0] timer_next;
  logic       areset_q;
  logic       start_copy;
  logic       start_take;
  logic       stream_error;
  logic       results_ready;

  // CROSSING FLOPS

  // These flops stay on the ungated clock so that no closed gate can hold them out of reset.
  always_ff @(posedge clk) begin
    areset_q <= aresetn;
  end

  assign start_take = rst_n & areset_q & (start_toggle != start_copy) & (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n || !areset_q) begin
      start_copy  <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      if (start_take)
        start_copy <= start_toggle;
      if (stream_error || results_ready)
        done_toggle <= !done_toggle;
    end
  end

  // CLOCK GATE

  hcpd_clock_gate u_clock_gate (
    .clk,
    .enable       (searching | start_take),
    .reset_active (!rst_n),
    .scan_en,
    .gclk
  );

  // SEARCH STATE

  assign stream_error  = areset_q & (state == FIRST_PASS || state == SECOND_PASS)
                       & (gap_error | start_error);
  assign results_ready = areset_q & (state == FINISH) & (timer == '0);

  always_comb begin
    state_next = state;
    timer_next = timer - 5'd1;
    case (state)
      IDLE:
        if (start_take)
          state_next = FIRST_WAIT;
      FIRST_WAIT:
        if (pass_begin)
          state_next = FIRST_PASS;
      FIRST_PASS:
        if (gap_error || start_error) begin
          state_next = IDLE;
        end else if (pass_end) begin
          state_next = FIRST_DRAIN;
          timer_next = 5'(DRAIN_CYCLES - 1);
        end
      FIRST_DRAIN:
        if (timer == '0)
          state_next = SECOND_WAIT;
      SECOND_WAIT:
        if (pass_begin)
          state_next = SECOND_PASS;
      SECOND_PASS:
        if (gap_error || start_error) begin
          state_next = IDLE;
        end else if (pass_end) begin
          state_next = FINISH;
          timer_next = 5'(FINISH_CYCLES - 1);
        end
      FINISH:
        if (timer == '0)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
    if (!areset_q)
      state_next = IDLE;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state      <= IDLE;
      st_ready   <= 1'b0;
      st_pass    <= 1'b0;
      st_busy    <= 1'b0;
      periods    <= '0;
      hyp_enable <= '0;
    end else begin
      state    <= state_next;
      st_ready <= (state_next == FIRST_WAIT) || (state_next == SECOND_WAIT);
      st_pass  <= (state_next == SECOND_WAIT) || (state_next == SECOND_PASS) || (state_next == FINISH);
      st_busy  <= (state_next != IDLE);
      if (start_take) begin
        periods    <= cfg_periods;
        hyp_enable <= cfg_hyp_en;
      end
    end
  end

  // UNIT ENABLES

  // Each enable has its own flop because some of them drive wide selects and clears.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      searching    <= 1'b0;
      second_pass  <= 1'b0;
      in_pass      <= 1'b0;
      first_run    <= 1'b0;
      pipe_run     <= 1'b0;
      offset_clear <= 1'b0;
      angle_mode   <= 1'b0;
    end else begin
      searching    <= (state_next != IDLE);
      second_pass  <= (state_next == SECOND_WAIT) || (state_next == SECOND_PASS) || (state_next == FINISH);
      in_pass      <= (state_next == FIRST_PASS) || (state_next == SECOND_PASS);
      first_run    <= (state_next == FIRST_PASS) || (state_next == FIRST_DRAIN);
      pipe_run     <= (state_next == FIRST_PASS) || (state_next == FIRST_DRAIN)
                   || (state_next == SECOND_PASS) || (state_next == FINISH);
      offset_clear <= (state_next == SECOND_WAIT);
      angle_mode   <= (state_next == FINISH);
    end
  end

  always_ff @(posedge gclk) begin
    timer <= timer_next;
  end

  assign offset_run = second_pass;

  // RESULTS

  always_ff @(posedge gclk) begin
    if (stream_error)
      done_status <= gap_error ? 2'd1 : 2'd2;
    else if (results_ready)
      done_status <= 2'd0;
  end

  assign res_valid = hyp_enable;

  for (genvar h = 0; h < N_HYP; h++) begin : g_result
    logic [11:0] angle;

    assign angle = 12'((phases[16*h +: 16] + 16'd8) >> 4);

    always_ff @(posedge gclk) begin
      if (results_ready)
        res_angle[12*h +: 12] <= hyp_enable[h] ? angle : '0;
    end

    assign res_bin[12*h +: 12]   = hyp_enable[h] ? peak_bins[12*h +: 12] : '0;
    assign res_value[19*h +: 19] = hyp_enable[h] ? peak_values[19*h +: 19] : '0;
  end

endmodule
