module ppr_channel (clk_core,
    host_row,
    fence_ready);
 input clk_core;
 input host_row;
 output fence_ready;

 wire host_row_held;
 wire fence_next;
 wire fence_far;

 DFFHQNx1_ASAP7_75t_L host_row_reg (.CLK(clk_core),
    .D(host_row),
    .QN(host_row_held));
 INVx1_ASAP7_75t_L fence_logic (.A(host_row_held),
    .Y(fence_next));
 BUFx2_ASAP7_75t_L fence_repeater (.A(fence_next),
    .Y(fence_far));
 DFFHQNx1_ASAP7_75t_L fence_ready_reg (.CLK(clk_core),
    .D(fence_far),
    .QN(fence_ready));
endmodule
