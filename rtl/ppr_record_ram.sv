// Record store on the kit's 64 x 64 register file.
module ppr_record_ram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_ram (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
