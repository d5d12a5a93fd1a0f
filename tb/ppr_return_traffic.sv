// Return bus traffic source and two-cycle latency check.
module ppr_return_traffic (
  input  logic         clk_core,
  output logic [511:0] ret_in_data,
  output logic         ret_in_valid,
  input  logic [511:0] ret_out_data,
  input  logic         ret_out_valid
);
  import ppr_model_pkg::*;

  longint samples = 0;
  logic [31:0] random_state = 32'hC0FF_EE11;
  logic [512:0] history [4];

  initial begin
    ret_in_data = '0;
    ret_in_valid = 1'b0;
    for (int index = 0; index < 4; index++)
      history[index] = '0;
  end

  always @(posedge clk_core) begin
    random_state = xorshift(random_state);
    ret_in_valid <= random_state[0];
    ret_in_data <= {ret_in_data[510:0], ret_in_data[511]} ^ {16{random_state}};
  end

  always @(negedge clk_core) begin
    samples = samples + 1;
    history[samples % 4] = {ret_in_valid, ret_in_data};
    if (samples > 4) begin
      if (ret_out_valid != history[(samples - 2) % 4][512])
        fail($sformatf("return bus valid %0b, expected %0b", ret_out_valid, history[(samples - 2) % 4][512]));
      if (ret_out_data != history[(samples - 2) % 4][511:0])
        fail("return bus data differs from ret_in two cycles earlier");
    end
  end

endmodule
