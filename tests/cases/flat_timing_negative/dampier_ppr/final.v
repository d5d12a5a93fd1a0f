module dampier_ppr (clk_core,
    host_row,
    fence_ready);
 input clk_core;
 input [3:0] host_row;
 output [3:0] fence_ready;

 wire clk_core_buffered;

 BUFx4_ASAP7_75t_L clk_core_root (.A(clk_core),
    .Y(clk_core_buffered));
 ppr_channel u_channel0 (.clk_core(clk_core_buffered),
    .host_row(host_row[0]),
    .fence_ready(fence_ready[0]));
 ppr_channel u_channel1 (.clk_core(clk_core_buffered),
    .host_row(host_row[1]),
    .fence_ready(fence_ready[1]));
 ppr_channel u_channel2 (.clk_core(clk_core_buffered),
    .host_row(host_row[2]),
    .fence_ready(fence_ready[2]));
 ppr_channel u_channel3 (.clk_core(clk_core_buffered),
    .host_row(host_row[3]),
    .fence_ready(fence_ready[3]));
endmodule
