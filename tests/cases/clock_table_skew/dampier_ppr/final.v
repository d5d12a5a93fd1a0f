module dampier_ppr (clk_core,
    clk_ch0,
    clk_ch1,
    clk_ch2,
    clk_ch3,
    test_mode,
    request,
    host_row,
    tap_request,
    fence_ready,
    tap_valid,
    analysis_out,
    log_out);
 input clk_core;
 input clk_ch0;
 input clk_ch1;
 input clk_ch2;
 input clk_ch3;
 input test_mode;
 input request;
 input [3:0] host_row;
 input [3:0] tap_request;
 output [3:0] fence_ready;
 output [3:0] tap_valid;
 output analysis_out;
 output log_out;

 wire clk_analysis;
 wire clk_core_tree;
 wire clk_log;
 wire clk_test0;
 wire clk_test1;
 wire clk_test2;
 wire clk_test3;
 wire region_request;

 BUFx4_ASAP7_75t_L clk_core_root (.A(clk_core),
    .Y(clk_core_tree));
 DFFHQNx1_ASAP7_75t_L \u_top_clocks.request_reg  (.CLK(clk_core_tree),
    .D(request),
    .QN(region_request));
 ICGx2_ASAP7_75t_L \u_top_clocks.gate_test0.u_icg  (.CLK(clk_core_tree),
    .ENA(region_request),
    .SE(test_mode),
    .GCLK(clk_test0));
 ICGx2_ASAP7_75t_L \u_top_clocks.gate_test1.u_icg  (.CLK(clk_core_tree),
    .ENA(region_request),
    .SE(test_mode),
    .GCLK(clk_test1));
 ICGx2_ASAP7_75t_L \u_top_clocks.gate_test2.u_icg  (.CLK(clk_core_tree),
    .ENA(region_request),
    .SE(test_mode),
    .GCLK(clk_test2));
 ICGx2_ASAP7_75t_L \u_top_clocks.gate_test3.u_icg  (.CLK(clk_core_tree),
    .ENA(region_request),
    .SE(test_mode),
    .GCLK(clk_test3));
 ICGx2_ASAP7_75t_L \u_top_clocks.gate_analysis.u_icg  (.CLK(clk_core_tree),
    .ENA(region_request),
    .SE(test_mode),
    .GCLK(clk_analysis));
 DFFHQNx1_ASAP7_75t_L analysis_reg (.CLK(clk_analysis),
    .D(region_request),
    .QN(analysis_out));
 ICGx2_ASAP7_75t_L \u_top_clocks.gate_log.u_icg  (.CLK(clk_core_tree),
    .ENA(region_request),
    .SE(test_mode),
    .GCLK(clk_log));
 DFFHQNx1_ASAP7_75t_L log_reg (.CLK(clk_log),
    .D(region_request),
    .QN(log_out));
 ppr_channel u_channel0 (.clk_core(clk_core_tree),
    .clk_core_test(clk_test0),
    .clk_ch(clk_ch0),
    .test_mode(test_mode),
    .host_row(host_row[0]),
    .tap_request(tap_request[0]),
    .fence_ready(fence_ready[0]),
    .tap_valid(tap_valid[0]));
 ppr_channel u_channel1 (.clk_core(clk_core_tree),
    .clk_core_test(clk_test1),
    .clk_ch(clk_ch1),
    .test_mode(test_mode),
    .host_row(host_row[1]),
    .tap_request(tap_request[1]),
    .fence_ready(fence_ready[1]),
    .tap_valid(tap_valid[1]));
 ppr_channel u_channel2 (.clk_core(clk_core_tree),
    .clk_core_test(clk_test2),
    .clk_ch(clk_ch2),
    .test_mode(test_mode),
    .host_row(host_row[2]),
    .tap_request(tap_request[2]),
    .fence_ready(fence_ready[2]),
    .tap_valid(tap_valid[2]));
 ppr_channel u_channel3 (.clk_core(clk_core_tree),
    .clk_core_test(clk_test3),
    .clk_ch(clk_ch3),
    .test_mode(test_mode),
    .host_row(host_row[3]),
    .tap_request(tap_request[3]),
    .fence_ready(fence_ready[3]),
    .tap_valid(tap_valid[3]));
endmodule
