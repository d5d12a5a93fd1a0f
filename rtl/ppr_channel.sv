// Channel partition: command path, BIST, read tap, merge and record crossing of one HBM3 channel.
module ppr_channel #(
  parameter int MERGE_DEPTH = 20
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         clk_core_test,
  input  logic         clk_ch,
  input  logic         rst_core_n,
  input  logic         rst_ch_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,              // used by scan insertion only
  input  logic [1:0]   scan_in,              // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,

  // HOST AND DFI
  input  logic [19:0]  host_row,
  input  logic [15:0]  host_col,
  output logic         fence_ready,
  output logic [19:0]  dfi_row,
  output logic [15:0]  dfi_col,
  output logic [255:0] dfi_wrdata,
  output logic         dfi_wrdata_en,
  input  logic [255:0] tap_rddata,
  input  logic         tap_rddata_valid,

  // CONFIGURATION BUS
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // RECORDS
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,

  // REPAIR PORT
  input  logic         rep_request,
  input  logic [1:0]   rep_op,
  input  logic [19:0]  rep_key,
  output logic         rep_ack,
  output logic         rep_aborted,
  output logic         rep_busy,

  // REGION CLOCKS
  output logic         test_clock_request,
  output logic         analysis_request,
  output logic         channel_clock_request
);

  // RESETS
  logic core_reset;
  logic core_reset_level;
  logic ch_reset_level;
  logic ch_reset_carried;
  logic fifo_core_reset;
  logic reset_force;
  logic core_force;

  ppr_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_out  (core_reset)
  );

  ppr_sync u_ch_reset_sync (
    .clk      (clk_core),
    .data_in  (ch_reset_level),
    .data_out (ch_reset_carried)
  );

  // Gate force terms are flops, so that a reset never changes a gate enable
  // while its latch is open.
  always_ff @(posedge clk_core) begin
    core_reset_level <= core_reset;
    core_force <= core_reset;
    reset_force <= core_reset | ch_reset_carried;
  end

  assign fifo_core_reset = core_reset | ch_reset_carried;

  // CHANNEL SIDE STATUS
  logic busy;
  logic busy_synced;
  logic unexpected_toggle;
  logic unexpected_synced;
  logic unexpected_delayed;
  logic tap_unexpected_event;

  ppr_sync u_busy_sync (
    .clk      (clk_core),
    .data_in  (busy),
    .data_out (busy_synced)
  );

  ppr_sync u_unexpected_sync (
    .clk      (clk_core),
    .data_in  (unexpected_toggle),
    .data_out (unexpected_synced)
  );

  always_ff @(posedge clk_core) begin
    unexpected_delayed <= unexpected_synced;
  end

  assign tap_unexpected_event = unexpected_synced ^ unexpected_delayed;

  // REGISTERS
  logic             fence;
  logic             test_start;
  logic             test_abort;
  logic             clear_errors;
  logic [7:0]       trcd;
  logic [7:0]       trp;
  logic [7:0]       tras;
  logic [7:0]       twr;
  logic [5:0]       read_latency;
  logic [3:0]       write_latency;
  logic [9:0]       trfc;
  logic [15:0]      trefi;
  logic [7:0]       grace;
  logic [7:0]       tmod;
  logic [15:0]      tpgm_soft;
  logic [15:0]      tpgm_hard;
  logic             first_pseudo_channel;
  logic             last_pseudo_channel;
  logic [3:0]       first_bank;
  logic [3:0]       last_bank;
  logic [14:0]      first_row;
  logic [14:0]      last_row;
  logic [5:0]       last_column;
  logic             row_fast;
  logic [2:0]       background;
  logic [7:0]       seed;
  logic [7:0][11:0] march;
  logic [5:0]       threshold_low;
  logic [5:0]       threshold_high;
  logic             owned;
  logic             test_busy;
  logic             test_done;
  logic             test_aborted;
  logic             late_command;
  logic             ppr_busy;
  logic [15:0]      late_count;
  logic [15:0]      record_total;

  ppr_channel_registers u_registers (
    .clk                  (clk_core),
    .reset                (core_reset),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .fence_ready          (fence_ready),
    .owned                (owned),
    .test_busy            (test_busy),
    .test_done            (test_done),
    .test_aborted         (test_aborted),
    .late_command         (late_command),
    .tap_unexpected_event (tap_unexpected_event),
    .ppr_busy             (ppr_busy),
    .late_count           (late_count),
    .record_count         (record_total),
    .fence                (fence),
    .test_start           (test_start),
    .test_abort           (test_abort),
    .clear_errors         (clear_errors),
    .trcd                 (trcd),
    .trp                  (trp),
    .tras                 (tras),
    .twr                  (twr),
    .read_latency         (read_latency),
    .write_latency        (write_latency),
    .trfc                 (trfc),
    .trefi                (trefi),
    .grace                (grace),
    .tmod                 (tmod),
    .tpgm_soft            (tpgm_soft),
    .tpgm_hard            (tpgm_hard),
    .first_pseudo_channel (first_pseudo_channel),
    .last_pseudo_channel  (last_pseudo_channel),
    .first_bank           (first_bank),
    .last_bank            (last_bank),
    .first_row            (first_row),
    .last_row             (last_row),
    .last_column          (last_column),
    .row_fast             (row_fast),
    .background           (background),
    .seed                 (seed),
    .march                (march),
    .threshold_low        (threshold_low),
    .threshold_high       (threshold_high)
  );

  // JOBS
  logic       fence_request;
  logic       ppr_run;
  logic       ppr_start;
  logic       ppr_hard;
  logic       ppr_abort;
  logic       ppr_done;
  logic       bist_wake;
  logic       bist_capture;
  logic       bist_run;
  logic       bist_retest;
  logic       bist_stop;
  logic       bist_stop_now;
  logic       bist_done;
  logic       bist_job;
  logic       armed;
  logic [5:0] read_count;
  logic [6:0] record_count;

  ppr_job_control u_job_control (
    .clk                  (clk_core),
    .reset                (core_reset),
    .fence                (fence),
    .test_start           (test_start),
    .test_abort           (test_abort),
    .first_pseudo_channel (first_pseudo_channel),
    .last_pseudo_channel  (last_pseudo_channel),
    .first_bank           (first_bank),
    .last_bank            (last_bank),
    .first_row            (first_row),
    .last_row             (last_row),
    .first_element_enable (march[0][0]),
    .test_busy            (test_busy),
    .test_done            (test_done),
    .test_aborted         (test_aborted),
    .ppr_busy             (ppr_busy),
    .rep_request          (rep_request),
    .rep_op               (rep_op),
    .rep_ack              (rep_ack),
    .rep_aborted          (rep_aborted),
    .rep_busy             (rep_busy),
    .channel_reset        (ch_reset_carried),
    .channel_busy         (busy_synced),
    .read_count           (read_count),
    .record_count         (record_count),
    .fence_request        (fence_request),
    .owned                (owned),
    .ppr_run              (ppr_run),
    .ppr_start            (ppr_start),
    .ppr_hard             (ppr_hard),
    .ppr_abort            (ppr_abort),
    .ppr_done             (ppr_done),
    .bist_wake            (bist_wake),
    .bist_capture         (bist_capture),
    .bist_run             (bist_run),
    .bist_retest          (bist_retest),
    .bist_stop            (bist_stop),
    .bist_stop_now        (bist_stop_now),
    .bist_done            (bist_done),
    .bist_job             (bist_job),
    .armed                (armed)
  );

  // COMMAND PATH
  logic [19:0] bist_row;
  logic        bist_row_valid;
  logic [15:0] bist_col;
  logic        bist_col_valid;
  logic        bist_boundary;
  logic        bus_grant;
  logic        bist_grant;

  ppr_command_path u_command_path (
    .clk            (clk_core),
    .reset          (core_reset),
    .channel_reset  (ch_reset_carried),
    .host_row       (host_row),
    .host_col       (host_col),
    .dfi_row        (dfi_row),
    .dfi_col        (dfi_col),
    .fence_request  (fence_request),
    .fence_ready    (fence_ready),
    .owned          (owned),
    .clear_errors   (clear_errors),
    .late_command   (late_command),
    .late_count     (late_count),
    .trp            (trp),
    .tras           (tras),
    .twr            (twr),
    .read_latency   (read_latency),
    .write_latency  (write_latency),
    .trfc           (trfc),
    .trefi          (trefi),
    .grace          (grace),
    .tmod           (tmod),
    .tpgm_soft      (tpgm_soft),
    .tpgm_hard      (tpgm_hard),
    .bist_enable    (test_clock_request),
    .bist_row       (bist_row),
    .bist_row_valid (bist_row_valid),
    .bist_col       (bist_col),
    .bist_col_valid (bist_col_valid),
    .bist_boundary  (bist_boundary),
    .bist_grant     (bus_grant),
    .ppr_run        (ppr_run),
    .ppr_request    (rep_request),
    .ppr_start      (ppr_start),
    .ppr_hard       (ppr_hard),
    .ppr_key        (rep_key),
    .ppr_abort      (ppr_abort),
    .ppr_done       (ppr_done)
  );

  // BIST
  // The BIST also waits while the channel side is in reset.
  logic        read_push;
  logic [45:0] read_entry;
  logic        record_stall;

  assign bist_grant = bus_grant & ~ch_reset_carried;

  ppr_bist #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_bist (
    .clk                  (clk_core),
    .clk_test             (clk_core_test),
    .reset                (core_reset),
    .capture              (bist_capture),
    .run                  (bist_run),
    .retest               (bist_retest),
    .retest_key           (rep_key),
    .stop                 (bist_stop),
    .stop_now             (bist_stop_now),
    .done                 (bist_done),
    .march                (march),
    .first_pseudo_channel (first_pseudo_channel),
    .last_pseudo_channel  (last_pseudo_channel),
    .first_bank           (first_bank),
    .last_bank            (last_bank),
    .first_row            (first_row),
    .last_row             (last_row),
    .last_column          (last_column),
    .row_fast             (row_fast),
    .background           (background),
    .seed                 (seed),
    .trcd                 (trcd),
    .trp                  (trp),
    .tras                 (tras),
    .twr                  (twr),
    .write_latency        (write_latency),
    .grant                (bist_grant),
    .boundary             (bist_boundary),
    .row_word             (bist_row),
    .row_valid            (bist_row_valid),
    .col_word             (bist_col),
    .col_valid            (bist_col_valid),
    .read_count           (read_count),
    .record_count         (record_count),
    .read_push            (read_push),
    .read_entry           (read_entry),
    .record_stall         (record_stall),
    .wrdata               (dfi_wrdata),
    .wrdata_en            (dfi_wrdata_en)
  );

  // READ-ADDRESS FIFO
  logic        gated_clk_ch;
  logic        ch_reset;
  logic        address_pop;
  logic        address_head_valid;
  logic [45:0] address_head_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        read_full;                    // the BIST checks the count itself
  /* verilator lint_on UNUSEDSIGNAL */

  ppr_read_address_fifo u_read_address_fifo (
    .clk_core      (clk_core),
    .clk_core_test (clk_core_test),
    .core_reset    (fifo_core_reset),
    .test_enable   (test_clock_request),
    .push          (read_push),
    .push_entry    (read_entry),
    .core_count    (read_count),
    .core_full     (read_full),
    .clk_ch        (gated_clk_ch),
    .ch_reset      (ch_reset),
    .pop           (address_pop),
    .head_valid    (address_head_valid),
    .head_entry    (address_head_entry)
  );

  // RECORD FIFO
  logic        record_push;
  logic [63:0] record_push_data;
  logic        record_pop;
  logic        record_head_valid;
  logic [63:0] record_head;

  ppr_record_fifo u_record_fifo (
    .clk_ch        (gated_clk_ch),
    .ch_reset      (ch_reset),
    .push          (record_push),
    .push_record   (record_push_data),
    .clk_core      (clk_core),
    .clk_core_test (clk_core_test),
    .core_reset    (fifo_core_reset),
    .test_enable   (test_clock_request),
    .pop           (record_pop),
    .head_valid    (record_head_valid),
    .head_record   (record_head),
    .core_count    (record_count)
  );

  // CHANNEL CLOCK SIDE
  logic clock_request;

  assign channel_clock_request = clock_request;

  ppr_channel_tap #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_channel_tap (
    .clk_ch             (clk_ch),
    .rst_ch_n           (rst_ch_n),
    .test_mode          (test_mode),
    .tap_rddata         (tap_rddata),
    .tap_rddata_valid   (tap_rddata_valid),
    .core_reset_level   (core_reset_level),
    .clock_request      (clock_request),
    .armed              (armed),
    .ch_reset_level     (ch_reset_level),
    .busy               (busy),
    .unexpected_toggle  (unexpected_toggle),
    .gated_clk_ch       (gated_clk_ch),
    .ch_reset           (ch_reset),
    .address_pop        (address_pop),
    .address_head_valid (address_head_valid),
    .address_head_entry (address_head_entry),
    .record_push        (record_push),
    .record_push_data   (record_push_data)
  );

  // RECORD MOVER
  ppr_record_mover u_record_mover (
    .clk          (clk_core),
    .reset        (core_reset),
    .test_enable  (test_clock_request),
    .head_valid   (record_head_valid),
    .head_record  (record_head),
    .pop          (record_pop),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .record_count (record_total)
  );

  // REGION REQUESTS
  logic       producer_active;
  logic [6:0] low_threshold;
  logic [6:0] high_threshold;

  // The producer is done once the BIST has issued its last read and every
  // read has been merged, so a finished test drains its records to empty.
  assign producer_active = (bist_job & ~bist_done) | (read_count != 6'd0) | busy_synced;
  assign low_threshold = {1'b0, threshold_low};
  assign high_threshold = {1'b0, threshold_high};

  ppr_region_request #(
    .COUNT_WIDTH (7)
  ) u_test_request (
    .clk             (clk_core),
    .reset           (core_reset),
    .force_open      (reset_force),
    .work            (bist_wake | test_busy | bist_job),
    .producer_active (producer_active),
    .queue_count     (record_count),
    .low_threshold   (low_threshold),
    .high_threshold  (high_threshold),
    .request         (test_clock_request)
  );

  ppr_region_request #(
    .COUNT_WIDTH (7)
  ) u_analysis_request (
    .clk             (clk_core),
    .reset           (core_reset),
    .force_open      (core_force),
    .work            (record_stall),
    .producer_active (producer_active),
    .queue_count     (record_count),
    .low_threshold   (low_threshold),
    .high_threshold  (high_threshold),
    .request         (analysis_request)
  );

  // Held high through a core reset, so that the channel side sees it.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      clock_request <= 1'b1;
    end else begin
      clock_request <= reset_force | test_busy | bist_job | (read_count != 6'd0) | busy_synced;
    end
  end

  // SCAN
  assign scan_out = 2'b00;

endmodule
