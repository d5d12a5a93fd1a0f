// Clock muxes, regional gates, gate requests and reset synchronizers of the top.
module ppr_top_clocks (
  input  logic       clk_core_port,
  input  logic [3:0] clk_ch_port,
  input  logic       clk_apb_port,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_apb_n,

  // ENABLE TERMS
  input  logic [3:0] test_clock_request,
  input  logic       analysis_work,
  input  logic       log_work,
  input  logic       log_producer_active,
  input  logic [2:0] log_queue_count,
  input  logic [2:0] log_low_threshold,
  input  logic [2:0] log_high_threshold,

  // CLOCKS AND RESETS
  output logic       clk_core,
  output logic [3:0] clk_ch,
  output logic       clk_apb,
  output logic [3:0] clk_test,
  output logic       clk_analysis,
  output logic       clk_log,
  output logic       core_reset,
  output logic       apb_reset,
  output logic       analysis_enable,
  output logic       log_enable
);

  // SCAN CLOCK MUXES
  ppr_clock_mux u_mux_core (
    .clk_func (clk_core_port),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_core)
  );

  ppr_clock_mux u_mux_ch0 (
    .clk_func (clk_ch_port[0]),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_ch[0])
  );

  ppr_clock_mux u_mux_ch1 (
    .clk_func (clk_ch_port[1]),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_ch[1])
  );

  ppr_clock_mux u_mux_ch2 (
    .clk_func (clk_ch_port[2]),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_ch[2])
  );

  ppr_clock_mux u_mux_ch3 (
    .clk_func (clk_ch_port[3]),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_ch[3])
  );

  ppr_clock_mux u_mux_apb (
    .clk_func (clk_apb_port),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_apb)
  );

  // RESET SYNCHRONIZERS
  ppr_reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_out  (core_reset)
  );

  ppr_reset_sync u_reset_sync_apb (
    .clk        (clk_apb),
    .reset_in_n (rst_apb_n),
    .reset_out  (apb_reset)
  );

  // GATE REQUESTS
  // Both requests are flops on the ungated clock and are set by the
  // synchronized reset, so a reset never changes ENA while an ICG latch is open.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      analysis_enable <= 1'b1;
    end else begin
      analysis_enable <= analysis_work;
    end
  end

  ppr_region_request #(
    .COUNT_WIDTH (3)
  ) u_log_request (
    .clk             (clk_core),
    .reset           (core_reset),
    .force_open      (core_reset),
    .work            (log_work),
    .producer_active (log_producer_active),
    .queue_count     (log_queue_count),
    .low_threshold   (log_low_threshold),
    .high_threshold  (log_high_threshold),
    .request         (log_enable)
  );

  // REGIONAL GATES
  ppr_clock_gate gate_test0 (
    .clk         (clk_core),
    .enable      (test_clock_request[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_test[0])
  );

  ppr_clock_gate gate_test1 (
    .clk         (clk_core),
    .enable      (test_clock_request[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_test[1])
  );

  ppr_clock_gate gate_test2 (
    .clk         (clk_core),
    .enable      (test_clock_request[2]),
    .test_enable (test_mode),
    .gated_clk   (clk_test[2])
  );

  ppr_clock_gate gate_test3 (
    .clk         (clk_core),
    .enable      (test_clock_request[3]),
    .test_enable (test_mode),
    .gated_clk   (clk_test[3])
  );

  ppr_clock_gate gate_analysis (
    .clk         (clk_core),
    .enable      (analysis_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_analysis)
  );

  ppr_clock_gate gate_log (
    .clk         (clk_core),
    .enable      (log_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_log)
  );

endmodule
