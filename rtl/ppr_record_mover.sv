// Record FIFO head to the analysis lane, with the record counter.
module ppr_record_mover (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        head_valid,
  input  logic [63:0] head_record,
  output logic        pop,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic [15:0] record_count
);

  // HANDSHAKE
  // The FIFO head sits in the test region and the lane in the analysis
  // region, so a record moves only in a cycle in which both are clocked.
  assign rec_valid = head_valid & test_enable;
  assign rec_data = head_record;
  assign pop = rec_valid & rec_ready;

  // RECORD COUNT
  // The count follows one cycle behind the move, because rec_ready arrives
  // late in the cycle.
  logic moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      moved <= 1'b0;
      record_count <= 16'd0;
    end else begin
      moved <= pop;
      if (moved) begin
        record_count <= record_count + 16'd1;
      end
    end
  end

endmodule
