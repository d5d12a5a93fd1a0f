module ppr_channel (clk_ch,
    clk_core,
    clk_core_test,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_ch;
 input clk_core;
 input clk_core_test;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_chain_0_0;
 wire scan_chain_0_1;
 wire scan_chain_1_0;
 wire scan_chain_1_open;
 wire data_0;
 wire data_1;

 SDFHx1_ASAP7_75t_L \u_core.state_reg (.CLK(clk_core),
    .D(data_0),
    .QN(scan_chain_0_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clk_core),
    .D(scan_chain_0_0),
    .Q(scan_chain_0_1));
 SDFHx1_ASAP7_75t_L \u_test.state_reg (.CLK(clk_core_test),
    .D(data_1),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(scan_chain_0_1));
 INVx1_ASAP7_75t_L data_inverter (.A(scan_chain_0_0),
    .Y(data_0));
 BUFx2_ASAP7_75t_L data_buffer (.A(scan_out[0]),
    .Y(data_1));
 SDFHx1_ASAP7_75t_L \u_channel.first_reg (.CLK(clk_ch),
    .D(data_0),
    .QN(scan_chain_1_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_channel.second_reg (.CLK(clk_ch),
    .D(data_1),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_chain_1_open));
endmodule
