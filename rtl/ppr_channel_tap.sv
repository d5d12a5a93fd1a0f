// Channel clock side of the partition: root gate, resets, compare and merge.
module ppr_channel_tap #(
  parameter int MERGE_DEPTH = 16
) (
  input  logic         clk_ch,
  input  logic         rst_ch_n,
  input  logic         test_mode,

  // READ TAP
  input  logic [255:0] tap_rddata,
  input  logic         tap_rddata_valid,

  // FROM THE CORE SIDE
  input  logic         core_reset_level,
  input  logic         clock_request,
  input  logic         armed,

  // TO THE CORE SIDE
  output logic         ch_reset_level,
  output logic         busy,
  output logic         unexpected_toggle,

  // FIFO CHANNEL SIDES
  output logic         gated_clk_ch,
  output logic         ch_reset,
  output logic         address_pop,
  input  logic         address_head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]  address_head_entry,   // bits 45:40 are spare store columns
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         record_push,
  output logic [63:0]  record_push_data
);

  // RESET
  logic channel_reset;

  ppr_reset_sync u_reset_sync (
    .clk        (clk_ch),
    .reset_in_n (rst_ch_n),
    .reset_out  (channel_reset)
  );

  // The gate is forced open by a plain flop behind the synchronizer, because
  // the synchronizer output asserts asynchronously and could cut a clock
  // pulse short inside the gate's latch. The same flop tells the core side.
  always_ff @(posedge clk_ch) begin
    ch_reset_level <= channel_reset;
  end

  // ROOT GATE
  logic request_synced;

  ppr_sync u_request_sync (
    .clk      (clk_ch),
    .data_in  (clock_request),
    .data_out (request_synced)
  );

  ppr_clock_gate u_root_gate (
    .clk         (clk_ch),
    .enable      (request_synced | ch_reset_level),
    .test_enable (test_mode),
    .gated_clk   (gated_clk_ch)
  );

  // CARRIED CORE RESET AND ARMING
  // These synchronizers run on the gated clock. The core side holds
  // clock_request high through its own reset, so they see that reset.
  logic core_reset_synced;
  logic armed_synced;

  ppr_sync u_core_reset_sync (
    .clk      (gated_clk_ch),
    .data_in  (core_reset_level),
    .data_out (core_reset_synced)
  );

  ppr_sync u_armed_sync (
    .clk      (gated_clk_ch),
    .data_in  (armed),
    .data_out (armed_synced)
  );

  always_ff @(posedge gated_clk_ch) begin
    ch_reset <= channel_reset | core_reset_synced;
  end

  // COMPARE
  logic        compare_busy;
  logic        unexpected;
  logic        result_valid;
  logic [19:0] result_key;
  logic [31:0] result_mask;
  logic [8:0]  result_count;
  logic        result_row_last;
  logic        result_retest;

  ppr_compare u_compare (
    .clk              (gated_clk_ch),
    .reset            (ch_reset),
    .armed            (armed_synced),
    .tap_rddata       (tap_rddata),
    .tap_rddata_valid (tap_rddata_valid),
    .head_valid       (address_head_valid),
    .head_entry       (address_head_entry[39:0]),
    .pop              (address_pop),
    .unexpected       (unexpected),
    .busy             (compare_busy),
    .result_valid     (result_valid),
    .result_key       (result_key),
    .result_mask      (result_mask),
    .result_count     (result_count),
    .result_row_last  (result_row_last),
    .result_retest    (result_retest)
  );

  // MERGE
  logic merge_busy;

  ppr_merge_buffer #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_merge_buffer (
    .clk             (gated_clk_ch),
    .reset           (ch_reset),
    .result_valid    (result_valid),
    .result_key      (result_key),
    .result_mask     (result_mask),
    .result_count    (result_count),
    .result_row_last (result_row_last),
    .result_retest   (result_retest),
    .record_push     (record_push),
    .record_data     (record_push_data),
    .busy            (merge_busy)
  );

  // STATUS TO THE CORE SIDE
  // busy must cover a read from its pop until the core side's count has lost
  // it, and a record from its push until the core side's count shows it.
  // The pop pointer crosses a cycle after busy rises, and busy stays up four
  // cycles after the last push, which covers the synchronizer, the pointer
  // conversion and the count register on the core side.
  logic [3:0] push_history;

  always_ff @(posedge gated_clk_ch) begin
    if (ch_reset) begin
      push_history <= '0;
      busy <= 1'b0;
    end else begin
      push_history <= {push_history[2:0], record_push};
      busy <= compare_busy | merge_busy | (|push_history);
    end
  end

  // The toggle has no reset: clearing it would look like one more event to
  // the core side, whose status is not reset with the channel.
  always_ff @(posedge gated_clk_ch) begin
    unexpected_toggle <= unexpected_toggle ^ unexpected;
  end

endmodule
