// Read-address store on the kit's 32 x 46 register file.
module ppr_read_address_ram (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_ram (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
