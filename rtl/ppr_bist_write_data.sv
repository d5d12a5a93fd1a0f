// Write data of the BIST, driven write latency cycles after each WR word.
module ppr_bist_write_data (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_issue,
  input  logic [5:0]   column,
  input  logic         polarity,
  input  logic [19:0]  key,
  input  logic [2:0]   background,
  input  logic [7:0]   seed,
  input  logic [3:0]   write_tap,
  output logic [255:0] wrdata,
  output logic         wrdata_en
);

  localparam int STAGES = 15;

  logic [STAGES-1:0] stage_valid;
  logic [5:0]        stage_column [STAGES];
  logic [STAGES-1:0] stage_polarity;
  logic              tap_valid;
  logic [5:0]        tap_column;
  logic              tap_polarity;
  logic [255:0]      pattern_data;

  // DELAY LINE
  // Stage k holds a write k + 1 cycles after its issue, so tapping stage
  // WL - 1 through one more register puts the data WL cycles behind the WR
  // word. The row key is read live: a row is never precharged before its
  // last write data has left, and the key only moves at the precharge.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      tap_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], write_issue};
      tap_valid <= stage_valid[write_tap];
    end
  end

  always_ff @(posedge clk) begin
    stage_column[0] <= column;
    stage_polarity[0] <= polarity;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_column[stage] <= stage_column[stage-1];
      stage_polarity[stage] <= stage_polarity[stage-1];
    end
    tap_column <= stage_column[write_tap];
    tap_polarity <= stage_polarity[write_tap];
  end

  // PATTERN
  ppr_pattern u_pattern (
    .background (background),
    .seed       (seed),
    .key        (key),
    .column     (tap_column),
    .polarity   (tap_polarity),
    .data       (pattern_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      wrdata_en <= 1'b0;
    end else begin
      wrdata_en <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      wrdata <= pattern_data;
    end
  end

endmodule
