// Behavioural model of the kit's 256 x 32 single-port SRAM.
module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [31:0] memory [256];

  // A write replaces the word. The kit model ORs it into the old contents,
  // which would hide a missing clear or a stale entry.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is registered on clk, as in the Liberty view. After an edge
  // without a read the output is X, so a stale read shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
