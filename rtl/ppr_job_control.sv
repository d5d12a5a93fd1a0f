// Test, retest and repair jobs of the channel, with the fence request and the repair handshake.
module ppr_job_control (
  input  logic        clk,
  input  logic        reset,

  // REGISTER CONTROL
  input  logic        fence,
  input  logic        test_start,
  input  logic        test_abort,
  input  logic        first_pseudo_channel,
  input  logic        last_pseudo_channel,
  input  logic [3:0]  first_bank,
  input  logic [3:0]  last_bank,
  input  logic [14:0] first_row,
  input  logic [14:0] last_row,
  input  logic        first_element_enable,
  output logic        test_busy,
  output logic        test_done,
  output logic        test_aborted,
  output logic        ppr_busy,

  // REPAIR PORT
  input  logic        rep_request,
  input  logic [1:0]  rep_op,
  output logic        rep_ack,
  output logic        rep_aborted,
  output logic        rep_busy,

  // CHANNEL STATE
  input  logic        channel_reset,
  input  logic        channel_busy,
  input  logic [5:0]  read_count,
  input  logic [6:0]  record_count,

  // COMMAND PATH
  output logic        fence_request,
  input  logic        owned,
  output logic        ppr_run,
  input  logic        ppr_start,
  output logic        ppr_hard,
  output logic        ppr_abort,
  input  logic        ppr_done,

  // BIST
  output logic        bist_wake,
  output logic        bist_capture,
  output logic        bist_run,
  output logic        bist_retest,
  output logic        bist_stop,
  output logic        bist_stop_now,
  input  logic        bist_done,

  // REGIONS
  output logic        bist_job,
  output logic        armed
);

  logic       test_empty;
  logic       test_empty_held;
  logic       start_accept;
  logic       test_pending;
  logic       test_abort_flag;
  logic       test_reset_flag;
  logic       job_test;
  logic       job_retest;
  logic       job_ppr;
  logic       job_any;
  logic       rep_pending;
  logic       rep_abort_flag;
  logic       channel_reset_delayed;
  logic       channel_reset_rise;
  logic       start_test_job;
  logic       start_retest_job;
  logic       start_ppr_job;
  logic       queues_empty;
  logic [1:0] quiet_count;
  logic       drained;
  logic       end_test_job;
  logic       end_retest_job;
  logic       end_ppr_job;
  logic       end_empty_test;
  logic       ppr_sequence;
  logic       withdraw_ppr;

  // START
  // An empty range or a disabled first element ends the test at once, and it
  // never asks for the fence, so nothing appears on the DFI.
  assign test_empty = (last_pseudo_channel < first_pseudo_channel) | (last_bank < first_bank) | (last_row < first_row) | ~first_element_enable;
  assign start_accept = test_start & ~test_busy;

  // CHANNEL RESET EDGE
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_reset_delayed <= 1'b0;
    end else begin
      channel_reset_delayed <= channel_reset;
    end
  end

  assign channel_reset_rise = channel_reset & ~channel_reset_delayed;

  // JOB ARBITRATION
  // A pending test goes before a pending repair. No job starts while the
  // channel side is in reset.
  assign job_any = job_test | job_retest | job_ppr;
  assign test_pending = test_busy & ~test_empty_held & ~job_test;
  assign rep_pending = rep_request & ~rep_ack & ~job_retest & ~job_ppr;
  assign start_test_job = ~job_any & ~channel_reset & test_pending;
  assign start_retest_job = ~job_any & ~channel_reset & ~test_pending & rep_pending & rep_op[1];
  assign start_ppr_job = ~job_any & ~channel_reset & ~test_pending & rep_pending & ~rep_op[1];

  // JOB END
  // Counts and the busy flag cross from clk_ch through synchronizers of
  // slightly different delay, so the channel must look idle for four cycles.
  assign queues_empty = (read_count == 6'd0) & (record_count == 7'd0) & ~channel_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= 2'd0;
    end else if (!(bist_done && queues_empty)) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  assign drained = bist_done & queues_empty & (quiet_count == 2'd3);
  assign end_test_job = job_test & drained;
  assign end_retest_job = job_retest & drained;
  assign end_ppr_job = job_ppr & ppr_done;
  assign end_empty_test = test_busy & test_empty_held;

  // A repair job whose PPR sequence has not started ends without an answer
  // when its request falls.
  assign withdraw_ppr = job_ppr & ~rep_request & ~ppr_sequence;

  // JOBS
  // rep_busy rises in the cycle after a retest job or a PPR sequence starts
  // and falls as rep_ack rises, so the scheduler knows whether a request
  // that it withdraws has started.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_test <= 1'b0;
      job_retest <= 1'b0;
      job_ppr <= 1'b0;
      ppr_sequence <= 1'b0;
      rep_busy <= 1'b0;
    end else begin
      rep_busy <= start_retest_job | (job_retest & ~end_retest_job)
                  | (job_ppr & ~end_ppr_job & (ppr_start | ppr_sequence));
      if (start_ppr_job) begin
        ppr_sequence <= 1'b0;
      end else if (ppr_start) begin
        ppr_sequence <= 1'b1;
      end
      if (start_test_job) begin
        job_test <= 1'b1;
      end else if (end_test_job) begin
        job_test <= 1'b0;
      end
      if (start_retest_job) begin
        job_retest <= 1'b1;
      end else if (end_retest_job) begin
        job_retest <= 1'b0;
      end
      if (start_ppr_job) begin
        job_ppr <= 1'b1;
      end else if (end_ppr_job || withdraw_ppr) begin
        job_ppr <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_ppr_job) begin
      ppr_hard <= rep_op[0];
    end
  end

  // TEST STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      test_busy <= 1'b0;
      test_done <= 1'b0;
      test_aborted <= 1'b0;
      test_empty_held <= 1'b0;
      test_abort_flag <= 1'b0;
      test_reset_flag <= 1'b0;
    end else if (start_accept) begin
      test_busy <= 1'b1;
      test_done <= 1'b0;
      test_aborted <= 1'b0;
      test_empty_held <= test_empty;
      test_abort_flag <= 1'b0;
      test_reset_flag <= 1'b0;
    end else if (end_test_job || end_empty_test) begin
      test_busy <= 1'b0;
      test_done <= 1'b1;
      test_aborted <= test_abort_flag;
    end else if (test_busy) begin
      if (test_abort || channel_reset_rise) begin
        test_abort_flag <= 1'b1;
      end
      if (channel_reset_rise) begin
        test_reset_flag <= 1'b1;
      end
    end
  end

  // REPAIR HANDSHAKE
  always_ff @(posedge clk) begin
    if (reset) begin
      rep_ack <= 1'b0;
      rep_aborted <= 1'b0;
      rep_abort_flag <= 1'b0;
    end else begin
      if (end_retest_job || end_ppr_job) begin
        rep_ack <= 1'b1;
        rep_aborted <= rep_abort_flag;
      end else if (!rep_request) begin
        rep_ack <= 1'b0;
        rep_aborted <= 1'b0;
      end
      if (start_retest_job || start_ppr_job) begin
        rep_abort_flag <= 1'b0;
      end else if ((job_retest || job_ppr) && channel_reset_rise) begin
        rep_abort_flag <= 1'b1;
      end
    end
  end

  // OUTPUTS
  // The BIST configuration is captured one cycle after the wake, when the
  // test region request raised by the wake has opened the gate. A test wakes
  // the BIST when its job starts, not when START is accepted, because a START
  // accepted during a retest would otherwise load its settings into the
  // running retest.
  assign bist_wake = start_test_job | start_retest_job;
  assign bist_job = job_test | job_retest;

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_request <= 1'b0;
      bist_capture <= 1'b0;
      bist_run <= 1'b0;
      bist_retest <= 1'b0;
      bist_stop <= 1'b0;
      bist_stop_now <= 1'b0;
      ppr_run <= 1'b0;
      ppr_abort <= 1'b0;
      ppr_busy <= 1'b0;
      armed <= 1'b0;
    end else begin
      fence_request <= fence | (test_busy & ~test_empty_held) | (rep_request & ~rep_ack) | job_retest | job_ppr;
      bist_capture <= bist_wake;
      bist_run <= (job_test & ~end_test_job) | (job_retest & ~end_retest_job);
      bist_retest <= job_retest;
      bist_stop <= job_test ? test_abort_flag : rep_abort_flag;
      bist_stop_now <= job_test ? test_reset_flag : rep_abort_flag;
      ppr_run <= job_ppr & ~end_ppr_job & ~withdraw_ppr;
      ppr_abort <= rep_abort_flag;
      ppr_busy <= (rep_request & ~rep_ack) | job_retest | job_ppr;
      armed <= bist_job & owned & ~bist_stop_now;
    end
  end

endmodule
