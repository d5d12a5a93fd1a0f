// North edge registers of one channel: host words in, fence_ready out.
module ppr_edge_registers (
  input  logic        clk,
  input  logic [19:0] host_row_in,
  input  logic [15:0] host_col_in,
  output logic [19:0] host_row_out,
  output logic [15:0] host_col_out,
  input  logic        fence_ready_in,
  output logic        fence_ready_out
);

  // No reset, so host words keep their fixed latency through a clk_core reset
  // and fence_ready holds while the channel is fenced.
  always_ff @(posedge clk) begin
    host_row_out <= host_row_in;
    host_col_out <= host_col_in;
    fence_ready_out <= fence_ready_in;
  end

endmodule
