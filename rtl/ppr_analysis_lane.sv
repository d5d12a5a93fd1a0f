// Analysis lane of one channel: fail-row table, spare counters and record update.
module ppr_analysis_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        analysis_enable,
  input  logic [1:0]  spare_soft,
  input  logic [1:0]  spare_hard,

  // RECORDS
  input  logic        rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rec_data,  // partial and saturated flags are not kept
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rec_ready,

  // SCHEDULER OPERATIONS
  input  logic        schedule_valid,
  input  logic        schedule_update,
  input  logic [5:0]  schedule_set,
  input  logic [1:0]  schedule_way,
  input  logic [1:0]  schedule_state,
  output logic        schedule_grant,
  output logic        schedule_result_valid,

  // TABLE READ
  input  logic        read_request,
  input  logic [5:0]  read_set,
  input  logic [1:0]  read_way,
  output logic        read_ack,
  output logic [63:0] result_data,

  // TABLE CLEAR
  input  logic        clear_request,
  input  logic        clear_allowed,
  output logic        clear_done,

  // STATUS
  output logic        active,
  output logic        entries_pending,
  output logic [7:0]  unrepairable_count,
  output logic        set_full
);

  localparam logic [1:0] OP_RECORD = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_SCAN = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam logic [1:0] STATE_FAILING = 2'd0;
  localparam logic [1:0] STATE_SOFT = 2'd1;
  localparam logic [1:0] STATE_UNREPAIRABLE = 2'd3;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_WRITE,
    CLEAR_DONE
  } clear_state_t;

  typedef struct packed {
    logic [2:0]  records;
    logic        retest_failed;
    logic [8:0]  count;
    logic [31:0] mask;
    logic [13:0] tag;
    logic        hard;
    logic        pending;
    logic [1:0]  state;
    logic        valid;
  } entry_t;

  clear_state_t clear_state;
  clear_state_t clear_state_next;
  logic [5:0]   clear_set;

  // ISSUE
  logic        slot;
  logic        lane_ready;
  logic        record_take;
  logic        read_take;
  logic        schedule_take;
  logic        issue;
  logic        read_busy;
  logic [1:0]  issue_op;
  logic [5:0]  issue_set;

  // Read stage, held for two cycles: address at the SRAM, then data out
  logic        issued;
  logic        capture;
  logic [1:0]  read_op;
  logic [19:0] read_key;
  logic [31:0] read_mask;
  logic [8:0]  read_count;
  logic        read_retest;
  logic [1:0]  read_stage_way;
  logic [1:0]  read_state;
  logic        read_bypass;

  // SRAM port registers
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  // Capture stage
  logic [255:0] set_data;
  logic [3:0]   hit;
  logic [4:0]   read_bank;
  logic         soft_available;
  logic         hard_available;

  // Compute stage
  logic         compute;
  logic [255:0] compute_data;
  logic [3:0]   compute_hit;
  logic [1:0]   compute_op;
  logic [19:0]  compute_key;
  logic [31:0]  compute_mask;
  logic [8:0]   compute_count;
  logic         compute_retest;
  logic [1:0]   compute_way;
  logic [1:0]   compute_state;
  logic         compute_soft_available;
  logic         compute_hard_available;

  entry_t [3:0] entry;
  entry_t [3:0] merged;
  entry_t [3:0] updated;
  entry_t       fresh;
  entry_t       selected;
  entry_t [3:0] written;
  logic [3:0]   retest_case;
  logic [9:0]   count_sum [4];
  logic [3:0]   fill;
  logic [3:0]   select_merge;
  logic [3:0]   select_fresh;
  logic [3:0]   select_update;
  logic         is_record;
  logic         is_update;
  logic         hit_any;
  logic         set_is_full;
  logic         hit_retest;
  logic         miss_free;
  logic         take_soft;
  logic         take_hard;
  logic         unrepairable_event;
  logic         full_event;
  logic         pending_event;
  logic         pending_cleared;
  logic [4:0]   compute_bank;
  logic [255:0] write_word;
  logic [63:0]  summary;

  // Counters
  logic [1:0]   soft_spares [32];
  logic [1:0]   hard_spares [32];
  logic [8:0]   pending_count;
  logic         unrepairable_pulse;
  logic         pending_increment;
  logic         pending_decrement;

  // SLOTS
  // Operations are issued every second cycle at most, always on the same
  // phase. The write of one operation then lands between the reads of the
  // next two, and only the next operation can miss it, so a single bypass of
  // the pending write covers two records of one set in consecutive slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      slot <= !slot;
      lane_ready <= !slot && clear_state_next == CLEAR_IDLE;
    end
  end

  // The record handshake is qualified by the analysis enable in ungated logic,
  // and rec_valid already carries the test region's enable.
  assign rec_ready = lane_ready && analysis_enable;

  // Records come first, so applying a record never waits for the scheduler.
  assign record_take = rec_valid && rec_ready;
  assign read_take = slot && clear_state == CLEAR_IDLE && !record_take && read_request && !read_ack && !read_busy;
  assign schedule_take = slot && clear_state == CLEAR_IDLE && !record_take && !read_take && schedule_valid;
  assign schedule_grant = schedule_take;
  assign issue = record_take || read_take || schedule_take;

  always_comb begin
    if (record_take) begin
      issue_op = OP_RECORD;
      issue_set = rec_data[5:0];
    end else if (read_take) begin
      issue_op = OP_READ;
      issue_set = read_set;
    end else if (schedule_update) begin
      issue_op = OP_UPDATE;
      issue_set = schedule_set;
    end else begin
      issue_op = OP_SCAN;
      issue_set = schedule_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
      capture <= 1'b0;
      compute <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      issued <= issue;
      capture <= issued;
      compute <= capture;
      if (read_take) begin
        read_busy <= 1'b1;
      end else if (compute && compute_op == OP_READ) begin
        read_busy <= 1'b0;
      end
    end
  end

  // READ STAGE
  // The previous operation is in its capture stage during this issue cycle.
  // If it writes the same set, its write data is taken instead of the SRAM.
  always_ff @(posedge clk) begin
    if (issue) begin
      read_op <= issue_op;
      read_bypass <= capture && (read_op == OP_RECORD || read_op == OP_UPDATE) && read_key[5:0] == issue_set;
      if (record_take) begin
        read_key <= rec_data[19:0];
        read_mask <= rec_data[51:20];
        read_count <= rec_data[60:52];
        read_retest <= rec_data[61];
      end else begin
        read_key <= {14'd0, issue_set};
      end
      if (read_take) begin
        read_stage_way <= read_way;
      end else begin
        read_stage_way <= schedule_way;
      end
      read_state <= schedule_state;
    end
  end

  // SRAM PORT
  always_comb begin
    clear_state_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (clear_request && clear_allowed && !clear_done) begin
          clear_state_next = CLEAR_DRAIN;
        end
      end
      CLEAR_DRAIN: begin
        if (!issued && !capture && !compute) begin
          clear_state_next = CLEAR_WRITE;
        end
      end
      CLEAR_WRITE: begin
        if (clear_set == 6'd63) begin
          clear_state_next = CLEAR_DONE;
        end
      end
      default: begin
        if (!clear_request) begin
          clear_state_next = CLEAR_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_state <= CLEAR_IDLE;
      clear_set <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_state <= clear_state_next;
      clear_done <= clear_state_next == CLEAR_DONE;
      if (clear_state == CLEAR_WRITE) begin
        clear_set <= clear_set + 6'd1;
      end else begin
        clear_set <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= issue || (compute && (compute_op == OP_RECORD || compute_op == OP_UPDATE)) || clear_state == CLEAR_WRITE;
      ram_write <= !issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ram_address <= issue_set;
    end else if (clear_state == CLEAR_WRITE) begin
      ram_address <= clear_set;
    end else begin
      ram_address <= compute_key[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_state == CLEAR_WRITE) begin
      ram_write_data <= '0;
    end else begin
      ram_write_data <= write_word;
    end
  end

  ppr_table_ram u_table (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // CAPTURE STAGE
  assign set_data = read_bypass ? ram_write_data : ram_read_data;
  assign read_bank = read_key[19:15];
  assign soft_available = soft_spares[read_bank] != 2'd0;
  assign hard_available = hard_spares[read_bank] != 2'd0;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      hit[way] = set_data[64 * way] && set_data[64 * way + 5 +: 14] == read_key[19:6];
    end
  end

  always_ff @(posedge clk) begin
    compute_data <= set_data;
    compute_hit <= hit;
    compute_op <= read_op;
    compute_key <= read_key;
    compute_mask <= read_mask;
    compute_count <= read_count;
    compute_retest <= read_retest;
    compute_way <= read_stage_way;
    compute_state <= read_state;
    compute_soft_available <= soft_available;
    compute_hard_available <= hard_available;
  end

  // COMPUTE STAGE
  assign entry = compute_data;
  assign is_record = compute_op == OP_RECORD;
  assign is_update = compute_op == OP_UPDATE;
  assign hit_any = compute_hit != 4'd0;
  assign set_is_full = entry[0].valid && entry[1].valid && entry[2].valid && entry[3].valid;
  assign miss_free = !hit_any && !set_is_full;
  assign compute_bank = compute_key[19:15];

  assign fill[0] = !entry[0].valid;
  assign fill[1] = entry[0].valid && !entry[1].valid;
  assign fill[2] = entry[0].valid && entry[1].valid && !entry[2].valid;
  assign fill[3] = entry[0].valid && entry[1].valid && entry[2].valid && !entry[3].valid;

  // Miss with a free way: a new entry, soft spare first
  always_comb begin
    fresh.valid = 1'b1;
    fresh.state = compute_soft_available || compute_hard_available ? STATE_FAILING : STATE_UNREPAIRABLE;
    fresh.pending = compute_soft_available || compute_hard_available;
    fresh.hard = !compute_soft_available && compute_hard_available;
    fresh.tag = compute_key[19:6];
    fresh.mask = compute_mask;
    fresh.count = compute_count;
    fresh.retest_failed = 1'b0;
    fresh.records = 3'd1;
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    // Hit: merge into the way, and take a hard spare after a failing retest
    assign retest_case[way] = compute_retest && entry[way].state == STATE_SOFT && !entry[way].pending;
    assign count_sum[way] = {1'b0, entry[way].count} + {1'b0, compute_count};

    always_comb begin
      merged[way] = entry[way];
      merged[way].mask = entry[way].mask | compute_mask;
      merged[way].count = count_sum[way][9] ? 9'd511 : count_sum[way][8:0];
      merged[way].records = entry[way].records == 3'd7 ? 3'd7 : entry[way].records + 3'd1;
      if (retest_case[way]) begin
        merged[way].retest_failed = 1'b1;
        if (compute_hard_available) begin
          merged[way].pending = 1'b1;
          merged[way].hard = 1'b1;
        end else begin
          merged[way].state = STATE_UNREPAIRABLE;
        end
      end
    end

    // Scheduler write-back after a repair
    always_comb begin
      updated[way] = entry[way];
      updated[way].state = compute_state;
      updated[way].pending = 1'b0;
    end

    assign select_merge[way] = is_record && compute_hit[way];
    assign select_fresh[way] = is_record && miss_free && fill[way];
    assign select_update[way] = is_update && compute_way == 2'(way);

    always_comb begin
      if (select_merge[way]) begin
        written[way] = merged[way];
      end else if (select_fresh[way]) begin
        written[way] = fresh;
      end else if (select_update[way]) begin
        written[way] = updated[way];
      end else begin
        written[way] = entry[way];
      end
    end

    // Scan summary: pending, hard and tag of each way
    assign summary[16 * way +: 16] = {entry[way].pending, entry[way].hard, entry[way].tag};
  end

  assign write_word = written;
  assign selected = compute_data[64 * compute_way +: 64];

  // Events of this operation
  assign hit_retest = (compute_hit & retest_case) != 4'd0;
  assign take_soft = compute && is_record && miss_free && compute_soft_available;
  assign take_hard = compute && is_record && compute_hard_available && (hit_retest || (miss_free && !compute_soft_available));
  assign unrepairable_event = compute && is_record && ((hit_retest && !compute_hard_available) || (!hit_any && set_is_full) || (miss_free && !compute_soft_available && !compute_hard_available));
  assign full_event = compute && is_record && !hit_any && set_is_full;
  assign pending_event = take_soft || take_hard;
  assign pending_cleared = compute && is_update && selected.pending;

  // RESULTS
  always_ff @(posedge clk) begin
    if (compute && compute_op == OP_SCAN) begin
      result_data <= summary;
    end else if (compute && compute_op == OP_READ) begin
      result_data <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_result_valid <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      schedule_result_valid <= compute && compute_op == OP_SCAN;
      if (compute && compute_op == OP_READ) begin
        read_ack <= 1'b1;
      end else if (!read_request) begin
        read_ack <= 1'b0;
      end
    end
  end

  // SPARE COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < 32; bank++) begin
        soft_spares[bank] <= '0;
        hard_spares[bank] <= '0;
      end
    end else if (clear_state == CLEAR_WRITE && clear_state_next == CLEAR_DONE) begin
      for (int bank = 0; bank < 32; bank++) begin
        soft_spares[bank] <= spare_soft;
        hard_spares[bank] <= spare_hard;
      end
    end else begin
      if (take_soft) begin
        soft_spares[compute_bank] <= soft_spares[compute_bank] - 2'd1;
      end
      if (take_hard) begin
        hard_spares[compute_bank] <= hard_spares[compute_bank] - 2'd1;
      end
    end
  end

  // STATUS COUNTERS
  // Events are registered first and counted a cycle later, off the compute path.
  always_ff @(posedge clk) begin
    if (reset) begin
      unrepairable_pulse <= 1'b0;
      pending_increment <= 1'b0;
      pending_decrement <= 1'b0;
    end else begin
      unrepairable_pulse <= unrepairable_event;
      pending_increment <= pending_event;
      pending_decrement <= pending_cleared;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unrepairable_count <= '0;
      pending_count <= '0;
      set_full <= 1'b0;
    end else if (clear_state == CLEAR_WRITE) begin
      unrepairable_count <= '0;
      pending_count <= '0;
      set_full <= 1'b0;
    end else begin
      if (unrepairable_pulse && unrepairable_count != 8'd255) begin
        unrepairable_count <= unrepairable_count + 8'd1;
      end
      if (pending_increment) begin
        pending_count <= pending_count + 9'd1;
      end else if (pending_decrement) begin
        pending_count <= pending_count - 9'd1;
      end
      if (full_event) begin
        set_full <= 1'b1;
      end
    end
  end

  assign entries_pending = pending_count != 9'd0;
  assign active = issued || capture || compute || ram_enable || clear_state != CLEAR_IDLE || clear_done || read_ack || read_busy;

endmodule
