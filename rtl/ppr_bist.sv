// BIST of the channel: March sequencer, address counters, write data and room checks.
module ppr_bist #(
  parameter int MERGE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             clk_test,
  input  logic             reset,

  // JOB
  input  logic             capture,
  input  logic             run,
  input  logic             retest,
  input  logic [19:0]      retest_key,
  input  logic             stop,
  input  logic             stop_now,
  output logic             done,

  // CONFIGURATION
  input  logic [7:0][11:0] march,
  input  logic             first_pseudo_channel,
  input  logic             last_pseudo_channel,
  input  logic [3:0]       first_bank,
  input  logic [3:0]       last_bank,
  input  logic [14:0]      first_row,
  input  logic [14:0]      last_row,
  input  logic [5:0]       last_column,
  input  logic             row_fast,
  input  logic [2:0]       background,
  input  logic [7:0]       seed,
  input  logic [7:0]       trcd,
  input  logic [7:0]       trp,
  input  logic [7:0]       tras,
  input  logic [7:0]       twr,
  input  logic [3:0]       write_latency,

  // BUS
  input  logic             grant,
  output logic             boundary,
  output logic [19:0]      row_word,
  output logic             row_valid,
  output logic [15:0]      col_word,
  output logic             col_valid,

  // QUEUES
  input  logic [5:0]       read_count,
  input  logic [6:0]       record_count,
  output logic             read_push,
  output logic [45:0]      read_entry,
  output logic             record_stall,

  // WRITE DATA
  output logic [255:0]     wrdata,
  output logic             wrdata_en
);

  // Reads of the compare and merge pipeline and of the record FIFO crossing
  // that are counted in neither core count: a pop shows in the read count
  // after about 5 cycles, its record in the record count after about 12, and
  // a second record of one burst waits one more cycle in the merge buffer.
  localparam int RECORD_PIPELINE = 9;

  // Reads issued but not yet in the counts when the room flag is used.
  localparam int READS_IN_FLIGHT = 3;

  // Rows that the merge buffer can hold while their records are still due. In
  // column order a row's reads are contiguous, so at most the row being read
  // and the one before it.
  localparam int ROWS_COLUMN_ORDER = 2;

  localparam int RECORD_LIMIT = 64 - MERGE_DEPTH - RECORD_PIPELINE - READS_IN_FLIGHT;
  localparam int RECORD_LIMIT_COLUMN_ORDER = 64 - ROWS_COLUMN_ORDER - RECORD_PIPELINE - READS_IN_FLIGHT;

  logic        read_room;
  logic        record_room;
  logic        order_row_fast;
  logic [7:0]  outstanding;
  logic        read_waiting;
  logic [19:0] key;
  logic        pseudo_channel;
  logic [3:0]  bank;
  logic [14:0] row;
  logic [5:0]  column;
  logic        column_final;
  logic        column_last;
  logic        row_boundary;
  logic        element_end;
  logic        element_start;
  logic        start_descending;
  logic        column_step;
  logic        row_step;
  logic        write_issue;
  logic        write_polarity;
  logic [2:0]  captured_background;
  logic [7:0]  captured_seed;
  logic [3:0]  write_tap;

  // ROOM
  // The read count already includes every push up to the previous cycle, so
  // two more entries must fit: the push of this cycle and the one decided now.
  assign read_room = read_count <= 6'd30;
  assign outstanding = {2'd0, read_count} + {1'd0, record_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      order_row_fast <= 1'b1;
    end else if (capture) begin
      order_row_fast <= row_fast;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_room <= 1'b0;
      record_stall <= 1'b0;
    end else begin
      record_room <= outstanding <= (order_row_fast ? 8'(RECORD_LIMIT) : 8'(RECORD_LIMIT_COLUMN_ORDER));
      record_stall <= read_waiting;
    end
  end

  // SEQUENCER
  ppr_bist_sequencer u_sequencer (
    .clk              (clk_test),
    .reset            (reset),
    .capture          (capture),
    .run              (run),
    .retest           (retest),
    .stop             (stop),
    .stop_now         (stop_now),
    .done             (done),
    .march            (march),
    .background_in    (background),
    .seed_in          (seed),
    .trcd             (trcd),
    .trp              (trp),
    .tras             (tras),
    .twr              (twr),
    .write_latency    (write_latency),
    .grant            (grant),
    .boundary         (boundary),
    .row_word         (row_word),
    .row_valid        (row_valid),
    .col_word         (col_word),
    .col_valid        (col_valid),
    .read_room        (read_room),
    .record_room      (record_room),
    .read_waiting     (read_waiting),
    .key              (key),
    .pseudo_channel   (pseudo_channel),
    .bank             (bank),
    .row              (row),
    .column           (column),
    .column_final     (column_final),
    .column_last      (column_last),
    .row_boundary     (row_boundary),
    .element_end      (element_end),
    .element_start    (element_start),
    .start_descending (start_descending),
    .column_step      (column_step),
    .row_step         (row_step),
    .read_push        (read_push),
    .read_entry       (read_entry),
    .write_issue      (write_issue),
    .write_polarity   (write_polarity),
    .background       (captured_background),
    .seed             (captured_seed),
    .write_tap        (write_tap)
  );

  // ADDRESS
  ppr_bist_address u_address (
    .clk                  (clk_test),
    .capture              (capture),
    .first_pseudo_channel (first_pseudo_channel),
    .last_pseudo_channel  (last_pseudo_channel),
    .first_bank           (first_bank),
    .last_bank            (last_bank),
    .first_row            (first_row),
    .last_row             (last_row),
    .last_column          (last_column),
    .row_fast             (row_fast),
    .retest               (retest),
    .retest_key           (retest_key),
    .element_start        (element_start),
    .start_descending     (start_descending),
    .column_step          (column_step),
    .row_step             (row_step),
    .key                  (key),
    .pseudo_channel       (pseudo_channel),
    .bank                 (bank),
    .row                  (row),
    .column               (column),
    .column_final         (column_final),
    .column_last          (column_last),
    .row_boundary         (row_boundary),
    .element_end          (element_end)
  );

  // WRITE DATA
  ppr_bist_write_data u_write_data (
    .clk         (clk_test),
    .reset       (reset),
    .write_issue (write_issue),
    .column      (column),
    .polarity    (write_polarity),
    .key         (key),
    .background  (captured_background),
    .seed        (captured_seed),
    .write_tap   (write_tap),
    .wrdata      (wrdata),
    .wrdata_en   (wrdata_en)
  );

endmodule
