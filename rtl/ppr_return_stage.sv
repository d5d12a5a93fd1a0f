// One pipeline stage of the neighbouring quadrant's return bus.
module ppr_return_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  input  logic             valid_in,
  output logic [WIDTH-1:0] data_out,
  output logic             valid_out
);

  // The valid bit has no reset either, so the bus keeps flowing through a
  // clk_core reset.
  always_ff @(posedge clk) begin
    data_out <= data_in;
    valid_out <= valid_in;
  end

endmodule
