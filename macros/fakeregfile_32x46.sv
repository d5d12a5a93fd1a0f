// Behavioural model of the kit's 32 x 46 two-port register file.
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic [4:0]  waddr_in,
  input  logic [4:0]  raddr_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read data is registered on rclk, as in the Liberty view. The kit model
  // drives X after an edge without a read, and so do we.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
