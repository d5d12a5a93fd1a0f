// Reference model of Dampier-PPR for the top-level testbench.
package ppr_model_pkg;

  // SIZES
  localparam int CHANNELS = 4;
  localparam int MERGE_DEPTH = 20;
  localparam int LOG_ENTRIES = 256;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int BANKS = 32;
  localparam logic [31:0] ID_VALUE = 32'h5050_5201;

  // TOP REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SPARES = 12'h00C;
  localparam logic [11:0] REG_LOG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_LOG_COUNT = 12'h014;
  localparam logic [11:0] REG_LOG_INDEX = 12'h018;
  localparam logic [11:0] REG_LOG_DATA = 12'h01C;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h020;
  localparam logic [11:0] REG_TABLE_LOW = 12'h024;
  localparam logic [11:0] REG_TABLE_HIGH = 12'h028;
  localparam logic [11:0] REG_UNREPAIRABLE_COUNT = 12'h02C;
  localparam logic [11:0] REG_REPAIR_COUNT = 12'h030;
  localparam logic [11:0] REG_GATE_STATUS = 12'h034;
  localparam logic [11:0] REG_GATE_ACTIVITY = 12'h038;

  // CHANNEL REGISTER OFFSETS
  localparam logic [7:0] CH_CONTROL = 8'h00;
  localparam logic [7:0] CH_STATUS = 8'h04;
  localparam logic [7:0] CH_LATE_COUNT = 8'h08;
  localparam logic [7:0] CH_TIMING0 = 8'h0C;
  localparam logic [7:0] CH_TIMING1 = 8'h10;
  localparam logic [7:0] CH_TIMING2 = 8'h14;
  localparam logic [7:0] CH_PPR_TIMING = 8'h18;
  localparam logic [7:0] CH_RANGE_BANK = 8'h1C;
  localparam logic [7:0] CH_RANGE_ROW = 8'h20;
  localparam logic [7:0] CH_RANGE_COL = 8'h24;
  localparam logic [7:0] CH_PATTERN = 8'h28;
  localparam logic [7:0] CH_THRESHOLD = 8'h2C;
  localparam logic [7:0] CH_RECORD_COUNT = 8'h34;
  localparam logic [7:0] CH_MARCH0 = 8'h40;

  // FIELD BITS
  localparam int CONTROL_REPAIR_ENABLE = 0;
  localparam int CONTROL_LOG_CLEAR = 1;
  localparam int CONTROL_TABLE_CLEAR = 2;
  localparam int STATUS_LOG_FULL = 4;
  localparam int STATUS_TABLE_BUSY = 5;
  localparam int STATUS_REPAIR_BUSY = 6;
  localparam int STATUS_SET_FULL = 7;
  localparam int CHC_FENCE = 0;
  localparam int CHC_START = 1;
  localparam int CHC_ABORT = 2;
  localparam int CHC_CLEAR_ERRORS = 3;
  localparam int CHS_FENCE_READY = 0;
  localparam int CHS_OWNED = 1;
  localparam int CHS_TEST_BUSY = 2;
  localparam int CHS_TEST_DONE = 3;
  localparam int CHS_TEST_ABORTED = 4;
  localparam int CHS_LATE_COMMAND = 5;
  localparam int CHS_TAP_UNEXPECTED = 6;
  localparam int CHS_PPR_BUSY = 7;
  localparam logic [31:0] GATE_BITS = 32'h0000_0F3F;

  // COMMAND CODES
  localparam logic [2:0] ROW_NOP = 3'b111;
  localparam logic [2:0] ROW_ACT = 3'b010;
  localparam logic [2:0] ROW_ACT_SECOND = 3'b110;
  localparam logic [2:0] ROW_PRE = 3'b000;
  localparam logic [2:0] ROW_PREA = 3'b001;
  localparam logic [2:0] ROW_REF = 3'b100;
  localparam logic [2:0] ROW_REFA = 3'b101;
  localparam logic [2:0] ROW_RESERVED = 3'b011;
  localparam logic [2:0] COL_NOP = 3'b111;
  localparam logic [2:0] COL_RD = 3'b001;
  localparam logic [2:0] COL_WR = 3'b010;
  localparam logic [2:0] COL_MRS = 3'b100;
  localparam logic [4:0] MR_PPR = 5'd12;

  function automatic logic [11:0] channel_address(int channel, logic [7:0] offset);
    return 12'h100 + 12'(channel) * 12'h100 + 12'(offset);
  endfunction

  // ERRORS
  int error_count = 0;
  string first_error = "";

  // Checks call these everywhere, so they stay small and leave the work to the class.
  function automatic void fail(string message);
    ppr_model::report_error(message);
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition)
      ppr_model::report_error(message);
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // TIMING
  typedef struct {
    int trcd;
    int trp;
    int tras;
    int twr;
    int rl;
    int wl;
    int trfc;
    int trefi;
    int grace;
    int tmod;
    int tpgm_soft;
    int tpgm_hard;
  } timing_t;

  // Timing that the DRAM and PHY models obey; the registers normally hold the same values.
  timing_t physical [CHANNELS];

  // REGISTER SHADOW
  logic [31:0] top_shadow [16];
  logic [31:0] channel_shadow [CHANNELS][24];

  // TEST SETUP
  typedef struct packed {
    logic [7:0][11:0] march;
    logic first_pc;
    logic last_pc;
    logic [3:0] first_bank;
    logic [3:0] last_bank;
    logic [14:0] first_row;
    logic [14:0] last_row;
    logic [5:0] last_column;
    logic row_fast;
    logic [2:0] background;
    logic [7:0] seed;
  } setup_t;

  // Operation codes for march_element: write bit 0, polarity bit 1.
  localparam logic [1:0] OP_R0 = 2'b00;
  localparam logic [1:0] OP_W0 = 2'b01;
  localparam logic [1:0] OP_R1 = 2'b10;
  localparam logic [1:0] OP_W1 = 2'b11;

  // BIST STREAMS
  typedef enum logic [1:0] {
    STEP_ACT,
    STEP_COLUMN,
    STEP_PRE
  } step_kind_t;

  typedef struct packed {
    step_kind_t kind;
    logic write;
    logic polarity;
    logic last_read;
    logic retest;
    logic [2:0] element;
    logic [19:0] key;
    logic [5:0] column;
    logic [2:0] background;
    logic [7:0] seed;
  } step_t;

  step_t test_stream [CHANNELS][$];
  step_t retest_stream [CHANNELS][$];
  int active_stream [CHANNELS];  // 0 none, 1 test, 2 retest
  bit between_rows [CHANNELS];
  int rows_done [CHANNELS];
  bit test_loaded [CHANNELS];
  bit channel_cut [CHANNELS];  // a channel reset hit the running test or retest
  int test_order [CHANNELS];
  int retest_order [CHANNELS];
  int load_counter;

  // MERGE BUFFER
  typedef struct packed {
    logic [19:0] key;
    logic [31:0] mask;
    logic [15:0] count;
    logic retest;
  } merge_entry_t;

  merge_entry_t merge_buffer [CHANNELS][$];
  logic [63:0] pending_records [CHANNELS][$];
  logic [63:0] optional_records [CHANNELS][$];  // may reach the table while a channel reset crosses
  int partial_records [CHANNELS];

  // FAIL-ROW TABLE
  logic [63:0] table_entry [CHANNELS][SETS][WAYS];
  int soft_left [CHANNELS][BANKS];
  int hard_left [CHANNELS][BANKS];
  int unrepairable [CHANNELS];
  bit set_full;
  int records_applied [CHANNELS];
  bit touched_set [CHANNELS][SETS];
  int scan_position [CHANNELS];

  // REPAIRS
  typedef struct packed {
    logic [19:0] key;
    logic [1:0] channel;
    logic hard;
    logic aborted;
  } log_expect_t;

  log_expect_t log_expected [CHANNELS][$];
  int log_total;
  int soft_repairs;
  int hard_repairs;
  int repair_in_progress [CHANNELS];
  bit table_clear_deferred;
  int repairs_enabled;

  // LATE COMMANDS AND FLAGS
  int late_expected [CHANNELS];
  bit tap_unexpected_expected [CHANNELS];

  class ppr_model;

    static function void report_error(string message);
      if (error_count == 0)
        first_error = message;
      error_count++;
      if (error_count <= 25)
        $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    endfunction

    // Bookkeeping after an APB write of the bench: shadow registers and the model's side of W1 fields.
    static function void register_written(logic [11:0] address, logic [31:0] data, bit error, bit dropped);
      int channel;
      if (dropped)
        report_error($sformatf("APB write of %03h dropped", address));
      if (error)
        report_error($sformatf("APB write of %03h answered with pslverr", address));
      shadow_write(address, data);
      if (address == REG_CONTROL)
        repairs_enabled = int'(data[CONTROL_REPAIR_ENABLE]);
      if (address >= 12'h100 && address < 12'h500 && address[7:0] == CH_CONTROL && data[CHC_CLEAR_ERRORS]) begin
        channel = int'(address[11:8]) - 1;
        late_expected[channel] = 0;
        tap_unexpected_expected[channel] = 1'b0;
      end
    endfunction

    // Enables and clears take effect in the design before the transfer ends, so the model acts first.
    static function void register_writing(logic [11:0] address, logic [31:0] data);
      if (address == REG_CONTROL) begin
        if (data[CONTROL_REPAIR_ENABLE])
          repairs_enabled = 1;
        if (data[CONTROL_LOG_CLEAR])
          log_clear();
        if (data[CONTROL_TABLE_CLEAR])
          request_table_clear();
      end
    endfunction

    static function void register_read(logic [11:0] address, bit error, bit dropped);
      if (dropped)
        report_error($sformatf("APB read of %03h dropped", address));
      if (error)
        report_error($sformatf("APB read of %03h answered with pslverr", address));
    endfunction

    static function void register_compare(logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                                          logic [31:0] mask, string what);
      if ((data & mask) != (expected & mask))
        report_error($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address,
                               data & mask, expected & mask, mask));
    endfunction

    static function timing_t default_timing();
      timing_t timing;
      timing.trcd = 14;
      timing.trp = 14;
      timing.tras = 33;
      timing.twr = 16;
      timing.rl = 20;
      timing.wl = 8;
      timing.trfc = 372;
      timing.trefi = 4134;
      timing.grace = 8;
      timing.tmod = 15;
      timing.tpgm_soft = 1000;
      timing.tpgm_hard = 50000;
      return timing;
    endfunction

    static function timing_t short_timing();
      timing_t timing;
      timing.trcd = 3;
      timing.trp = 3;
      timing.tras = 8;
      timing.twr = 2;
      timing.rl = 6;
      timing.wl = 3;
      timing.trfc = 20;
      timing.trefi = 1500;
      timing.grace = 8;
      timing.tmod = 4;
      timing.tpgm_soft = 12;
      timing.tpgm_hard = 1;
      return timing;
    endfunction

    static function void shadow_reset_core();
      for (int index = 0; index < 16; index++)
        top_shadow[index] = '0;
      top_shadow[REG_SPARES >> 2] = 32'h0000_0005;
      top_shadow[REG_LOG_THRESHOLD >> 2] = 32'h0000_0100;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < 24; index++)
          channel_shadow[channel][index] = '0;
        channel_shadow[channel][CH_TIMING0 >> 2] = 32'h1021_0E0E;
        channel_shadow[channel][CH_TIMING1 >> 2] = 32'h0174_0814;
        channel_shadow[channel][CH_TIMING2 >> 2] = 32'h0F08_1026;
        channel_shadow[channel][CH_PPR_TIMING >> 2] = 32'hC350_03E8;
        channel_shadow[channel][CH_THRESHOLD >> 2] = 32'h0000_0802;
      end
    endfunction

    static function logic [31:0] clamp_threshold(logic [31:0] data, int high_max);
      int high;
      int low;
      logic [31:0] result;
      high = int'(data[13:8]);
      low = int'(data[5:0]);
      if (high_max == 4) begin
        high = int'(data[10:8]);
        low = int'(data[2:0]);
      end
      if (high < 1)
        high = 1;
      if (high > high_max)
        high = high_max;
      if (low > high - 1)
        low = high - 1;
      result = '0;
      result[13:8] = 6'(high);
      result[5:0] = 6'(low);
      return result;
    endfunction

    static function void shadow_write(logic [11:0] address, logic [31:0] data);
      int channel;
      int index;
      logic [31:0] value;
      if (address < 12'h100) begin
        index = int'(address[11:2]);
        case ({address[11:2], 2'b00})
          REG_CONTROL: top_shadow[index] = {31'b0, data[0]};
          REG_SPARES: top_shadow[index] = {28'b0, data[3:0]};
          REG_LOG_THRESHOLD: top_shadow[index] = clamp_threshold(data, 4);
          REG_LOG_INDEX: top_shadow[index] = {24'b0, data[7:0]};
          REG_TABLE_INDEX: top_shadow[index] = {22'b0, data[9:0]};
          default: ;
        endcase
        return;
      end
      if (address >= 12'h500)
        return;
      channel = int'(address[11:8]) - 1;
      index = int'(address[7:2]);
      if (index >= 24)
        return;
      case ({address[7:2], 2'b00})
        CH_CONTROL: channel_shadow[channel][index] = {31'b0, data[0]};
        CH_TIMING0: channel_shadow[channel][index] = data;
        CH_TIMING1: begin
          value = data & 32'h03FF_0F3F;
          if (value[11:8] < 2)
            value[11:8] = 4'd2;
          channel_shadow[channel][index] = value;
        end
        CH_TIMING2: begin
          value = data;
          if (value[23:16] < 8)
            value[23:16] = 8'd8;
          channel_shadow[channel][index] = value;
        end
        CH_PPR_TIMING: channel_shadow[channel][index] = data;
        CH_RANGE_BANK: channel_shadow[channel][index] = data & 32'h0000_0FF3;
        CH_RANGE_ROW: channel_shadow[channel][index] = data & 32'h7FFF_7FFF;
        CH_RANGE_COL: channel_shadow[channel][index] = data & 32'h0000_013F;
        CH_PATTERN: channel_shadow[channel][index] = data & 32'h0000_FF07;
        CH_THRESHOLD: channel_shadow[channel][index] = clamp_threshold(data, 32);
        default:
          if (index >= 16)
            channel_shadow[channel][index] = data & 32'h0000_0FFF;
      endcase
    endfunction

    static function logic [31:0] timing_word(int word, timing_t timing);
      case (word)
        0: return {8'(timing.twr), 8'(timing.tras), 8'(timing.trp), 8'(timing.trcd)};
        1: return {6'b0, 10'(timing.trfc), 4'b0, 4'(timing.wl), 2'b0, 6'(timing.rl)};
        2: return {8'(timing.tmod), 8'(timing.grace), 16'(timing.trefi)};
        default: return {16'(timing.tpgm_hard), 16'(timing.tpgm_soft)};
      endcase
    endfunction

    // Timing as the channel's registers hold it now.
    static function timing_t register_timing(int channel);
      timing_t timing;
      logic [31:0] word0;
      logic [31:0] word1;
      logic [31:0] word2;
      logic [31:0] word3;
      word0 = channel_shadow[channel][CH_TIMING0 >> 2];
      word1 = channel_shadow[channel][CH_TIMING1 >> 2];
      word2 = channel_shadow[channel][CH_TIMING2 >> 2];
      word3 = channel_shadow[channel][CH_PPR_TIMING >> 2];
      timing.trcd = int'(word0[7:0]);
      timing.trp = int'(word0[15:8]);
      timing.tras = int'(word0[23:16]);
      timing.twr = int'(word0[31:24]);
      timing.rl = int'(word1[5:0]);
      timing.wl = int'(word1[11:8]);
      timing.trfc = int'(word1[25:16]);
      timing.trefi = int'(word2[15:0]);
      timing.grace = int'(word2[23:16]);
      timing.tmod = int'(word2[31:24]);
      timing.tpgm_soft = int'(word3[15:0]);
      timing.tpgm_hard = int'(word3[31:16]);
      return timing;
    endfunction

    static function setup_t setup_of(int channel);
      setup_t s;
      logic [31:0] banks;
      logic [31:0] rows;
      logic [31:0] pattern_word;
      banks = channel_shadow[channel][CH_RANGE_BANK >> 2];
      rows = channel_shadow[channel][CH_RANGE_ROW >> 2];
      pattern_word = channel_shadow[channel][CH_PATTERN >> 2];
      for (int element = 0; element < 8; element++)
        s.march[element] = channel_shadow[channel][(CH_MARCH0 >> 2) + element][11:0];
      s.first_pc = banks[0];
      s.last_pc = banks[1];
      s.first_bank = banks[7:4];
      s.last_bank = banks[11:8];
      s.first_row = rows[14:0];
      s.last_row = rows[30:16];
      s.last_column = channel_shadow[channel][CH_RANGE_COL >> 2][5:0];
      s.row_fast = channel_shadow[channel][CH_RANGE_COL >> 2][8];
      s.background = pattern_word[2:0];
      s.seed = pattern_word[15:8];
      return s;
    endfunction

    // March element word: enable, descending, operation count and operations.
    static function logic [11:0] march_element(bit descending, int count, logic [7:0] operations);
      return {operations, 2'(count - 1), descending, 1'b1};
    endfunction

    // PATTERN
    static function logic [255:0] pattern(logic [2:0] background, logic [7:0] seed, logic [19:0] key,
                                             logic [5:0] column);
      logic [255:0] data;
      logic [31:0] address;
      logic [31:0] word;
      for (int beat = 0; beat < 8; beat++) begin
        address = {key, column, 3'(beat), 3'b000} ^ {4{seed}};
        case (background)
          3'd1: word = (beat[0] ^ key[0] ^ column[0]) ? 32'h5555_5555 : 32'hAAAA_AAAA;
          3'd2: word = {32{key[0]}};
          3'd3: word = 32'hAAAA_AAAA;
          3'd4: word = address;
          3'd5: word = xorshift(address);
          default: word = '0;
        endcase
        data[32*beat +: 32] = word;
      end
      return data;
    endfunction

    static function int count_rows(setup_t s, bit retest);
      if (retest)
        return 1;
      if (s.last_pc < s.first_pc || s.last_bank < s.first_bank || s.last_row < s.first_row)
        return 0;
      return (int'(s.last_pc) - int'(s.first_pc) + 1) * (int'(s.last_bank) - int'(s.first_bank) + 1) *
             (int'(s.last_row) - int'(s.first_row) + 1);
    endfunction

    static function logic [19:0] row_key(setup_t s, int index);
      int rows;
      int banks;
      int row;
      int bank;
      int pc;
      rows = int'(s.last_row) - int'(s.first_row) + 1;
      banks = int'(s.last_bank) - int'(s.first_bank) + 1;
      row = int'(s.first_row) + index % rows;
      bank = int'(s.first_bank) + (index / rows) % banks;
      pc = int'(s.first_pc) + index / (rows * banks);
      return {1'(pc), 4'(bank), 15'(row)};
    endfunction

    static function void push_step(int channel, bit retest, step_t step);
      if (retest)
        retest_stream[channel].push_back(step);
      else
        test_stream[channel].push_back(step);
    endfunction

    static function void push_row_command(int channel, setup_t s, int element, bit retest, logic [19:0] key,
                                          step_kind_t kind);
      step_t step;
      step = '0;
      step.kind = kind;
      step.retest = retest;
      step.element = 3'(element);
      step.key = key;
      step.background = s.background;
      step.seed = s.seed;
      push_step(channel, retest, step);
    endfunction

    // Operations of one element at one address. row_end marks the last column of the row.
    static function void push_operations(int channel, setup_t s, int element, bit retest, logic [19:0] key,
                                         int column, bit row_end);
      int operations;
      int last_read_operation;
      logic [1:0] operation;
      step_t step;
      operations = int'(s.march[element][3:2]) + 1;
      last_read_operation = -1;
      for (int op = 0; op < operations; op++)
        if (!s.march[element][4 + 2 * op])
          last_read_operation = op;
      step = '0;
      step.kind = STEP_COLUMN;
      step.retest = retest;
      step.element = 3'(element);
      step.key = key;
      step.column = 6'(column);
      step.background = s.background;
      step.seed = s.seed;
      for (int op = 0; op < operations; op++) begin
        operation = s.march[element][4 + 2 * op +: 2];
        step.write = operation[0];
        step.polarity = operation[1];
        step.last_read = row_end && op == last_read_operation;
        push_step(channel, retest, step);
      end
    endfunction

    // Column-fast order opens each row once per element, row-fast order every address on its own.
    static function void build_stream(int channel, setup_t s, bit retest, logic [19:0] key);
      int rows;
      int columns;
      int pass_rows;
      int addresses;
      int index;
      int column;
      int final_column;
      bit descending;
      logic [19:0] row;
      rows = count_rows(s, retest);
      if (rows == 0)
        return;
      columns = int'(s.last_column) + 1;
      pass_rows = retest ? 1 : int'(s.last_row) - int'(s.first_row) + 1;
      for (int element = 0; element < 8; element++) begin
        if (!s.march[element][0])
          break;
        descending = s.march[element][1];
        final_column = descending ? 0 : int'(s.last_column);
        if (s.row_fast) begin
          addresses = rows * columns;
          for (int visit = 0; visit < addresses; visit++) begin
            index = descending ? addresses - 1 - visit : visit;
            column = (index / pass_rows) % columns;
            row = retest ? key : row_key(s, (index / (pass_rows * columns)) * pass_rows + index % pass_rows);
            push_row_command(channel, s, element, retest, row, STEP_ACT);
            push_operations(channel, s, element, retest, row, column, column == final_column);
            push_row_command(channel, s, element, retest, row, STEP_PRE);
          end
        end else begin
          for (int visit = 0; visit < rows; visit++) begin
            row = retest ? key : row_key(s, descending ? rows - 1 - visit : visit);
            push_row_command(channel, s, element, retest, row, STEP_ACT);
            for (int position = 0; position < columns; position++) begin
              column = descending ? int'(s.last_column) - position : position;
              push_operations(channel, s, element, retest, row, column, column == final_column);
            end
            push_row_command(channel, s, element, retest, row, STEP_PRE);
          end
        end
      end
    endfunction

    static function void load_test(int channel);
      test_stream[channel].delete();
      build_stream(channel, setup_of(channel), 1'b0, '0);
      test_loaded[channel] = 1'b1;
      channel_cut[channel] = 1'b0;
      load_counter++;
      test_order[channel] = load_counter;
    endfunction

    static function void load_retest(int channel, logic [19:0] key);
      retest_stream[channel].delete();
      build_stream(channel, setup_of(channel), 1'b1, key);
      channel_cut[channel] = 1'b0;
      load_counter++;
      retest_order[channel] = load_counter;
    endfunction

    static function string step_text(step_t step);
      case (step.kind)
        STEP_ACT: return $sformatf("ACT %05h", step.key);
        STEP_PRE: return $sformatf("PRE bank %02h", step.key[19:15]);
        default: return $sformatf("%s %05h column %0d", step.write ? "WR" : "RD", step.key, step.column);
      endcase
    endfunction

    // Check one BIST command against the stream and return the step it matched.
    static function step_t bist_step(int channel, step_kind_t kind, logic [19:0] key, logic [5:0] column,
                                        bit write);
      step_t head;
      bit matched;
      head = '0;
      if (active_stream[channel] == 0) begin
        if (kind != STEP_ACT) begin
          fail($sformatf("channel %0d: BIST %s outside any row", channel,
                         kind == STEP_PRE ? "PRE" : "column command"));
          return head;
        end
        if (test_stream[channel].size() != 0 && test_stream[channel][0].key == key)
          active_stream[channel] = 1;
        else if (retest_stream[channel].size() != 0 && retest_stream[channel][0].key == key) begin
          if (test_loaded[channel] && test_stream[channel].size() != 0 && test_order[channel] < retest_order[channel])
            fail($sformatf("channel %0d: retest of %05h started before the waiting test", channel, key));
          active_stream[channel] = 2;
        end else begin
          fail($sformatf("channel %0d: ACT %05h matches no expected test or retest row (test head %s, retest head %s)",
                         channel, key,
                         test_stream[channel].size() != 0 ? step_text(test_stream[channel][0]) : "none",
                         retest_stream[channel].size() != 0 ? step_text(retest_stream[channel][0]) : "none"));
          return head;
        end
      end
      if (active_stream[channel] == 1)
        head = test_stream[channel].pop_front();
      else
        head = retest_stream[channel].pop_front();
      matched = head.kind == kind;
      if (kind == STEP_ACT)
        matched = matched && head.key == key;
      else if (kind == STEP_PRE)
        matched = matched && head.key[19:15] == key[19:15];
      else
        matched = matched && head.key == key && head.column == column && head.write == write;
      if (!matched)
        fail($sformatf("channel %0d: BIST issued %s, expected %s", channel,
                       kind == STEP_ACT ? $sformatf("ACT %05h", key) :
                       kind == STEP_PRE ? $sformatf("PRE bank %02h", key[19:15]) :
                       $sformatf("%s %05h column %0d", write ? "WR" : "RD", key, column), step_text(head)));
      if (kind == STEP_ACT)
        between_rows[channel] = 1'b0;
      if (kind == STEP_PRE) begin
        between_rows[channel] = 1'b1;
        rows_done[channel]++;
        if (active_stream[channel] == 1 && test_stream[channel].size() == 0) begin
          active_stream[channel] = 0;
        end
        if (active_stream[channel] == 2 && retest_stream[channel].size() == 0) begin
          active_stream[channel] = 0;
        end
      end
      return head;
    endfunction

    // The BIST of a reset channel closes its row and issues nothing more.
    static function void stream_close(int channel);
      between_rows[channel] = 1'b1;
      rows_done[channel]++;
      if (active_stream[channel] == 1)
        test_stream[channel].delete();
      if (active_stream[channel] == 2)
        retest_stream[channel].delete();
      active_stream[channel] = 0;
    endfunction

    // A test that ended normally must have issued its whole stream.
    static function void test_finished(int channel, bit aborted);
      if (aborted) begin
        if (!between_rows[channel] && active_stream[channel] == 1)
          fail($sformatf("channel %0d: aborted test stopped inside a row", channel));
        if (active_stream[channel] == 1)
          active_stream[channel] = 0;
        test_stream[channel].delete();
      end else if (test_stream[channel].size() != 0)
        fail($sformatf("channel %0d: test done with %0d commands not issued, next %s", channel,
                       test_stream[channel].size(), step_text(test_stream[channel][0])));
      test_loaded[channel] = 1'b0;
    endfunction

    static function logic [63:0] make_record(merge_entry_t entry, bit partial);
      logic [63:0] record;
      record[19:0] = entry.key;
      record[51:20] = entry.mask;
      record[60:52] = entry.count >= 511 ? 9'd511 : entry.count[8:0];
      record[61] = entry.retest;
      record[62] = partial;
      record[63] = entry.count >= 511;
      return record;
    endfunction

    static function void emit(int channel, merge_entry_t entry, bit partial);
      if (partial)
        partial_records[channel]++;
      pending_records[channel].push_back(make_record(entry, partial));
    endfunction

    static function void merge_burst(int channel, logic [19:0] key, logic [255:0] difference, bit last_read,
                                        bit retest);
      logic [31:0] mask;
      int count;
      int slot;
      merge_entry_t entry;
      mask = '0;
      for (int beat = 0; beat < 8; beat++)
        mask |= difference[32*beat +: 32];
      count = $countones(difference);
      slot = -1;
      for (int index = 0; index < merge_buffer[channel].size(); index++)
        if (merge_buffer[channel][index].key == key)
          slot = index;
      if (count != 0) begin
        if (slot >= 0) begin
          merge_buffer[channel][slot].mask |= mask;
          merge_buffer[channel][slot].count += 16'(count);
          if (merge_buffer[channel][slot].count > 16'd511)
            merge_buffer[channel][slot].count = 16'd511;
        end else begin
          if (merge_buffer[channel].size() == MERGE_DEPTH)
            emit(channel, merge_buffer[channel].pop_front(), 1'b1);
          entry.key = key;
          entry.mask = mask;
          entry.count = 16'(count);
          entry.retest = retest;
          merge_buffer[channel].push_back(entry);
          slot = merge_buffer[channel].size() - 1;
        end
      end
      if (last_read && slot >= 0) begin
        emit(channel, merge_buffer[channel][slot], 1'b0);
        merge_buffer[channel].delete(slot);
      end
    endfunction

    static function void count_unrepairable(int channel);
      if (unrepairable[channel] < 255)
        unrepairable[channel]++;
    endfunction

    static function void table_clear();
      logic [31:0] spares;
      spares = top_shadow[REG_SPARES >> 2];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int set = 0; set < SETS; set++) begin
          touched_set[channel][set] = 1'b0;
          for (int way = 0; way < WAYS; way++)
            table_entry[channel][set][way] = '0;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          soft_left[channel][bank] = int'(spares[1:0]);
          hard_left[channel][bank] = int'(spares[3:2]);
        end
        unrepairable[channel] = 0;
        scan_position[channel] = 0;
      end
      set_full = 1'b0;
    endfunction

    static function void apply_record(int channel, logic [63:0] record);
      int set;
      int bank;
      int hit;
      int free;
      logic [63:0] entry;
      int count;
      set = int'(record[5:0]);
      bank = int'(record[19:15]);
      hit = -1;
      free = -1;
      touched_set[channel][set] = 1'b1;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (table_entry[channel][set][way][0] && table_entry[channel][set][way][18:5] == record[19:6])
          hit = way;
        if (!table_entry[channel][set][way][0])
          free = way;
      end
      records_applied[channel]++;
      if (hit >= 0) begin
        entry = table_entry[channel][set][hit];
        entry[50:19] = entry[50:19] | record[51:20];
        count = int'(entry[59:51]) + int'(record[60:52]);
        entry[59:51] = count > 511 ? 9'd511 : 9'(count);
        if (entry[63:61] != 3'd7)
          entry[63:61] = entry[63:61] + 3'd1;
        if (record[61] && entry[2:1] == 2'd1 && !entry[3]) begin
          entry[60] = 1'b1;
          if (hard_left[channel][bank] > 0) begin
            hard_left[channel][bank]--;
            entry[3] = 1'b1;
            entry[4] = 1'b1;
          end else begin
            entry[2:1] = 2'd3;
            count_unrepairable(channel);
          end
        end
        table_entry[channel][set][hit] = entry;
      end else if (free >= 0) begin
        entry = '0;
        entry[0] = 1'b1;
        entry[18:5] = record[19:6];
        entry[50:19] = record[51:20];
        entry[59:51] = record[60:52];
        entry[63:61] = 3'd1;
        if (soft_left[channel][bank] > 0) begin
          soft_left[channel][bank]--;
          entry[3] = 1'b1;
        end else if (hard_left[channel][bank] > 0) begin
          hard_left[channel][bank]--;
          entry[3] = 1'b1;
          entry[4] = 1'b1;
        end else begin
          entry[2:1] = 2'd3;
          count_unrepairable(channel);
        end
        table_entry[channel][set][free] = entry;
      end else begin
        count_unrepairable(channel);
        set_full = 1'b1;
      end
    endfunction

    // Records leave the model when the DUT has had time to apply them.
    static function void commit(int channel);
      while (pending_records[channel].size() != 0)
        apply_record(channel, pending_records[channel].pop_front());
    endfunction

    static function void commit_all();
      for (int channel = 0; channel < CHANNELS; channel++)
        commit(channel);
    endfunction

    // A channel reset loses every record that has not reached the table.
    static function void drop_in_flight(int channel);
      optional_records[channel].delete();
      for (int index = 0; index < 2 && index < pending_records[channel].size(); index++)
        optional_records[channel].push_back(pending_records[channel][index]);
      pending_records[channel].delete();
      merge_buffer[channel].delete();
    endfunction

    // The design's record count tells how many of the optional records it applied.
    static function void resolve_optional(int channel, logic [15:0] record_count);
      int applied;
      applied = int'(record_count - 16'(records_applied[channel]));
      if (applied < 0 || applied > optional_records[channel].size())
        report_error($sformatf("channel %0d: %0d records applied across the channel reset, at most %0d were queued",
                               channel, applied, optional_records[channel].size()));
      $display("channel %0d: %0d of %0d queued records applied across the channel reset", channel, applied,
               optional_records[channel].size());
      for (int index = 0; index < applied && index < optional_records[channel].size(); index++)
        apply_record(channel, optional_records[channel][index]);
      optional_records[channel].delete();
    endfunction

    static function logic [19:0] entry_key(int set, logic [63:0] entry);
      return {entry[18:5], 6'(set)};
    endfunction

    static function int pending_total();
      int total;
      total = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int set = 0; set < SETS; set++)
          for (int way = 0; way < WAYS; way++)
            if (table_entry[channel][set][way][0] && table_entry[channel][set][way][3])
              total++;
      return total;
    endfunction

    static function int next_repair(int channel);
      for (int index = scan_position[channel]; index < SETS * WAYS; index++)
        if (table_entry[channel][index / 4][index % 4][0] && table_entry[channel][index / 4][index % 4][3])
          return index;
      for (int index = 0; index < scan_position[channel]; index++)
        if (table_entry[channel][index / 4][index % 4][0] && table_entry[channel][index / 4][index % 4][3])
          return index;
      return -1;
    endfunction

    // A PPR sequence begins with its MRS.
    static function void repair_begin(int channel);
      require(repairs_enabled != 0, $sformatf("channel %0d: PPR sequence while repairs are disabled", channel));
      require(log_total < LOG_ENTRIES, $sformatf("channel %0d: PPR sequence while the log is full", channel));
      require(!test_loaded[channel] || test_stream[channel].size() == 0,
              $sformatf("channel %0d: PPR sequence while a test runs", channel));
    endfunction

    // The PPR row ACT names the entry being repaired.
    static function void repair_activate(int channel, logic [19:0] key, bit hard);
      int index;
      logic [63:0] entry;
      commit(channel);
      index = next_repair(channel);
      repair_in_progress[channel] = -1;
      if (index < 0) begin
        fail($sformatf("channel %0d: PPR of %05h with no entry pending", channel, key));
        return;
      end
      entry = table_entry[channel][index / 4][index % 4];
      if (entry_key(index / 4, entry) != key || entry[4] != hard)
        fail($sformatf("channel %0d: %s PPR of %05h, expected %s PPR of %05h (set %0d way %0d)", channel,
                       hard ? "hard" : "soft", key, entry[4] ? "hard" : "soft", entry_key(index / 4, entry),
                       index / 4, index % 4));
      repair_in_progress[channel] = index;
    endfunction

    static function void repair_finished(int channel, logic [19:0] key, bit hard, bit aborted);
      int index;
      logic [63:0] entry;
      log_expect_t expected;
      index = repair_in_progress[channel];
      repair_in_progress[channel] = -1;
      expected.key = key;
      expected.channel = 2'(channel);
      expected.hard = hard;
      expected.aborted = aborted;
      log_expected[channel].push_back(expected);
      log_total++;
      if (!aborted) begin
        if (hard)
          hard_repairs++;
        else
          soft_repairs++;
      end
      if (index >= 0) begin
        entry = table_entry[channel][index / 4][index % 4];
        entry[3] = 1'b0;
        if (aborted)
          entry[2:1] = 2'd0;
        else
          entry[2:1] = hard ? 2'd2 : 2'd1;
        table_entry[channel][index / 4][index % 4] = entry;
        scan_position[channel] = index + 1;
      end
      if (!aborted && !hard)
        load_retest(channel, key);
      if (table_clear_deferred) begin
        table_clear_deferred = 1'b0;
        table_clear();
      end
    endfunction

    static function void request_table_clear();
      bit busy;
      busy = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (repair_in_progress[channel] >= 0)
          busy = 1'b1;
      if (busy)
        table_clear_deferred = 1'b1;
      else
        table_clear();
    endfunction

    static function void log_clear();
      for (int channel = 0; channel < CHANNELS; channel++)
        log_expected[channel].delete();
      log_total = 0;
    endfunction

    // RESETS
    static function void core_reset();
      shadow_reset_core();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        test_stream[channel].delete();
        retest_stream[channel].delete();
        active_stream[channel] = 0;
        between_rows[channel] = 1'b1;
        test_loaded[channel] = 1'b0;
        merge_buffer[channel].delete();
        pending_records[channel].delete();
        optional_records[channel].delete();
        channel_cut[channel] = 1'b0;
        records_applied[channel] = 0;
        partial_records[channel] = 0;
        repair_in_progress[channel] = -1;
        late_expected[channel] = 0;
        tap_unexpected_expected[channel] = 1'b0;
      end
      table_clear_deferred = 1'b0;
      table_clear();
      log_clear();
      soft_repairs = 0;
      hard_repairs = 0;
      repairs_enabled = 0;
    endfunction

    static function void model_init();
      core_reset();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        physical[channel] = default_timing();
        rows_done[channel] = 0;
      end
    endfunction

  endclass

endpackage
