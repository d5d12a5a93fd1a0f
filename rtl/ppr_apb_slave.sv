// APB slave on clk_apb with a four-phase request to the core register file.
module ppr_apb_slave (
  input  logic        clk,
  input  logic        reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,  // bits 1 and 0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // BRIDGE TO CLK_CORE
  output logic        request,
  output logic [9:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  logic ack_synced;
  logic start;
  logic finish;
  logic ready;

  ppr_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // HANDSHAKE
  // A transfer starts in its access phase once the previous handshake has
  // fully returned to zero, and ends with one cycle of apb_pready.
  assign start = apb_psel && apb_penable && !request && !ready && !ack_synced && !reset;
  assign finish = request && ack_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      ready <= 1'b0;
    end else begin
      request <= start || (request && !ack_synced);
      ready <= finish;
    end
  end

  // The synchronized reset asserts at once, so the port shows no ready in the
  // cycle that the reset arrives, before the flop resets at the next edge.
  assign apb_pready = ready & ~reset;

  // HOLDING REGISTERS
  // No reset, so an APB reset in mid-transfer leaves the core side a stable
  // address and data until its access has ended.
  always_ff @(posedge clk) begin
    if (start) begin
      address <= apb_paddr[11:2];
      write <= apb_pwrite;
      write_data <= apb_pwdata;
    end
  end

  // RESPONSE
  // The core holds its answer while core_ack is high, so it is stable when
  // sampled under the synchronized acknowledge.
  always_ff @(posedge clk) begin
    if (reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (finish) begin
      apb_prdata <= core_read_data;
      apb_pslverr <= core_error;
    end
  end

endmodule
