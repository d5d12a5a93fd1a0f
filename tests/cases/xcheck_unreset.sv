// Request flop that a reset never reaches, so its output stays unknown.
module xcheck_unreset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic start,
  output logic busy,
  output logic done
);

  logic [1:0] count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      done <= 1'b0;
    end else begin
      done <= count == 2'd3;
    end
  end

  always_ff @(posedge clk_core) begin
    busy <= start | busy;
    count <= count + 2'd1;
  end

endmodule
