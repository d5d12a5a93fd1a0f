// DFI command path with fence, drain, refresh keeper and PPR sequencer.
module ppr_command_path (
  input  logic        clk,
  input  logic        reset,
  input  logic        channel_reset,      // rst_ch_n carried into clk

  // PASS-THROUGH
  input  logic [19:0] host_row,
  input  logic [15:0] host_col,
  output logic [19:0] dfi_row,
  output logic [15:0] dfi_col,

  // FENCE
  input  logic        fence_request,
  output logic        fence_ready,
  output logic        owned,
  input  logic        clear_errors,
  output logic        late_command,
  output logic [15:0] late_count,

  // TIMING
  input  logic [7:0]  trp,
  input  logic [7:0]  tras,
  input  logic [7:0]  twr,
  input  logic [5:0]  read_latency,
  input  logic [3:0]  write_latency,
  input  logic [9:0]  trfc,
  input  logic [15:0] trefi,
  input  logic [7:0]  grace,
  input  logic [7:0]  tmod,
  input  logic [15:0] tpgm_soft,
  input  logic [15:0] tpgm_hard,

  // BIST BUS
  input  logic        bist_enable,
  input  logic [19:0] bist_row,
  input  logic        bist_row_valid,
  input  logic [15:0] bist_col,
  input  logic        bist_col_valid,
  input  logic        bist_boundary,
  output logic        bist_grant,

  // PPR SEQUENCE
  input  logic        ppr_run,
  input  logic        ppr_request,        // rep_request, still held
  output logic        ppr_start,
  input  logic        ppr_hard,
  input  logic [19:0] ppr_key,
  input  logic        ppr_abort,
  output logic        ppr_done
);

  localparam logic [2:0] ROW_NOP = 3'b111;
  localparam logic [2:0] ROW_ACTIVATE = 3'b010;
  localparam logic [2:0] ROW_ACTIVATE_SECOND = 3'b110;
  localparam logic [2:0] ROW_PRECHARGE = 3'b000;
  localparam logic [2:0] ROW_PRECHARGE_ALL = 3'b001;
  localparam logic [2:0] ROW_REFRESH = 3'b100;
  localparam logic [2:0] ROW_REFRESH_ALL = 3'b101;
  localparam logic [2:0] ROW_RESERVED = 3'b011;
  localparam logic [2:0] COLUMN_NOP = 3'b111;
  localparam logic [2:0] COLUMN_READ = 3'b001;
  localparam logic [2:0] COLUMN_WRITE = 3'b010;
  localparam logic [2:0] COLUMN_MODE = 3'b100;
  localparam logic [4:0] PPR_MODE_REGISTER = 5'd12;

  typedef enum logic [4:0] {
    IDLE,
    GRACE,
    DRAIN,
    CLOSE_WAIT,
    OWNED,
    REFRESH,
    PPR_ENTRY,
    PPR_ENTRY_WAIT,
    PPR_ACTIVATE,
    PPR_ACTIVATE_SECOND,
    PPR_PROGRAM,
    PPR_PRECHARGE,
    PPR_PRECHARGE_WAIT,
    PPR_EXIT,
    PPR_EXIT_WAIT,
    HANDBACK_DRAIN,
    HANDBACK_WAIT,
    RECOVER_DRAIN,
    RECOVER_PRECHARGE_WAIT,
    RECOVER_MODE_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        host_open;
  logic        host_open_next;
  logic        host_pass;
  logic        request_delayed;
  logic        request_blocked;

  // Fall of the fence, no reset
  logic        ready_delayed;
  logic        ready_fall;
  logic        fall_delayed;
  logic        fall_delayed_twice;
  logic        drop_window;

  // Pass-through stage
  logic [19:0] in_row;
  logic [15:0] in_col;
  logic        in_second;
  logic [9:0]  in_row_wait;
  logic [8:0]  in_col_wait;
  logic        in_row_activate;
  logic        first_forwarded;
  logic        row_forward;
  logic [9:0]  host_row_wait;
  logic [8:0]  host_col_wait;
  logic [2:0]  host_row_code;
  logic [2:0]  host_col_code;
  logic [2:0]  in_row_code;
  logic [2:0]  in_col_code;
  logic        bist_row_select;
  logic        bist_col_select;
  logic [8:0]  read_wait;
  logic [8:0]  write_wait;

  // Output stage
  logic        second_pending;
  logic        second_from_own;
  logic        activate_leaving;
  logic [9:0]  own_row_wait;
  logic [8:0]  own_col_wait;
  logic [9:0]  bist_row_wait;
  logic [8:0]  bist_col_wait;
  logic [9:0]  dfi_row_wait;
  logic [8:0]  dfi_col_wait;

  // Drain timer and late words
  logic [9:0]  drain_count;
  logic        count_above_row;
  logic        count_above_col;
  logic        row_above_col;
  logic        bus_quiet;
  logic        late_row;
  logic        late_col;
  logic [16:0] late_sum;

  // Own words
  logic [19:0] own_row;
  logic        own_row_valid;
  logic [15:0] own_col;
  logic        own_col_valid;
  logic [19:0] own_row_next;
  logic        own_row_valid_next;
  logic [15:0] own_col_next;
  logic        own_col_valid_next;

  // Timers
  logic [7:0]  grace_count;
  logic [15:0] wait_count;
  logic [11:0] prescale;
  logic [7:0]  ras_count;
  logic        wait_done;
  logic        load_wait;
  logic [15:0] wait_load;
  logic        load_program;

  // Refresh keeper
  logic        refresh_due;
  logic        refresh_timer_running;
  logic [15:0] refresh_timer;
  logic        refresh_expire;
  logic        refresh_issue;
  logic        keeper_stop;

  // PPR row
  logic        ppr_pseudo_channel;
  logic [3:0]  ppr_bank;
  logic [14:0] ppr_row;
  logic [7:0]  ppr_entry_value;

  assign ppr_pseudo_channel = ppr_key[19];
  assign ppr_bank = ppr_key[18:15];
  assign ppr_row = ppr_key[14:0];
  assign ppr_entry_value = ppr_hard ? 8'd2 : 8'd1;

  // INPUT STAGE
  // The decode of the host word rides along with it, so that the drain timer
  // only has to compare precomputed waits.
  assign host_row_code = host_row[2:0];
  assign host_col_code = host_col[2:0];
  assign in_row_code = in_row[2:0];
  assign in_col_code = in_col[2:0];
  assign in_row_activate = (in_row_code == ROW_ACTIVATE) & ~in_second;
  assign read_wait = {3'd0, read_latency} + 9'd2;
  assign write_wait = {1'b0, twr} + {5'd0, write_latency} + 9'd2;

  always_comb begin
    host_row_wait = 10'd0;
    if (!in_row_activate) begin
      case (host_row_code)
        ROW_ACTIVATE: host_row_wait = {2'd0, tras};
        ROW_PRECHARGE: host_row_wait = {2'd0, trp};
        ROW_PRECHARGE_ALL: host_row_wait = {2'd0, trp};
        ROW_REFRESH: host_row_wait = trfc;
        ROW_REFRESH_ALL: host_row_wait = trfc;
        default: host_row_wait = 10'd0;
      endcase
    end
  end

  always_comb begin
    case (host_col_code)
      COLUMN_READ: host_col_wait = read_wait;
      COLUMN_WRITE: host_col_wait = write_wait;
      COLUMN_MODE: host_col_wait = {1'b0, tmod};
      default: host_col_wait = 9'd0;
    endcase
  end

  // The pass-through stages carry no reset, so host traffic flows through a core reset.
  always_ff @(posedge clk) begin
    in_row <= host_row;
    in_col <= host_col;
    in_second <= in_row_activate;
    in_row_wait <= host_row_wait;
    in_col_wait <= host_col_wait;
  end

  // FENCE FALL
  // Host words stay blocked for three cycles after the fall, which covers every
  // word sent while the top's fence_ready was still high. Like the pass-through
  // stages these flops carry no reset, so a core reset cannot shorten the window.
  always_ff @(posedge clk) begin
    ready_delayed <= fence_ready;
    fall_delayed <= ready_fall;
    fall_delayed_twice <= fall_delayed;
  end

  assign ready_fall = ready_delayed & ~fence_ready;
  assign drop_window = ready_fall | fall_delayed | fall_delayed_twice;
  assign request_blocked = ready_fall | fall_delayed;

  // OWNER MULTIPLEXER
  // The second word of an ACT follows its first word, so a fence never splits an ACT.
  assign host_pass = host_open & ~drop_window;
  assign row_forward = in_second ? first_forwarded : host_pass;
  assign bist_row_select = bist_row_valid & bist_enable;
  assign bist_col_select = bist_col_valid & bist_enable;
  assign activate_leaving = ~second_pending & ~row_forward & (own_row_valid ? own_row[2:0] == ROW_ACTIVATE : bist_row_select & (bist_row[2:0] == ROW_ACTIVATE));

  always_ff @(posedge clk) begin
    first_forwarded <= row_forward & in_row_activate;
  end

  // An ACT of the BIST or the PPR sequencer whose first word has left is
  // completed from the source's word register, which carries no reset and
  // already holds the second word, so a core reset between the two words still
  // finishes the ACT.
  always_ff @(posedge clk) begin
    second_pending <= activate_leaving;
    second_from_own <= own_row_valid;
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      dfi_row <= second_from_own ? own_row : bist_row;
      dfi_row_wait <= 10'd0;
    end else if (row_forward) begin
      dfi_row <= in_row;
      dfi_row_wait <= in_row_wait;
    end else if (own_row_valid) begin
      dfi_row <= own_row;
      dfi_row_wait <= own_row_wait;
    end else if (bist_row_select) begin
      dfi_row <= bist_row;
      dfi_row_wait <= bist_row_wait;
    end else begin
      dfi_row <= {17'd0, ROW_NOP};
      dfi_row_wait <= 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_pass) begin
      dfi_col <= in_col;
      dfi_col_wait <= in_col_wait;
    end else if (own_col_valid) begin
      dfi_col <= own_col;
      dfi_col_wait <= own_col_wait;
    end else if (bist_col_select) begin
      dfi_col <= bist_col;
      dfi_col_wait <= bist_col_wait;
    end else begin
      dfi_col <= {13'd0, COLUMN_NOP};
      dfi_col_wait <= 9'd0;
    end
  end

  // Waits of the block's own words
  always_comb begin
    case (bist_row[2:0])
      ROW_ACTIVATE: bist_row_wait = {2'd0, tras};
      ROW_PRECHARGE: bist_row_wait = {2'd0, trp};
      default: bist_row_wait = 10'd0;
    endcase
  end

  always_comb begin
    case (bist_col[2:0])
      COLUMN_READ: bist_col_wait = read_wait;
      COLUMN_WRITE: bist_col_wait = write_wait;
      default: bist_col_wait = 9'd0;
    endcase
  end

  always_comb begin
    case (own_row[2:0])
      ROW_ACTIVATE: own_row_wait = {2'd0, tras};
      ROW_PRECHARGE: own_row_wait = {2'd0, trp};
      ROW_PRECHARGE_ALL: own_row_wait = {2'd0, trp};
      ROW_REFRESH_ALL: own_row_wait = trfc;
      default: own_row_wait = 10'd0;
    endcase
  end

  assign own_col_wait = {1'b0, tmod};

  // DRAIN TIMER
  // Counts down to the cycle in which every command that has left the block has
  // finished, host and own words alike. It carries no reset, so it still covers
  // commands sent before a core reset. In four-state simulation an unknown count
  // takes the load branch, so the count is known a cycle after the output stage.
  assign count_above_row = drain_count > dfi_row_wait;
  assign count_above_col = drain_count > {1'b0, dfi_col_wait};
  assign row_above_col = dfi_row_wait >= {1'b0, dfi_col_wait};

  always_ff @(posedge clk) begin
    if (count_above_row && count_above_col) begin
      drain_count <= drain_count - 10'd1;
    end else if (row_above_col) begin
      drain_count <= dfi_row_wait;
    end else begin
      drain_count <= {1'b0, dfi_col_wait};
    end
  end

  // A word forwarded from the input stage reaches the DFI a cycle later, so
  // it must not collide with an own word decided now.
  assign bus_quiet = (drain_count == 10'd0) & (dfi_row_wait == 10'd0) & (dfi_col_wait == 9'd0) & ~row_forward;

  // LATE HOST WORDS
  assign late_row = ~host_pass & ~in_second & (in_row_code != ROW_NOP) & (in_row_code != ROW_RESERVED);
  assign late_col = ~host_pass & ((in_col_code == COLUMN_READ) | (in_col_code == COLUMN_WRITE) | (in_col_code == COLUMN_MODE));
  assign late_sum = {1'b0, late_count} + {16'd0, late_row} + {16'd0, late_col};

  always_ff @(posedge clk) begin
    if (reset) begin
      late_count <= 16'd0;
      late_command <= 1'b0;
    end else if (late_row | late_col) begin
      late_count <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
      late_command <= 1'b1;
    end else if (clear_errors) begin
      late_count <= 16'd0;
      late_command <= 1'b0;
    end
  end

  // REQUEST DELAY
  always_ff @(posedge clk) begin
    if (reset) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= fence_request;
    end
  end

  // FENCE SEQUENCER
  assign wait_done = wait_count == 16'd0;
  assign refresh_issue = (state == OWNED) & refresh_due & bist_boundary & bus_quiet;
  assign bist_grant = (state == OWNED) & ~refresh_due;

  always_comb begin
    state_next = state;
    own_row_next = {17'd0, ROW_NOP};
    own_row_valid_next = 1'b0;
    own_col_next = {13'd0, COLUMN_NOP};
    own_col_valid_next = 1'b0;
    load_wait = 1'b0;
    wait_load = 16'd0;
    load_program = 1'b0;
    keeper_stop = 1'b0;
    case (state)
      IDLE: begin
        if (request_delayed && !request_blocked) begin
          state_next = GRACE;
        end
      end
      GRACE: begin
        if (grace_count == 8'd0) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (bus_quiet) begin
          own_row_next = {17'd0, ROW_PRECHARGE_ALL};
          own_row_valid_next = 1'b1;
          load_wait = 1'b1;
          wait_load = {8'd0, trp};
          state_next = CLOSE_WAIT;
        end
      end
      CLOSE_WAIT: begin
        if (wait_done) begin
          state_next = OWNED;
        end
      end
      OWNED: begin
        if (refresh_issue) begin
          own_row_next = {17'd0, ROW_REFRESH_ALL};
          own_row_valid_next = 1'b1;
          load_wait = 1'b1;
          wait_load = {6'd0, trfc};
          state_next = REFRESH;
        end else if (ppr_run && ppr_request && !ppr_done && !refresh_due && bist_boundary && bus_quiet) begin
          state_next = PPR_ENTRY;
        end else if (!request_delayed && !ppr_run && bist_boundary) begin
          keeper_stop = 1'b1;
          state_next = HANDBACK_DRAIN;
        end
      end
      REFRESH: begin
        if (wait_done) begin
          state_next = OWNED;
        end
      end
      PPR_ENTRY: begin
        own_col_next = {ppr_entry_value, PPR_MODE_REGISTER, COLUMN_MODE};
        own_col_valid_next = 1'b1;
        load_wait = 1'b1;
        wait_load = {8'd0, tmod};
        state_next = PPR_ENTRY_WAIT;
      end
      PPR_ENTRY_WAIT: begin
        if (wait_done && ppr_abort) begin
          state_next = PPR_EXIT;
        end else if (wait_done) begin
          state_next = PPR_ACTIVATE;
        end
      end
      PPR_ACTIVATE: begin
        own_row_next = {ppr_row[11:0], ppr_bank, ppr_pseudo_channel, ROW_ACTIVATE};
        own_row_valid_next = 1'b1;
        state_next = PPR_ACTIVATE_SECOND;
      end
      PPR_ACTIVATE_SECOND: begin
        own_row_next = {14'd0, ppr_row[14:12], ROW_ACTIVATE_SECOND};
        own_row_valid_next = 1'b1;
        load_wait = 1'b1;
        wait_load = ppr_hard ? tpgm_hard : tpgm_soft;
        load_program = 1'b1;
        state_next = PPR_PROGRAM;
      end
      PPR_PROGRAM: begin
        // A cut-short program still keeps the row open for tRAS.
        if ((wait_done || ppr_abort) && (ras_count == 8'd0)) begin
          state_next = PPR_PRECHARGE;
        end
      end
      PPR_PRECHARGE: begin
        own_row_next = {12'd0, ppr_bank, ppr_pseudo_channel, ROW_PRECHARGE};
        own_row_valid_next = 1'b1;
        load_wait = 1'b1;
        wait_load = {8'd0, trp};
        state_next = PPR_PRECHARGE_WAIT;
      end
      PPR_PRECHARGE_WAIT: begin
        if (wait_done) begin
          state_next = PPR_EXIT;
        end
      end
      PPR_EXIT: begin
        own_col_next = {8'd0, PPR_MODE_REGISTER, COLUMN_MODE};
        own_col_valid_next = 1'b1;
        load_wait = 1'b1;
        wait_load = {8'd0, tmod};
        state_next = PPR_EXIT_WAIT;
      end
      PPR_EXIT_WAIT: begin
        if (wait_done) begin
          state_next = OWNED;
        end
      end
      HANDBACK_DRAIN: begin
        if (bus_quiet) begin
          own_row_next = {17'd0, ROW_PRECHARGE_ALL};
          own_row_valid_next = 1'b1;
          load_wait = 1'b1;
          wait_load = {8'd0, trp};
          state_next = HANDBACK_WAIT;
        end
      end
      HANDBACK_WAIT: begin
        if (wait_done) begin
          state_next = IDLE;
        end
      end
      RECOVER_DRAIN: begin
        if (bus_quiet) begin
          own_row_next = {17'd0, ROW_PRECHARGE_ALL};
          own_row_valid_next = 1'b1;
          load_wait = 1'b1;
          wait_load = {8'd0, trp};
          state_next = RECOVER_PRECHARGE_WAIT;
        end
      end
      RECOVER_PRECHARGE_WAIT: begin
        if (wait_done) begin
          own_col_next = {8'd0, PPR_MODE_REGISTER, COLUMN_MODE};
          own_col_valid_next = 1'b1;
          load_wait = 1'b1;
          wait_load = {8'd0, tmod};
          state_next = RECOVER_MODE_WAIT;
        end
      end
      RECOVER_MODE_WAIT: begin
        if (wait_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign host_open_next = (state_next == IDLE) | (state_next == GRACE);

  // A core reset during a fence keeps the channel fenced and replays the
  // recovery, because the DRAM may hold open rows or PPR mode that the
  // controller does not know of. fence_ready has no defined value at power-up,
  // so a core reset that meets the channel's own reset, as at power-up, leaves
  // the channel unfenced.
  always_ff @(posedge clk) begin
    if (reset) begin
      if (fence_ready && !channel_reset) begin
        state <= RECOVER_DRAIN;
        host_open <= 1'b0;
        fence_ready <= 1'b1;
      end else begin
        state <= IDLE;
        host_open <= 1'b1;
        fence_ready <= 1'b0;
      end
    end else begin
      state <= state_next;
      host_open <= host_open_next;
      fence_ready <= state_next != IDLE;
    end
  end

  // A sequence starts only in a cycle in which its request is still held, so
  // the job control can tell a withdrawn request from a started one.
  assign ppr_start = state == OWNED && state_next == PPR_ENTRY;

  always_ff @(posedge clk) begin
    if (reset) begin
      owned <= 1'b0;
      ppr_done <= 1'b0;
    end else begin
      owned <= (state_next == OWNED) | (state_next == REFRESH) | ((state_next >= PPR_ENTRY) & (state_next <= PPR_EXIT_WAIT));
      ppr_done <= (state == PPR_EXIT_WAIT) & (state_next == OWNED);
    end
  end

  // GRACE WINDOW
  // The input stage passes a word a cycle before it reaches the DFI, so the
  // window opens in IDLE and GRACE lasts one cycle less than the window.
  always_ff @(posedge clk) begin
    if (reset) begin
      grace_count <= 8'd0;
    end else if (state == IDLE) begin
      grace_count <= grace - 8'd2;
    end else if (grace_count != 8'd0) begin
      grace_count <= grace_count - 8'd1;
    end
  end

  // WAIT TIMER
  // A hard PPR program counts in units of 4096 cycles through the prescaler.
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= 16'd0;
      prescale <= 12'd0;
    end else if (load_wait) begin
      wait_count <= wait_load;
      prescale <= (load_program && ppr_hard) ? 12'd4095 : 12'd0;
    end else if (wait_count != 16'd0) begin
      if (prescale == 12'd0) begin
        wait_count <= wait_count - 16'd1;
        prescale <= (state == PPR_PROGRAM && ppr_hard) ? 12'd4095 : 12'd0;
      end else begin
        prescale <= prescale - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ras_count <= 8'd0;
    end else if (load_program) begin
      ras_count <= tras;
    end else if (ras_count != 8'd0) begin
      ras_count <= ras_count - 8'd1;
    end
  end

  // OWN WORDS
  always_ff @(posedge clk) begin
    if (reset) begin
      own_row_valid <= 1'b0;
      own_col_valid <= 1'b0;
    end else begin
      own_row_valid <= own_row_valid_next;
      own_col_valid <= own_col_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    own_row <= own_row_next;
    own_col <= own_col_next;
  end

  // REFRESH KEEPER
  // The interval runs freely from the first REFA, so a refresh held back by a
  // BIST row or a PPR sequence does not push the later ones out.
  assign refresh_expire = refresh_timer_running & (refresh_timer <= 16'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_due <= 1'b0;
      refresh_timer_running <= 1'b0;
      refresh_timer <= 16'd0;
    end else if (keeper_stop) begin
      refresh_due <= 1'b0;
      refresh_timer_running <= 1'b0;
    end else begin
      if ((state == CLOSE_WAIT) && (state_next == OWNED)) begin
        refresh_due <= 1'b1;
      end else if (refresh_expire) begin
        refresh_due <= 1'b1;
      end else if (refresh_issue) begin
        refresh_due <= 1'b0;
      end
      if (refresh_issue && !refresh_timer_running) begin
        refresh_timer_running <= 1'b1;
        refresh_timer <= (trefi == 16'd0) ? 16'd0 : trefi - 16'd1;
      end else if (refresh_expire) begin
        refresh_timer <= trefi;
      end else if (refresh_timer_running) begin
        refresh_timer <= refresh_timer - 16'd1;
      end
    end
  end

endmodule
