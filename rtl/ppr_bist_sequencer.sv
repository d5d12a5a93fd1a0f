// March element sequencer of the BIST: rows, column operations and DRAM timing.
module ppr_bist_sequencer (
  input  logic              clk,
  input  logic              reset,

  // JOB
  input  logic              capture,
  input  logic              run,
  input  logic              retest,
  input  logic              stop,
  input  logic              stop_now,
  output logic              done,

  // CONFIGURATION
  input  logic [7:0][11:0]  march,
  input  logic [2:0]        background_in,
  input  logic [7:0]        seed_in,
  input  logic [7:0]        trcd,
  input  logic [7:0]        trp,
  input  logic [7:0]        tras,
  input  logic [7:0]        twr,
  input  logic [3:0]        write_latency,

  // BUS
  input  logic              grant,
  output logic              boundary,
  output logic [19:0]       row_word,
  output logic              row_valid,
  output logic [15:0]       col_word,
  output logic              col_valid,

  // ROOM
  input  logic              read_room,
  input  logic              record_room,
  output logic              read_waiting,

  // ADDRESS
  input  logic [19:0]       key,
  input  logic              pseudo_channel,
  input  logic [3:0]        bank,
  input  logic [14:0]       row,
  input  logic [5:0]        column,
  input  logic              column_final,
  input  logic              column_last,
  input  logic              row_boundary,
  input  logic              element_end,
  output logic              element_start,
  output logic              start_descending,
  output logic              column_step,
  output logic              row_step,

  // READS AND WRITES
  output logic              read_push,
  output logic [45:0]       read_entry,
  output logic              write_issue,
  output logic              write_polarity,
  output logic [2:0]        background,
  output logic [7:0]        seed,
  output logic [3:0]        write_tap
);

  localparam logic [2:0] ROW_ACTIVATE = 3'b010;
  localparam logic [2:0] ROW_ACTIVATE_SECOND = 3'b110;
  localparam logic [2:0] ROW_PRECHARGE = 3'b000;
  localparam logic [2:0] COLUMN_READ = 3'b001;
  localparam logic [2:0] COLUMN_WRITE = 3'b010;

  // Read to precharge of one burst; the timing registers carry no tRTP.
  localparam logic [2:0] READ_TO_PRECHARGE = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    ROW_START,
    ACTIVATE_SECOND,
    COLUMN,
    CLOSE,
    PRECHARGE_WAIT,
    DONE
  } state_t;

  state_t       state;
  state_t       state_next;

  // Captured program and timing
  logic [7:0][11:0] program_elements;
  logic [7:0]   activate_wait;
  logic [7:0]   precharge_wait;
  logic [7:0]   ras_wait;
  logic [8:0]   write_recovery_wait;
  logic [4:0]   write_to_read_wait;

  // Current element
  logic [2:0]   element;
  logic [2:0]   next_element;
  logic [7:0]   element_enables;
  logic [11:0]  element_word;
  logic [7:0]   element_operations;
  logic [1:0]   element_last_operation;
  logic [1:0]   element_last_read;
  logic [1:0]   last_read_next;
  logic [1:0]   operation;
  logic [1:0]   operation_code;
  logic         operation_write;
  logic         operation_final;
  logic         next_element_enabled;

  // Timers
  logic [7:0]   activate_count;
  logic [7:0]   ras_count;
  logic [8:0]   write_recovery_count;
  logic [4:0]   write_to_read_count;
  logic [2:0]   read_to_precharge_count;
  logic [7:0]   precharge_count;

  logic         column_ready;
  logic         stop_here;
  logic         read_allowed;
  logic         issue;
  logic         issue_read;
  logic         issue_write;
  logic         close_ready;
  logic         activate_issue;
  logic         activate_second_issue;
  logic         precharge_issue;

  // CAPTURE
  // Waits are stored less one, because a timer loaded in the issue cycle
  // reaches zero in the first cycle that may issue the next command.
  always_ff @(posedge clk) begin
    if (capture) begin
      program_elements <= march;
      background <= background_in;
      seed <= seed_in;
      activate_wait <= (trcd == 8'd0) ? 8'd0 : trcd - 8'd1;
      precharge_wait <= (trp == 8'd0) ? 8'd0 : trp - 8'd1;
      ras_wait <= (tras == 8'd0) ? 8'd0 : tras - 8'd1;
      write_recovery_wait <= {1'b0, twr} + {5'd0, write_latency} + 9'd1;
      write_to_read_wait <= {1'b0, write_latency} + 5'd1;
    end
  end

  // The tap selects a valid bit of the write delay line, so it has a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_tap <= 4'd7;
    end else if (capture) begin
      write_tap <= write_latency - 4'd1;
    end
  end

  // ELEMENT
  assign element_word = program_elements[element];
  assign next_element = element + 3'd1;

  for (genvar index = 0; index < 8; index++) begin : g_element_enable
    assign element_enables[index] = program_elements[index][0];
  end

  assign next_element_enabled = (element != 3'd7) & element_enables[next_element];

  always_comb begin
    last_read_next = 2'd0;
    for (int index = 0; index < 4; index++) begin
      if ((2'(index) <= element_word[3:2]) && !element_word[4 + 2*index]) begin
        last_read_next = 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      element_operations <= element_word[11:4];
      element_last_operation <= element_word[3:2];
      element_last_read <= last_read_next;
    end
  end

  assign element_start = state == SETUP;
  assign start_descending = element_word[1];

  // OPERATION
  assign operation_code = element_operations[2*operation +: 2];
  assign operation_write = operation_code[0];
  assign operation_final = operation == element_last_operation;

  // ISSUE
  assign column_ready = (state == COLUMN) & (activate_count == 8'd0) & ~stop_now;
  assign read_allowed = read_room & record_room & (write_to_read_count == 5'd0);
  assign issue = column_ready & (operation_write | read_allowed);
  assign issue_read = issue & ~operation_write;
  assign issue_write = issue & operation_write;
  assign close_ready = (ras_count == 8'd0) & (write_recovery_count == 9'd0) & (read_to_precharge_count == 3'd0);
  assign stop_here = stop & row_boundary;
  assign activate_issue = (state == ROW_START) & grant & ~stop_here & ~stop_now;
  assign activate_second_issue = state == ACTIVATE_SECOND;
  assign precharge_issue = (state == CLOSE) & close_ready;
  assign read_waiting = column_ready & ~operation_write & read_room & ~record_room & (write_to_read_count == 5'd0);

  assign column_step = issue & operation_final & ~column_final;
  assign row_step = precharge_issue;
  assign write_issue = issue_write;
  assign write_polarity = operation_code[1];

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (run && !capture && program_elements[0][0]) begin
          state_next = SETUP;
        end else if (run && !capture) begin
          state_next = DONE;
        end
      end
      SETUP: begin
        state_next = ROW_START;
      end
      ROW_START: begin
        if (stop_here || stop_now) begin
          state_next = DONE;
        end else if (grant) begin
          state_next = ACTIVATE_SECOND;
        end
      end
      ACTIVATE_SECOND: begin
        state_next = COLUMN;
      end
      COLUMN: begin
        if (stop_now || (issue && operation_final && column_final)) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (close_ready) begin
          state_next = PRECHARGE_WAIT;
        end
      end
      PRECHARGE_WAIT: begin
        if (precharge_count == 8'd0) begin
          if (!element_end) begin
            state_next = ROW_START;
          end else if (next_element_enabled) begin
            state_next = SETUP;
          end else begin
            state_next = DONE;
          end
        end
      end
      DONE: begin
        if (!run) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      element <= 3'd0;
      operation <= 2'd0;
    end else begin
      state <= state_next;
      if (state == IDLE) begin
        element <= 3'd0;
      end else if ((state == PRECHARGE_WAIT) && (state_next == SETUP)) begin
        element <= next_element;
      end
      if (state == SETUP) begin
        operation <= 2'd0;
      end else if (issue) begin
        operation <= operation_final ? 2'd0 : operation + 2'd1;
      end
    end
  end

  assign done = state == DONE;
  assign boundary = (state == IDLE) | (state == SETUP) | (state == ROW_START) | (state == DONE);

  // TIMERS
  always_ff @(posedge clk) begin
    if (reset) begin
      activate_count <= 8'd0;
      ras_count <= 8'd0;
      write_recovery_count <= 9'd0;
      write_to_read_count <= 5'd0;
      read_to_precharge_count <= 3'd0;
      precharge_count <= 8'd0;
    end else begin
      if (activate_second_issue) begin
        activate_count <= activate_wait;
        ras_count <= ras_wait;
      end else begin
        if (activate_count != 8'd0) begin
          activate_count <= activate_count - 8'd1;
        end
        if (ras_count != 8'd0) begin
          ras_count <= ras_count - 8'd1;
        end
      end
      if (issue_write) begin
        write_recovery_count <= write_recovery_wait;
        write_to_read_count <= write_to_read_wait;
      end else begin
        if (write_recovery_count != 9'd0) begin
          write_recovery_count <= write_recovery_count - 9'd1;
        end
        if (write_to_read_count != 5'd0) begin
          write_to_read_count <= write_to_read_count - 5'd1;
        end
      end
      if (issue_read) begin
        read_to_precharge_count <= READ_TO_PRECHARGE - 3'd1;
      end else if (read_to_precharge_count != 3'd0) begin
        read_to_precharge_count <= read_to_precharge_count - 3'd1;
      end
      if (precharge_issue) begin
        precharge_count <= precharge_wait;
      end else if (precharge_count != 8'd0) begin
        precharge_count <= precharge_count - 8'd1;
      end
    end
  end

  // COMMAND WORDS
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      col_valid <= 1'b0;
      read_push <= 1'b0;
    end else begin
      row_valid <= activate_issue | activate_second_issue | precharge_issue;
      col_valid <= issue;
      read_push <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (activate_issue) begin
      row_word <= {row[11:0], bank, pseudo_channel, ROW_ACTIVATE};
    end else if (activate_second_issue) begin
      row_word <= {14'd0, row[14:12], ROW_ACTIVATE_SECOND};
    end else begin
      row_word <= {12'd0, bank, pseudo_channel, ROW_PRECHARGE};
    end
    col_word <= {2'd0, column, bank, pseudo_channel, operation_write ? COLUMN_WRITE : COLUMN_READ};
    read_entry <= {6'd0, retest, column_last & (operation == element_last_read), seed, background, operation_code[1], column, key};
  end

endmodule
