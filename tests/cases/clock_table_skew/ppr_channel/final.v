module ppr_channel (clk_core,
    clk_core_test,
    clk_ch,
    test_mode,
    host_row,
    tap_request,
    fence_ready,
    tap_valid);
 input clk_core;
 input clk_core_test;
 input clk_ch;
 input test_mode;
 input host_row;
 input tap_request;
 output fence_ready;
 output tap_valid;

 wire clock_request;
 wire gated_clk_ch;
 wire host_row_held;

 DFFHQNx1_ASAP7_75t_L host_row_reg (.CLK(clk_core),
    .D(host_row),
    .QN(host_row_held));
 DFFHQNx1_ASAP7_75t_L fence_ready_reg (.CLK(clk_core_test),
    .D(host_row_held),
    .QN(fence_ready));
 DFFHQNx1_ASAP7_75t_L clock_request_reg (.CLK(clk_ch),
    .D(tap_request),
    .QN(clock_request));
 ICGx2_ASAP7_75t_L \u_channel_tap.u_root_gate.u_icg  (.CLK(clk_ch),
    .ENA(clock_request),
    .SE(test_mode),
    .GCLK(gated_clk_ch));
 DFFHQNx1_ASAP7_75t_L \u_channel_tap.tap_valid_reg  (.CLK(gated_clk_ch),
    .D(clock_request),
    .QN(tap_valid));
endmodule
