// APB master with single transfers, dropped when its own reset asserts.
module ppr_apb_master (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import ppr_model_pkg::*;

  int timeout_cycles = 3000;
  int transfer_cycles = 0;  // clk_apb cycles from setup to the end of the last transfer that got pready

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Outputs change on the rising edge; pready is sampled on the falling edge before it.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit dropped);
    int waited;
    read_data = '0;
    error = 1'b0;
    dropped = 1'b0;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(negedge clk_apb);
      if (!rst_apb_n) begin
        dropped = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        transfer_cycles = waited + 2;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("APB %s of %03h got no pready in %0d cycles", write ? "write" : "read", address, waited));
        dropped = 1'b1;
        break;
      end
    end
    if (dropped && !rst_apb_n) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      @(posedge clk_apb);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // A read whose access phase is driven during the APB reset and held across its release. Edges are the
  // clk_apb rising edges from the release up to the one after which pready is sampled high.
  task automatic held_read(input logic [11:0] address, output int edges, output logic [31:0] read_data);
    wait (!rst_apb_n);
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    wait (rst_apb_n);
    edges = 0;
    forever begin
      @(posedge clk_apb);
      edges++;
      @(negedge clk_apb);
      if (apb_pready)
        break;
      if (edges > timeout_cycles) begin
        fail($sformatf("APB read of %03h held across the reset release got no pready", address));
        break;
      end
    end
    read_data = apb_prdata;
    @(posedge clk_apb);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

endmodule
