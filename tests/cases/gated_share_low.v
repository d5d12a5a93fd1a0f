module gated_share_low(clk_core, enable, d, q);
  input clk_core;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire clock_buffered;
  wire clock_gated;
  BUFx4_ASAP7_75t_R clock_buffer (
    .A(clk_core),
    .Y(clock_buffered)
  );
  ICGx2_ASAP7_75t_L gate (
    .CLK(clock_buffered),
    .ENA(enable),
    .SE(1'h0),
    .GCLK(clock_gated)
  );
  DFFHQNx1_ASAP7_75t_L \u_work.gated_reg  (
    .CLK(clock_gated),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_control.state_reg[0]  (
    .CLK(clock_buffered),
    .D(d[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_control.state_reg[1]  (
    .CLK(clk_core),
    .D(d[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_return_bus.u_stage_west.valid_reg  (
    .CLK(clk_core),
    .D(d[3]),
    .QN(q[3])
  );
endmodule
