// Dampier-PPR top: four channel partitions, analysis lanes, repair scheduler, log and registers.
module dampier_ppr (
  // NORTH
  input  logic [19:0]  host_ch0_row,
  input  logic [15:0]  host_ch0_col,
  input  logic [19:0]  host_ch1_row,
  input  logic [15:0]  host_ch1_col,
  input  logic [19:0]  host_ch2_row,
  input  logic [15:0]  host_ch2_col,
  input  logic [19:0]  host_ch3_row,
  input  logic [15:0]  host_ch3_col,
  output logic [3:0]   fence_ready,

  // SOUTH
  output logic [19:0]  dfi_ch0_row,
  output logic [15:0]  dfi_ch0_col,
  output logic [255:0] dfi_ch0_wrdata,
  output logic         dfi_ch0_wrdata_en,
  input  logic [255:0] tap_ch0_rddata,
  input  logic         tap_ch0_rddata_valid,
  output logic [19:0]  dfi_ch1_row,
  output logic [15:0]  dfi_ch1_col,
  output logic [255:0] dfi_ch1_wrdata,
  output logic         dfi_ch1_wrdata_en,
  input  logic [255:0] tap_ch1_rddata,
  input  logic         tap_ch1_rddata_valid,
  output logic [19:0]  dfi_ch2_row,
  output logic [15:0]  dfi_ch2_col,
  output logic [255:0] dfi_ch2_wrdata,
  output logic         dfi_ch2_wrdata_en,
  input  logic [255:0] tap_ch2_rddata,
  input  logic         tap_ch2_rddata_valid,
  output logic [19:0]  dfi_ch3_row,
  output logic [15:0]  dfi_ch3_col,
  output logic [255:0] dfi_ch3_wrdata,
  output logic         dfi_ch3_wrdata_en,
  input  logic [255:0] tap_ch3_rddata,
  input  logic         tap_ch3_rddata_valid,

  // RETURN BUS
  input  logic [511:0] ret_in_data,
  input  logic         ret_in_valid,
  output logic [511:0] ret_out_data,
  output logic         ret_out_valid,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_ch0,
  input  logic         clk_ch1,
  input  logic         clk_ch2,
  input  logic         clk_ch3,
  input  logic         clk_apb,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ch0_n,
  input  logic         rst_ch1_n,
  input  logic         rst_ch2_n,
  input  logic         rst_ch3_n,
  input  logic         rst_apb_n,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,  // chains 8 and 9 are the top's own
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  logic              clock_core;
  logic [3:0]        clock_channel;
  logic              clock_apb;
  logic [3:0]        clock_test;
  logic              clock_analysis;
  logic              clock_log;
  logic              core_reset;
  logic              apb_reset;
  logic              analysis_enable;
  logic              log_enable;
  logic              analysis_work;
  logic              log_work;

  logic [3:0][19:0]  host_row;
  logic [3:0][15:0]  host_col;
  logic [3:0]        channel_fence_ready;
  logic [3:0]        test_clock_request;
  logic [3:0]        channel_clock_request;
  logic [3:0]        analysis_request;

  logic              apb_request;
  logic [9:0]        apb_address;
  logic              apb_write;
  logic [31:0]       apb_write_data;
  logic              core_ack;
  logic [31:0]       core_read_data;
  logic              core_error;

  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [5:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_ack;
  logic [3:0][31:0]  cfg_rdata;

  logic              repair_enable;
  logic              log_clear;
  logic              table_clear_request;
  logic [1:0]        spare_soft;
  logic [1:0]        spare_hard;
  logic [2:0]        log_low_threshold;
  logic [2:0]        log_high_threshold;
  logic [3:0]        table_read_request;
  logic [5:0]        table_set;
  logic [1:0]        table_way;
  logic              log_read_request;
  logic [7:0]        log_index;
  logic [11:0]       gate_enables;

  logic [3:0]        rec_valid;
  logic [3:0][63:0]  rec_data;
  logic [3:0]        rec_ready;
  logic [3:0]        schedule_valid;
  logic              schedule_update;
  logic [5:0]        schedule_set;
  logic [1:0]        schedule_way;
  logic [1:0]        schedule_state;
  logic [3:0]        schedule_grant;
  logic [3:0]        schedule_result_valid;
  logic [3:0]        lane_read_ack;
  logic [3:0][63:0]  lane_result;
  logic [3:0]        lane_clear_done;
  logic [3:0]        lane_active;
  logic [3:0]        entries_pending;
  logic [3:0][7:0]   unrepairable_count;
  logic [3:0]        set_full;

  logic [3:0]        rep_request;
  logic [1:0]        rep_op;
  logic [19:0]       rep_key;
  logic [3:0]        rep_ack;
  logic [3:0]        rep_aborted;
  logic [3:0]        rep_busy;
  logic              scheduler_idle;
  logic              repair_busy;
  logic [15:0]       soft_repair_count;
  logic [15:0]       hard_repair_count;

  logic              log_push;
  logic [23:0]       log_entry;
  logic              log_queue_full;
  logic [2:0]        log_queue_count;
  logic              log_full;
  logic [8:0]        log_count;
  logic              log_read_ack;
  logic [31:0]       log_read_data;

  // CLOCKS, GATES AND RESETS
  assign analysis_work = analysis_request != 4'd0 || lane_active != 4'd0 || repair_busy || table_clear_request || table_read_request != 4'd0;
  assign log_work = log_read_request || log_read_ack;

  ppr_top_clocks u_top_clocks (
    .clk_core_port       (clk_core),
    .clk_ch_port         ({clk_ch3, clk_ch2, clk_ch1, clk_ch0}),
    .clk_apb_port        (clk_apb),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .rst_core_n          (rst_core_n),
    .rst_apb_n           (rst_apb_n),
    .test_clock_request  (test_clock_request),
    .analysis_work       (analysis_work),
    .log_work            (log_work),
    .log_producer_active (repair_busy),
    .log_queue_count     (log_queue_count),
    .log_low_threshold   (log_low_threshold),
    .log_high_threshold  (log_high_threshold),
    .clk_core            (clock_core),
    .clk_ch              (clock_channel),
    .clk_apb             (clock_apb),
    .clk_test            (clock_test),
    .clk_analysis        (clock_analysis),
    .clk_log             (clock_log),
    .core_reset          (core_reset),
    .apb_reset           (apb_reset),
    .analysis_enable     (analysis_enable),
    .log_enable          (log_enable)
  );

  // NORTH EDGE REGISTERS
  ppr_edge_registers u_edge_ch0 (
    .clk             (clock_core),
    .host_row_in     (host_ch0_row),
    .host_col_in     (host_ch0_col),
    .host_row_out    (host_row[0]),
    .host_col_out    (host_col[0]),
    .fence_ready_in  (channel_fence_ready[0]),
    .fence_ready_out (fence_ready[0])
  );

  ppr_edge_registers u_edge_ch1 (
    .clk             (clock_core),
    .host_row_in     (host_ch1_row),
    .host_col_in     (host_ch1_col),
    .host_row_out    (host_row[1]),
    .host_col_out    (host_col[1]),
    .fence_ready_in  (channel_fence_ready[1]),
    .fence_ready_out (fence_ready[1])
  );

  ppr_edge_registers u_edge_ch2 (
    .clk             (clock_core),
    .host_row_in     (host_ch2_row),
    .host_col_in     (host_ch2_col),
    .host_row_out    (host_row[2]),
    .host_col_out    (host_col[2]),
    .fence_ready_in  (channel_fence_ready[2]),
    .fence_ready_out (fence_ready[2])
  );

  ppr_edge_registers u_edge_ch3 (
    .clk             (clock_core),
    .host_row_in     (host_ch3_row),
    .host_col_in     (host_ch3_col),
    .host_row_out    (host_row[3]),
    .host_col_out    (host_col[3]),
    .fence_ready_in  (channel_fence_ready[3]),
    .fence_ready_out (fence_ready[3])
  );

  // RETURN BUS
  ppr_return_bus u_return_bus (
    .clk           (clock_core),
    .ret_in_data   (ret_in_data),
    .ret_in_valid  (ret_in_valid),
    .ret_out_data  (ret_out_data),
    .ret_out_valid (ret_out_valid)
  );

  // REGISTER ACCESS
  ppr_apb_slave u_apb_slave (
    .clk            (clock_apb),
    .reset          (apb_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (apb_request),
    .address        (apb_address),
    .write          (apb_write),
    .write_data     (apb_write_data),
    .core_ack       (core_ack),
    .core_read_data (core_read_data),
    .core_error     (core_error)
  );

  assign gate_enables = {channel_clock_request, 2'd0, log_enable, analysis_enable, test_clock_request};

  ppr_register_file u_register_file (
    .clk                 (clock_core),
    .reset               (core_reset),
    .apb_request         (apb_request),
    .apb_address         (apb_address),
    .apb_write           (apb_write),
    .apb_write_data      (apb_write_data),
    .core_ack            (core_ack),
    .core_read_data      (core_read_data),
    .core_error          (core_error),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .repair_enable       (repair_enable),
    .log_clear           (log_clear),
    .table_clear_request (table_clear_request),
    .spare_soft          (spare_soft),
    .spare_hard          (spare_hard),
    .log_low_threshold   (log_low_threshold),
    .log_high_threshold  (log_high_threshold),
    .table_read_request  (table_read_request),
    .table_set           (table_set),
    .table_way           (table_way),
    .table_read_ack      (lane_read_ack),
    .table_result        (lane_result),
    .table_clear_done    (lane_clear_done),
    .log_read_request    (log_read_request),
    .log_index           (log_index),
    .log_read_ack        (log_read_ack),
    .log_read_data       (log_read_data),
    .fence_ready         (fence_ready),
    .log_full            (log_full),
    .log_count           (log_count),
    .repair_busy         (repair_busy),
    .set_full            (set_full),
    .unrepairable_count  (unrepairable_count),
    .soft_repair_count   (soft_repair_count),
    .hard_repair_count   (hard_repair_count),
    .gate_enables        (gate_enables)
  );

  // ANALYSIS LANES
  ppr_analysis_lane u_lane0 (
    .clk                   (clock_analysis),
    .reset                 (core_reset),
    .analysis_enable       (analysis_enable),
    .spare_soft            (spare_soft),
    .spare_hard            (spare_hard),
    .rec_valid             (rec_valid[0]),
    .rec_data              (rec_data[0]),
    .rec_ready             (rec_ready[0]),
    .schedule_valid        (schedule_valid[0]),
    .schedule_update       (schedule_update),
    .schedule_set          (schedule_set),
    .schedule_way          (schedule_way),
    .schedule_state        (schedule_state),
    .schedule_grant        (schedule_grant[0]),
    .schedule_result_valid (schedule_result_valid[0]),
    .read_request          (table_read_request[0]),
    .read_set              (table_set),
    .read_way              (table_way),
    .read_ack              (lane_read_ack[0]),
    .result_data           (lane_result[0]),
    .clear_request         (table_clear_request),
    .clear_allowed         (scheduler_idle),
    .clear_done            (lane_clear_done[0]),
    .active                (lane_active[0]),
    .entries_pending       (entries_pending[0]),
    .unrepairable_count    (unrepairable_count[0]),
    .set_full              (set_full[0])
  );

  ppr_analysis_lane u_lane1 (
    .clk                   (clock_analysis),
    .reset                 (core_reset),
    .analysis_enable       (analysis_enable),
    .spare_soft            (spare_soft),
    .spare_hard            (spare_hard),
    .rec_valid             (rec_valid[1]),
    .rec_data              (rec_data[1]),
    .rec_ready             (rec_ready[1]),
    .schedule_valid        (schedule_valid[1]),
    .schedule_update       (schedule_update),
    .schedule_set          (schedule_set),
    .schedule_way          (schedule_way),
    .schedule_state        (schedule_state),
    .schedule_grant        (schedule_grant[1]),
    .schedule_result_valid (schedule_result_valid[1]),
    .read_request          (table_read_request[1]),
    .read_set              (table_set),
    .read_way              (table_way),
    .read_ack              (lane_read_ack[1]),
    .result_data           (lane_result[1]),
    .clear_request         (table_clear_request),
    .clear_allowed         (scheduler_idle),
    .clear_done            (lane_clear_done[1]),
    .active                (lane_active[1]),
    .entries_pending       (entries_pending[1]),
    .unrepairable_count    (unrepairable_count[1]),
    .set_full              (set_full[1])
  );

  ppr_analysis_lane u_lane2 (
    .clk                   (clock_analysis),
    .reset                 (core_reset),
    .analysis_enable       (analysis_enable),
    .spare_soft            (spare_soft),
    .spare_hard            (spare_hard),
    .rec_valid             (rec_valid[2]),
    .rec_data              (rec_data[2]),
    .rec_ready             (rec_ready[2]),
    .schedule_valid        (schedule_valid[2]),
    .schedule_update       (schedule_update),
    .schedule_set          (schedule_set),
    .schedule_way          (schedule_way),
    .schedule_state        (schedule_state),
    .schedule_grant        (schedule_grant[2]),
    .schedule_result_valid (schedule_result_valid[2]),
    .read_request          (table_read_request[2]),
    .read_set              (table_set),
    .read_way              (table_way),
    .read_ack              (lane_read_ack[2]),
    .result_data           (lane_result[2]),
    .clear_request         (table_clear_request),
    .clear_allowed         (scheduler_idle),
    .clear_done            (lane_clear_done[2]),
    .active                (lane_active[2]),
    .entries_pending       (entries_pending[2]),
    .unrepairable_count    (unrepairable_count[2]),
    .set_full              (set_full[2])
  );

  ppr_analysis_lane u_lane3 (
    .clk                   (clock_analysis),
    .reset                 (core_reset),
    .analysis_enable       (analysis_enable),
    .spare_soft            (spare_soft),
    .spare_hard            (spare_hard),
    .rec_valid             (rec_valid[3]),
    .rec_data              (rec_data[3]),
    .rec_ready             (rec_ready[3]),
    .schedule_valid        (schedule_valid[3]),
    .schedule_update       (schedule_update),
    .schedule_set          (schedule_set),
    .schedule_way          (schedule_way),
    .schedule_state        (schedule_state),
    .schedule_grant        (schedule_grant[3]),
    .schedule_result_valid (schedule_result_valid[3]),
    .read_request          (table_read_request[3]),
    .read_set              (table_set),
    .read_way              (table_way),
    .read_ack              (lane_read_ack[3]),
    .result_data           (lane_result[3]),
    .clear_request         (table_clear_request),
    .clear_allowed         (scheduler_idle),
    .clear_done            (lane_clear_done[3]),
    .active                (lane_active[3]),
    .entries_pending       (entries_pending[3]),
    .unrepairable_count    (unrepairable_count[3]),
    .set_full              (set_full[3])
  );

  // REPAIR SCHEDULER AND LOG
  ppr_repair_scheduler u_repair_scheduler (
    .clk                   (clock_analysis),
    .reset                 (core_reset),
    .repair_enable         (repair_enable),
    .table_clear_request   (table_clear_request),
    .entries_pending       (entries_pending),
    .schedule_valid        (schedule_valid),
    .schedule_update       (schedule_update),
    .schedule_set          (schedule_set),
    .schedule_way          (schedule_way),
    .schedule_state        (schedule_state),
    .schedule_grant        (schedule_grant),
    .schedule_result_valid (schedule_result_valid),
    .result_data           (lane_result),
    .rep_request           (rep_request),
    .rep_op                (rep_op),
    .rep_key               (rep_key),
    .rep_ack               (rep_ack),
    .rep_aborted           (rep_aborted),
    .rep_busy              (rep_busy),
    .log_full              (log_full),
    .log_queue_full        (log_queue_full),
    .log_push              (log_push),
    .log_entry             (log_entry),
    .idle                  (scheduler_idle),
    .repair_busy           (repair_busy),
    .soft_repair_count     (soft_repair_count),
    .hard_repair_count     (hard_repair_count)
  );

  ppr_repair_log u_repair_log (
    .clk             (clock_core),
    .clk_analysis    (clock_analysis),
    .clk_log         (clock_log),
    .reset           (core_reset),
    .analysis_enable (analysis_enable),
    .log_enable      (log_enable),
    .log_clear       (log_clear),
    .push            (log_push),
    .push_entry      (log_entry),
    .queue_full      (log_queue_full),
    .queue_count     (log_queue_count),
    .log_full        (log_full),
    .log_count       (log_count),
    .read_request    (log_read_request),
    .read_index      (log_index),
    .read_ack        (log_read_ack),
    .read_data       (log_read_data)
  );

  // CHANNEL PARTITIONS
  ppr_channel u_channel0 (
    .clk_core           (clock_core),
    .clk_core_test      (clock_test[0]),
    .clk_ch             (clock_channel[0]),
    .rst_core_n         (rst_core_n),
    .rst_ch_n           (rst_ch0_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0]),
    .host_row           (host_row[0]),
    .host_col           (host_col[0]),
    .fence_ready        (channel_fence_ready[0]),
    .dfi_row            (dfi_ch0_row),
    .dfi_col            (dfi_ch0_col),
    .dfi_wrdata         (dfi_ch0_wrdata),
    .dfi_wrdata_en      (dfi_ch0_wrdata_en),
    .tap_rddata         (tap_ch0_rddata),
    .tap_rddata_valid   (tap_ch0_rddata_valid),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[0]),
    .cfg_rdata          (cfg_rdata[0]),
    .rec_valid          (rec_valid[0]),
    .rec_data           (rec_data[0]),
    .rec_ready          (rec_ready[0]),
    .rep_request        (rep_request[0]),
    .rep_op             (rep_op),
    .rep_key            (rep_key),
    .rep_ack            (rep_ack[0]),
    .rep_aborted        (rep_aborted[0]),
    .rep_busy           (rep_busy[0]),
    .test_clock_request (test_clock_request[0]),
    .channel_clock_request (channel_clock_request[0]),
    .analysis_request   (analysis_request[0])
  );

  ppr_channel u_channel1 (
    .clk_core           (clock_core),
    .clk_core_test      (clock_test[1]),
    .clk_ch             (clock_channel[1]),
    .rst_core_n         (rst_core_n),
    .rst_ch_n           (rst_ch1_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2]),
    .host_row           (host_row[1]),
    .host_col           (host_col[1]),
    .fence_ready        (channel_fence_ready[1]),
    .dfi_row            (dfi_ch1_row),
    .dfi_col            (dfi_ch1_col),
    .dfi_wrdata         (dfi_ch1_wrdata),
    .dfi_wrdata_en      (dfi_ch1_wrdata_en),
    .tap_rddata         (tap_ch1_rddata),
    .tap_rddata_valid   (tap_ch1_rddata_valid),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[1]),
    .cfg_rdata          (cfg_rdata[1]),
    .rec_valid          (rec_valid[1]),
    .rec_data           (rec_data[1]),
    .rec_ready          (rec_ready[1]),
    .rep_request        (rep_request[1]),
    .rep_op             (rep_op),
    .rep_key            (rep_key),
    .rep_ack            (rep_ack[1]),
    .rep_aborted        (rep_aborted[1]),
    .rep_busy           (rep_busy[1]),
    .test_clock_request (test_clock_request[1]),
    .channel_clock_request (channel_clock_request[1]),
    .analysis_request   (analysis_request[1])
  );

  ppr_channel u_channel2 (
    .clk_core           (clock_core),
    .clk_core_test      (clock_test[2]),
    .clk_ch             (clock_channel[2]),
    .rst_core_n         (rst_core_n),
    .rst_ch_n           (rst_ch2_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4]),
    .host_row           (host_row[2]),
    .host_col           (host_col[2]),
    .fence_ready        (channel_fence_ready[2]),
    .dfi_row            (dfi_ch2_row),
    .dfi_col            (dfi_ch2_col),
    .dfi_wrdata         (dfi_ch2_wrdata),
    .dfi_wrdata_en      (dfi_ch2_wrdata_en),
    .tap_rddata         (tap_ch2_rddata),
    .tap_rddata_valid   (tap_ch2_rddata_valid),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[2]),
    .cfg_rdata          (cfg_rdata[2]),
    .rec_valid          (rec_valid[2]),
    .rec_data           (rec_data[2]),
    .rec_ready          (rec_ready[2]),
    .rep_request        (rep_request[2]),
    .rep_op             (rep_op),
    .rep_key            (rep_key),
    .rep_ack            (rep_ack[2]),
    .rep_aborted        (rep_aborted[2]),
    .rep_busy           (rep_busy[2]),
    .test_clock_request (test_clock_request[2]),
    .channel_clock_request (channel_clock_request[2]),
    .analysis_request   (analysis_request[2])
  );

  ppr_channel u_channel3 (
    .clk_core           (clock_core),
    .clk_core_test      (clock_test[3]),
    .clk_ch             (clock_channel[3]),
    .rst_core_n         (rst_core_n),
    .rst_ch_n           (rst_ch3_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6]),
    .host_row           (host_row[3]),
    .host_col           (host_col[3]),
    .fence_ready        (channel_fence_ready[3]),
    .dfi_row            (dfi_ch3_row),
    .dfi_col            (dfi_ch3_col),
    .dfi_wrdata         (dfi_ch3_wrdata),
    .dfi_wrdata_en      (dfi_ch3_wrdata_en),
    .tap_rddata         (tap_ch3_rddata),
    .tap_rddata_valid   (tap_ch3_rddata_valid),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[3]),
    .cfg_rdata          (cfg_rdata[3]),
    .rec_valid          (rec_valid[3]),
    .rec_data           (rec_data[3]),
    .rec_ready          (rec_ready[3]),
    .rep_request        (rep_request[3]),
    .rep_op             (rep_op),
    .rep_key            (rep_key),
    .rep_ack            (rep_ack[3]),
    .rep_aborted        (rep_aborted[3]),
    .rep_busy           (rep_busy[3]),
    .test_clock_request (test_clock_request[3]),
    .channel_clock_request (channel_clock_request[3]),
    .analysis_request   (analysis_request[3])
  );

  // TOP SCAN CHAINS
  // Chains 8 and 9 are stitched at scan insertion, and read 0 until then.
  assign scan_out[9:8] = 2'd0;

endmodule
