// Return bus from the west edge to the east edge in two stages.
module ppr_return_bus (
  input  logic         clk,
  input  logic [511:0] ret_in_data,
  input  logic         ret_in_valid,
  output logic [511:0] ret_out_data,
  output logic         ret_out_valid
);

  logic [511:0] middle_data;
  logic         middle_valid;

  // The floorplan places u_stage_west near the west ports and u_stage_east
  // near the east ports, so the middle hop has the whole cycle.
  ppr_return_stage #(
    .WIDTH (512)
  ) u_stage_west (
    .clk       (clk),
    .data_in   (ret_in_data),
    .valid_in  (ret_in_valid),
    .data_out  (middle_data),
    .valid_out (middle_valid)
  );

  ppr_return_stage #(
    .WIDTH (512)
  ) u_stage_east (
    .clk       (clk),
    .data_in   (middle_data),
    .valid_in  (middle_valid),
    .data_out  (ret_out_data),
    .valid_out (ret_out_valid)
  );

endmodule
