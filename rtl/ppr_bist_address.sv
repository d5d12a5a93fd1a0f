// Address counters of the BIST over pseudo channel, bank, row and column.
module ppr_bist_address (
  input  logic        clk,

  // RANGE
  input  logic        capture,
  input  logic        first_pseudo_channel,
  input  logic        last_pseudo_channel,
  input  logic [3:0]  first_bank,
  input  logic [3:0]  last_bank,
  input  logic [14:0] first_row,
  input  logic [14:0] last_row,
  input  logic [5:0]  last_column,
  input  logic        row_fast,
  input  logic        retest,
  input  logic [19:0] retest_key,

  // STEPS
  input  logic        element_start,
  input  logic        start_descending,
  input  logic        column_step,
  input  logic        row_step,

  // ADDRESS
  output logic [19:0] key,
  output logic        pseudo_channel,
  output logic [3:0]  bank,
  output logic [14:0] row,
  output logic [5:0]  column,
  output logic        column_final,
  output logic        column_last,
  output logic        row_boundary,
  output logic        element_end
);

  // Captured range
  logic        range_first_pseudo_channel;
  logic        range_last_pseudo_channel;
  logic [3:0]  range_first_bank;
  logic [3:0]  range_last_bank;
  logic [14:0] range_first_row;
  logic [14:0] range_last_row;
  logic [5:0]  range_last_column;
  logic        range_row_fast;

  // Element bounds
  logic        descending;
  logic        row_order;                 // row fastest in this element
  logic        pseudo_channel_end;
  logic [3:0]  bank_start;
  logic [3:0]  bank_end;
  logic [14:0] row_start;
  logic [14:0] row_end;
  logic [5:0]  column_start;
  logic [5:0]  column_end;

  logic        source_first_pseudo_channel;
  logic        source_last_pseudo_channel;
  logic [3:0]  source_first_bank;
  logic [3:0]  source_last_bank;
  logic [14:0] source_first_row;
  logic [14:0] source_last_row;
  logic        row_final;
  logic        bank_carry;
  logic        bank_final;
  logic        pseudo_channel_final;
  logic [14:0] row_stepped;
  logic [3:0]  bank_stepped;
  logic [5:0]  column_stepped;

  // CAPTURE
  always_ff @(posedge clk) begin
    if (capture) begin
      range_first_pseudo_channel <= first_pseudo_channel;
      range_last_pseudo_channel <= last_pseudo_channel;
      range_first_bank <= first_bank;
      range_last_bank <= last_bank;
      range_first_row <= first_row;
      range_last_row <= last_row;
      range_last_column <= last_column;
      range_row_fast <= row_fast;
    end
  end

  // ELEMENT BOUNDS
  // A retest covers the one row of its key; the top holds the key until the
  // retest is acknowledged.
  assign source_first_pseudo_channel = retest ? retest_key[19] : range_first_pseudo_channel;
  assign source_last_pseudo_channel = retest ? retest_key[19] : range_last_pseudo_channel;
  assign source_first_bank = retest ? retest_key[18:15] : range_first_bank;
  assign source_last_bank = retest ? retest_key[18:15] : range_last_bank;
  assign source_first_row = retest ? retest_key[14:0] : range_first_row;
  assign source_last_row = retest ? retest_key[14:0] : range_last_row;

  always_ff @(posedge clk) begin
    if (element_start) begin
      descending <= start_descending;
      row_order <= range_row_fast;
      if (start_descending) begin
        pseudo_channel_end <= source_first_pseudo_channel;
        bank_start <= source_last_bank;
        bank_end <= source_first_bank;
        row_start <= source_last_row;
        row_end <= source_first_row;
        column_start <= range_last_column;
        column_end <= 6'd0;
      end else begin
        pseudo_channel_end <= source_last_pseudo_channel;
        bank_start <= source_first_bank;
        bank_end <= source_last_bank;
        row_start <= source_first_row;
        row_end <= source_last_row;
        column_start <= 6'd0;
        column_end <= range_last_column;
      end
    end
  end

  // COUNTERS
  // In row order every address is a row of its own for the sequencer, while
  // the last column still marks the last read of a row.
  assign column_last = column == column_end;
  assign column_final = column_last | row_order;
  assign row_final = row == row_end;
  assign bank_carry = row_final & (column_last | ~row_order);
  assign bank_final = bank == bank_end;
  assign pseudo_channel_final = pseudo_channel == pseudo_channel_end;
  assign column_stepped = descending ? column - 6'd1 : column + 6'd1;
  assign row_stepped = descending ? row - 15'd1 : row + 15'd1;
  assign bank_stepped = descending ? bank - 4'd1 : bank + 4'd1;

  always_ff @(posedge clk) begin
    if (element_start) begin
      if (start_descending) begin
        pseudo_channel <= source_last_pseudo_channel;
        bank <= source_last_bank;
        row <= source_last_row;
        column <= range_last_column;
      end else begin
        pseudo_channel <= source_first_pseudo_channel;
        bank <= source_first_bank;
        row <= source_first_row;
        column <= 6'd0;
      end
    end else if (row_step) begin
      if (!row_order) begin
        column <= column_start;
      end else if (row_final) begin
        column <= column_last ? column_start : column_stepped;
      end
      row <= row_final ? row_start : row_stepped;
      if (bank_carry) begin
        if (bank_final) begin
          bank <= bank_start;
          if (!pseudo_channel_final) begin
            pseudo_channel <= ~pseudo_channel;
          end
        end else begin
          bank <= bank_stepped;
        end
      end
    end else if (column_step) begin
      column <= column_stepped;
    end
  end

  // The end flag describes the row just closed, which is all the sequencer
  // needs at the next row boundary.
  always_ff @(posedge clk) begin
    if (element_start) begin
      element_end <= 1'b0;
    end else if (row_step) begin
      element_end <= bank_carry & bank_final & pseudo_channel_final;
    end
  end

  // In row order a bank pass leaves rows with reads still to come, and their
  // merge entries only leave on those reads. An abort therefore waits for the
  // end of the pass, where every row visited has had its last read.
  always_ff @(posedge clk) begin
    if (element_start) begin
      row_boundary <= 1'b1;
    end else if (row_step) begin
      row_boundary <= bank_carry | ~row_order;
    end
  end

  assign key = {pseudo_channel, bank, row};

endmodule
