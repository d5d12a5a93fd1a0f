// Compare of each tap burst with its expected data, reduced to a mask and a count.
module ppr_compare (
  input  logic         clk,
  input  logic         reset,
  input  logic         armed,
  input  logic [255:0] tap_rddata,
  input  logic         tap_rddata_valid,
  input  logic         head_valid,
  input  logic [39:0]  head_entry,
  output logic         pop,
  output logic         unexpected,
  output logic         busy,
  output logic         result_valid,
  output logic [19:0]  result_key,
  output logic [31:0]  result_mask,
  output logic [8:0]   result_count,
  output logic         result_row_last,
  output logic         result_retest
);

  // PORT REGISTER
  logic [255:0] tap_data;
  logic         tap_valid;
  logic         accept;

  always_ff @(posedge clk) begin
    tap_data <= tap_rddata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
      unexpected <= 1'b0;
    end else begin
      tap_valid <= tap_rddata_valid;
      unexpected <= accept & !head_valid;
    end
  end

  assign accept = tap_valid & armed;
  assign pop = accept & head_valid;

  // EXPECTED DATA AND MISMATCH
  // A read entry holds, from bit 39 down: retest, row_last, seed[7:0],
  // background[2:0], polarity, column[5:0] and key[19:0].
  logic [255:0] expected;
  logic [255:0] mismatch;
  logic         mismatch_valid;
  logic [19:0]  mismatch_key;
  logic         mismatch_row_last;
  logic         mismatch_retest;

  ppr_pattern u_pattern (
    .background (head_entry[29:27]),
    .seed       (head_entry[37:30]),
    .key        (head_entry[19:0]),
    .column     (head_entry[25:20]),
    .polarity   (head_entry[26]),
    .data       (expected)
  );

  always_ff @(posedge clk) begin
    mismatch <= tap_data ^ expected;
    mismatch_key <= head_entry[19:0];
    mismatch_row_last <= head_entry[38];
    mismatch_retest <= head_entry[39];
  end

  // FAILING DQ AND COUNT PER DQ
  logic [3:0]  dq_ones [32];
  logic [31:0] dq_any;
  logic [3:0]  dq_count [32];
  logic [31:0] dq_mask;
  logic        dq_valid;
  logic [19:0] dq_key;
  logic        dq_row_last;
  logic        dq_retest;

  always_comb begin
    for (int dq = 0; dq < 32; dq++) begin
      dq_ones[dq] = '0;
      dq_any[dq] = 1'b0;
      for (int beat = 0; beat < 8; beat++) begin
        dq_ones[dq] = dq_ones[dq] + {3'd0, mismatch[32*beat + dq]};
        dq_any[dq] = dq_any[dq] | mismatch[32*beat + dq];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int dq = 0; dq < 32; dq++) begin
      dq_count[dq] <= dq_ones[dq];
    end
    dq_mask <= dq_any;
    dq_key <= mismatch_key;
    dq_row_last <= mismatch_row_last;
    dq_retest <= mismatch_retest;
  end

  // QUARTER SUMS
  logic [6:0]  quarter_sum [4];
  logic [6:0]  quarter_count [4];
  logic [31:0] quarter_mask;
  logic        quarter_valid;
  logic [19:0] quarter_key;
  logic        quarter_row_last;
  logic        quarter_retest;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_sum[quarter] = '0;
      for (int dq = 8*quarter; dq < 8*quarter + 8; dq++) begin
        quarter_sum[quarter] = quarter_sum[quarter] + {3'd0, dq_count[dq]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_count[quarter] <= quarter_sum[quarter];
    end
    quarter_mask <= dq_mask;
    quarter_key <= dq_key;
    quarter_row_last <= dq_row_last;
    quarter_retest <= dq_retest;
  end

  // TOTAL
  always_ff @(posedge clk) begin
    result_count <= {2'd0, quarter_count[0]} + {2'd0, quarter_count[1]} + {2'd0, quarter_count[2]} + {2'd0, quarter_count[3]};
    result_mask <= quarter_mask;
    result_key <= quarter_key;
    result_row_last <= quarter_row_last;
    result_retest <= quarter_retest;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch_valid <= 1'b0;
      dq_valid <= 1'b0;
      quarter_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      mismatch_valid <= pop;
      dq_valid <= mismatch_valid;
      quarter_valid <= dq_valid;
      result_valid <= quarter_valid;
    end
  end

  assign busy = pop | mismatch_valid | dq_valid | quarter_valid | result_valid;

endmodule
