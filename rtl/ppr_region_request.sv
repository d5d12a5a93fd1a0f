// Clock request of one gated region with two-threshold hysteresis on its input queue.
module ppr_region_request #(
  parameter int COUNT_WIDTH = 7
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   force_open,
  input  logic                   work,
  input  logic                   producer_active,
  input  logic [COUNT_WIDTH-1:0] queue_count,
  input  logic [COUNT_WIDTH-1:0] low_threshold,
  input  logic [COUNT_WIDTH-1:0] high_threshold,
  output logic                   request
);

  logic above_low;
  logic at_high;
  logic not_empty;
  logic queue_request;
  logic request_next;

  // HYSTERESIS
  // While the producer runs, the region starts at the high threshold and stops at
  // the low one. Once it is done, the queue drains to empty before the stop.
  assign above_low = queue_count > low_threshold;
  assign at_high = queue_count >= high_threshold;
  assign not_empty = queue_count != '0;
  assign queue_request = producer_active ? (request ? above_low : at_high) : not_empty;
  assign request_next = force_open | work | queue_request;

  // Held open in reset, so that synchronous resets reach the gated flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b1;
    end else begin
      request <= request_next;
    end
  end

endmodule
