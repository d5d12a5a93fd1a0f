// Repair scheduler: walks the tables of channels with pending entries and runs their repairs.
module ppr_repair_scheduler (
  input  logic             clk,
  input  logic             reset,
  input  logic             repair_enable,
  input  logic             table_clear_request,
  input  logic [3:0]       entries_pending,

  // LANE OPERATIONS
  output logic [3:0]       schedule_valid,
  output logic             schedule_update,
  output logic [5:0]       schedule_set,
  output logic [1:0]       schedule_way,
  output logic [1:0]       schedule_state,
  input  logic [3:0]       schedule_grant,
  input  logic [3:0]       schedule_result_valid,
  input  logic [3:0][63:0] result_data,

  // REPAIR REQUESTS
  output logic [3:0]       rep_request,
  output logic [1:0]       rep_op,
  output logic [19:0]      rep_key,
  input  logic [3:0]       rep_ack,
  input  logic [3:0]       rep_aborted,
  input  logic [3:0]       rep_busy,

  // LOG
  input  logic             log_full,
  input  logic             log_queue_full,
  output logic             log_push,
  output logic [23:0]      log_entry,

  // STATUS
  output logic             idle,
  output logic             repair_busy,
  output logic [15:0]      soft_repair_count,
  output logic [15:0]      hard_repair_count
);

  localparam logic [1:0] OPERATION_SOFT = 2'd0;
  localparam logic [1:0] OPERATION_HARD = 2'd1;
  localparam logic [1:0] OPERATION_RETEST = 2'd2;

  localparam logic [1:0] STATE_FAILING = 2'd0;
  localparam logic [1:0] STATE_SOFT = 2'd1;
  localparam logic [1:0] STATE_HARD = 2'd2;

  typedef enum logic [3:0] {
    SCHEDULE_IDLE,
    SCHEDULE_SCAN,
    SCHEDULE_SCAN_WAIT,
    SCHEDULE_CHECK,
    SCHEDULE_LOG_WAIT,
    SCHEDULE_REPAIR,
    SCHEDULE_WITHDRAW,
    SCHEDULE_LOG_PUSH,
    SCHEDULE_UPDATE,
    SCHEDULE_RELEASE,
    SCHEDULE_RETEST,
    SCHEDULE_RETEST_RELEASE
  } schedule_state_t;

  schedule_state_t state;

  logic [1:0]       channel;
  logic [1:0]       last_channel;
  logic [1:0]       next_channel;
  logic [5:0]       set;
  logic [1:0]       way;
  logic [1:0]       first_way;
  logic [2:0]       cursor;                  // first way still to visit in this set
  logic [3:0]       ways_pending;
  logic [3:0]       ways_left;
  logic [63:0]      summary;
  logic [63:0]      channel_result;
  logic             repair_hard;
  logic             repair_aborted;
  logic             stop;
  logic             withdraw;

  // ROUND ROBIN
  always_comb begin
    next_channel = last_channel;
    for (int step = 4; step >= 1; step--) begin
      if (entries_pending[2'(last_channel + 2'(step))]) begin
        next_channel = 2'(last_channel + 2'(step));
      end
    end
  end

  assign channel_result = result_data[channel];

  for (genvar index = 0; index < 4; index++) begin : g_pending
    assign ways_pending[index] = channel_result[16 * index + 15] && 3'(index) >= cursor;
  end

  // Lowest pending way at or after the cursor
  always_comb begin
    first_way = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (ways_left[index]) begin
        first_way = 2'(index);
      end
    end
  end

  // A pass ends at the next safe point when repairs are disabled or a table
  // clear is waiting, so the clear runs between repairs.
  assign stop = !repair_enable || table_clear_request;

  // A request that the channel has not started (rep_busy low) is withdrawn:
  // a repair when the pass stops, a retest only for a table clear, since a
  // retest is no repair and a later pass never retests a soft repair.
  assign withdraw = !rep_ack[channel] && !rep_busy[channel]
                    && (state == SCHEDULE_REPAIR ? stop : table_clear_request);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SCHEDULE_IDLE;
      last_channel <= 2'd3;
      rep_request <= '0;
      soft_repair_count <= '0;
      hard_repair_count <= '0;
    end else begin
      case (state)
        SCHEDULE_IDLE: begin
          if (!stop && entries_pending != 4'd0) begin
            channel <= next_channel;
            last_channel <= next_channel;
            set <= '0;
            cursor <= '0;
            state <= SCHEDULE_SCAN;
          end
        end
        SCHEDULE_SCAN: begin
          if (stop) begin
            state <= SCHEDULE_IDLE;
          end else if (schedule_grant[channel]) begin
            state <= SCHEDULE_SCAN_WAIT;
          end
        end
        SCHEDULE_SCAN_WAIT: begin
          if (schedule_result_valid[channel]) begin
            summary <= channel_result;
            ways_left <= ways_pending;
            state <= SCHEDULE_CHECK;
          end
        end
        SCHEDULE_CHECK: begin
          if (ways_left != 4'd0) begin
            way <= first_way;
            cursor <= {1'b0, first_way} + 3'd1;
            repair_hard <= summary[16 * first_way + 14];
            rep_key <= {summary[16 * first_way +: 14], set};
            if (stop) begin
              state <= SCHEDULE_IDLE;
            end else begin
              state <= SCHEDULE_LOG_WAIT;
            end
          end else if (stop || set == 6'd63 || !entries_pending[channel]) begin
            state <= SCHEDULE_IDLE;
          end else begin
            set <= set + 6'd1;
            cursor <= '0;
            state <= SCHEDULE_SCAN;
          end
        end
        SCHEDULE_LOG_WAIT: begin
          if (stop) begin
            state <= SCHEDULE_IDLE;
          end else if (!log_full) begin
            rep_request[channel] <= 1'b1;
            rep_op <= repair_hard ? OPERATION_HARD : OPERATION_SOFT;
            state <= SCHEDULE_REPAIR;
          end
        end
        SCHEDULE_REPAIR: begin
          if (withdraw) begin
            rep_request <= '0;
            state <= SCHEDULE_WITHDRAW;
          end else if (rep_ack[channel]) begin
            rep_request <= '0;
            repair_aborted <= rep_aborted[channel];
            if (!rep_aborted[channel] && repair_hard) begin
              hard_repair_count <= hard_repair_count + 16'd1;
            end
            if (!rep_aborted[channel] && !repair_hard) begin
              soft_repair_count <= soft_repair_count + 16'd1;
            end
            state <= SCHEDULE_LOG_PUSH;
          end
        end
        // The channel samples the request in the cycle it is withdrawn, so a
        // job that starts then shows as rep_busy now, runs to its end and is
        // answered by a one-cycle rep_ack, which the wait state takes.
        SCHEDULE_WITHDRAW: begin
          if (rep_busy[channel]) begin
            state <= schedule_state_t'(rep_op == OPERATION_RETEST ? SCHEDULE_RETEST : SCHEDULE_REPAIR);
          end else begin
            state <= SCHEDULE_IDLE;
          end
        end
        SCHEDULE_LOG_PUSH: begin
          if (!log_queue_full) begin
            state <= SCHEDULE_UPDATE;
          end
        end
        SCHEDULE_UPDATE: begin
          if (schedule_grant[channel]) begin
            state <= SCHEDULE_RELEASE;
          end
        end
        // The retest starts only after its soft-repair mark has entered the
        // lane, and the set is read again after every repair, because records
        // applied meanwhile may have changed it.
        SCHEDULE_RELEASE: begin
          if (!rep_ack[channel]) begin
            if (!repair_hard && !repair_aborted && !table_clear_request) begin
              rep_request[channel] <= 1'b1;
              rep_op <= OPERATION_RETEST;
              state <= SCHEDULE_RETEST;
            end else begin
              state <= SCHEDULE_SCAN;
            end
          end
        end
        SCHEDULE_RETEST: begin
          if (withdraw) begin
            rep_request <= '0;
            state <= SCHEDULE_WITHDRAW;
          end else if (rep_ack[channel]) begin
            rep_request <= '0;
            state <= SCHEDULE_RETEST_RELEASE;
          end
        end
        SCHEDULE_RETEST_RELEASE: begin
          if (!rep_ack[channel]) begin
            state <= SCHEDULE_SCAN;
          end
        end
        default: begin
          state <= SCHEDULE_IDLE;
        end
      endcase
    end
  end

  // LANE REQUESTS
  always_comb begin
    schedule_valid = '0;
    if (state == SCHEDULE_SCAN || state == SCHEDULE_UPDATE) begin
      schedule_valid[channel] = 1'b1;
    end
  end

  assign schedule_update = state == SCHEDULE_UPDATE;
  assign schedule_set = set;
  assign schedule_way = way;

  always_comb begin
    if (repair_aborted) begin
      schedule_state = STATE_FAILING;
    end else if (repair_hard) begin
      schedule_state = STATE_HARD;
    end else begin
      schedule_state = STATE_SOFT;
    end
  end

  // LOG ENTRY
  assign log_push = state == SCHEDULE_LOG_PUSH && !log_queue_full;
  assign log_entry = {repair_aborted, repair_hard, channel, rep_key};

  // STATUS
  assign idle = state == SCHEDULE_IDLE;
  assign repair_busy = (repair_enable && entries_pending != 4'd0) || state != SCHEDULE_IDLE;

endmodule
