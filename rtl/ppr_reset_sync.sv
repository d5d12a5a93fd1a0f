// Reset synchronizer with asynchronous assertion and release after two edges.
module ppr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic stage_one;
  logic stage_two;

  // These two flops are the only asynchronous resets in the design.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_one <= 1'b1;
      stage_two <= 1'b1;
    end else begin
      stage_one <= 1'b0;
      stage_two <= stage_one;
    end
  end

  assign reset_out = stage_two;

endmodule
