// Expected data of one burst for the March backgrounds.
module ppr_pattern (
  input  logic [2:0]   background,
  input  logic [7:0]   seed,
  input  logic [19:0]  key,
  input  logic [5:0]   column,
  input  logic         polarity,
  output logic [255:0] data
);

  localparam logic [31:0] ODD_DQ = 32'hAAAA_AAAA;

  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    localparam logic [2:0] BEAT = 3'(beat);

    logic [31:0] address_word;
    logic [31:0] shift_one;
    logic [31:0] shift_two;
    logic [31:0] random_word;
    logic [31:0] beat_word;

    // ADDRESS AND XORSHIFT
    assign address_word = {key, column, BEAT, 3'b000} ^ {4{seed}};
    assign shift_one = address_word ^ (address_word << 13);
    assign shift_two = shift_one ^ (shift_one >> 17);
    assign random_word = shift_two ^ (shift_two << 5);

    // BACKGROUND SELECT
    always_comb begin
      case (background)
        3'd1: beat_word = ODD_DQ ^ {32{BEAT[0] ^ key[0] ^ column[0]}};
        3'd2: beat_word = {32{key[0]}};
        3'd3: beat_word = ODD_DQ;
        3'd4: beat_word = address_word;
        3'd5: beat_word = random_word;
        default: beat_word = 32'd0;
      endcase
    end

    assign data[32*beat +: 32] = beat_word ^ {32{polarity}};
  end

endmodule
