// Channel register file behind the configuration bus.
module ppr_channel_registers (
  input  logic            clk,
  input  logic            reset,

  // CONFIGURATION BUS
  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [5:0]      cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic [31:0]     cfg_rdata,

  // STATUS
  input  logic            fence_ready,
  input  logic            owned,
  input  logic            test_busy,
  input  logic            test_done,
  input  logic            test_aborted,
  input  logic            late_command,
  input  logic            tap_unexpected_event,
  input  logic            ppr_busy,
  input  logic [15:0]     late_count,
  input  logic [15:0]     record_count,

  // CONTROL
  output logic            fence,
  output logic            test_start,
  output logic            test_abort,
  output logic            clear_errors,

  // TIMING
  output logic [7:0]      trcd,
  output logic [7:0]      trp,
  output logic [7:0]      tras,
  output logic [7:0]      twr,
  output logic [5:0]      read_latency,
  output logic [3:0]      write_latency,
  output logic [9:0]      trfc,
  output logic [15:0]     trefi,
  output logic [7:0]      grace,
  output logic [7:0]      tmod,
  output logic [15:0]     tpgm_soft,
  output logic [15:0]     tpgm_hard,

  // TEST PROGRAM
  output logic            first_pseudo_channel,
  output logic            last_pseudo_channel,
  output logic [3:0]      first_bank,
  output logic [3:0]      last_bank,
  output logic [14:0]     first_row,
  output logic [14:0]     last_row,
  output logic [5:0]      last_column,
  output logic            row_fast,
  output logic [2:0]      background,
  output logic [7:0]      seed,
  output logic [7:0][11:0] march,

  // RECORD QUEUE THRESHOLDS
  output logic [5:0]      threshold_low,
  output logic [5:0]      threshold_high
);

  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_LATE_COUNT = 6'h02;
  localparam logic [5:0] ADDRESS_TIMING0 = 6'h03;
  localparam logic [5:0] ADDRESS_TIMING1 = 6'h04;
  localparam logic [5:0] ADDRESS_TIMING2 = 6'h05;
  localparam logic [5:0] ADDRESS_PPR_TIMING = 6'h06;
  localparam logic [5:0] ADDRESS_RANGE_BANK = 6'h07;
  localparam logic [5:0] ADDRESS_RANGE_ROW = 6'h08;
  localparam logic [5:0] ADDRESS_RANGE_COLUMN = 6'h09;
  localparam logic [5:0] ADDRESS_PATTERN = 6'h0A;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h0B;
  localparam logic [5:0] ADDRESS_RECORD_COUNT = 6'h0D;
  localparam logic [5:0] ADDRESS_MARCH = 6'h10;

  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        write_strobe;
  logic        tap_unexpected;
  logic [3:0]  written_write_latency;
  logic [7:0]  written_grace;
  logic [5:0]  written_high;
  logic [5:0]  clamped_high;
  logic [5:0]  written_low;
  logic [5:0]  clamped_low;
  logic [7:0]  status_word;
  logic [31:0] read_data;

  // REQUEST STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  assign write_strobe = request_valid & request_write;

  // CLAMPING
  assign written_write_latency = request_data[11:8];
  assign written_grace = request_data[23:16];
  assign written_high = request_data[13:8];
  assign written_low = request_data[5:0];

  always_comb begin
    clamped_high = written_high;
    if (written_high == 6'd0) begin
      clamped_high = 6'd1;
    end else if (written_high > 6'd32) begin
      clamped_high = 6'd32;
    end
  end

  assign clamped_low = (written_low < clamped_high) ? written_low : clamped_high - 6'd1;

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      fence <= 1'b0;
      trcd <= 8'd14;
      trp <= 8'd14;
      tras <= 8'd33;
      twr <= 8'd16;
      read_latency <= 6'd20;
      write_latency <= 4'd8;
      trfc <= 10'd372;
      trefi <= 16'd4134;
      grace <= 8'd8;
      tmod <= 8'd15;
      tpgm_soft <= 16'd1000;
      tpgm_hard <= 16'd50000;
      first_pseudo_channel <= 1'b0;
      last_pseudo_channel <= 1'b0;
      first_bank <= 4'd0;
      last_bank <= 4'd0;
      first_row <= 15'd0;
      last_row <= 15'd0;
      last_column <= 6'd0;
      row_fast <= 1'b0;
      background <= 3'd0;
      seed <= 8'd0;
      threshold_low <= 6'd2;
      threshold_high <= 6'd8;
      march <= '0;
    end else if (write_strobe) begin
      case (request_address)
        ADDRESS_CONTROL: begin
          fence <= request_data[0];
        end
        ADDRESS_TIMING0: begin
          trcd <= request_data[7:0];
          trp <= request_data[15:8];
          tras <= request_data[23:16];
          twr <= request_data[31:24];
        end
        ADDRESS_TIMING1: begin
          read_latency <= request_data[5:0];
          write_latency <= (written_write_latency < 4'd2) ? 4'd2 : written_write_latency;
          trfc <= request_data[25:16];
        end
        ADDRESS_TIMING2: begin
          trefi <= request_data[15:0];
          grace <= (written_grace < 8'd8) ? 8'd8 : written_grace;
          tmod <= request_data[31:24];
        end
        ADDRESS_PPR_TIMING: begin
          tpgm_soft <= request_data[15:0];
          tpgm_hard <= request_data[31:16];
        end
        ADDRESS_RANGE_BANK: begin
          first_pseudo_channel <= request_data[0];
          last_pseudo_channel <= request_data[1];
          first_bank <= request_data[7:4];
          last_bank <= request_data[11:8];
        end
        ADDRESS_RANGE_ROW: begin
          first_row <= request_data[14:0];
          last_row <= request_data[30:16];
        end
        ADDRESS_RANGE_COLUMN: begin
          last_column <= request_data[5:0];
          row_fast <= request_data[8];
        end
        ADDRESS_PATTERN: begin
          background <= request_data[2:0];
          seed <= request_data[15:8];
        end
        ADDRESS_THRESHOLD: begin
          threshold_low <= clamped_low;
          threshold_high <= clamped_high;
        end
        default: begin
          if (request_address[5:3] == ADDRESS_MARCH[5:3]) begin
            march[request_address[2:0]] <= request_data[11:0];
          end
        end
      endcase
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (reset) begin
      test_start <= 1'b0;
      test_abort <= 1'b0;
      clear_errors <= 1'b0;
    end else begin
      test_start <= write_strobe & (request_address == ADDRESS_CONTROL) & request_data[1];
      test_abort <= write_strobe & (request_address == ADDRESS_CONTROL) & request_data[2];
      clear_errors <= write_strobe & (request_address == ADDRESS_CONTROL) & request_data[3];
    end
  end

  // TAP ERROR FLAG
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_unexpected <= 1'b0;
    end else if (tap_unexpected_event) begin
      tap_unexpected <= 1'b1;
    end else if (clear_errors) begin
      tap_unexpected <= 1'b0;
    end
  end

  // READ MULTIPLEXER
  assign status_word = {ppr_busy, tap_unexpected, late_command, test_aborted, test_done, test_busy, owned, fence_ready};

  always_comb begin
    read_data = 32'd0;
    case (request_address)
      ADDRESS_CONTROL: read_data = {31'd0, fence};
      ADDRESS_STATUS: read_data = {24'd0, status_word};
      ADDRESS_LATE_COUNT: read_data = {16'd0, late_count};
      ADDRESS_TIMING0: read_data = {twr, tras, trp, trcd};
      ADDRESS_TIMING1: read_data = {6'd0, trfc, 4'd0, write_latency, 2'd0, read_latency};
      ADDRESS_TIMING2: read_data = {tmod, grace, trefi};
      ADDRESS_PPR_TIMING: read_data = {tpgm_hard, tpgm_soft};
      ADDRESS_RANGE_BANK: read_data = {20'd0, last_bank, first_bank, 2'd0, last_pseudo_channel, first_pseudo_channel};
      ADDRESS_RANGE_ROW: read_data = {1'b0, last_row, 1'b0, first_row};
      ADDRESS_RANGE_COLUMN: read_data = {23'd0, row_fast, 2'd0, last_column};
      ADDRESS_PATTERN: read_data = {16'd0, seed, 5'd0, background};
      ADDRESS_THRESHOLD: read_data = {18'd0, threshold_high, 2'd0, threshold_low};
      ADDRESS_RECORD_COUNT: read_data = {16'd0, record_count};
      default: begin
        if (request_address[5:3] == ADDRESS_MARCH[5:3]) begin
          read_data = {20'd0, march[request_address[2:0]]};
        end
      end
    endcase
  end

  // ANSWER STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_data;
  end

endmodule
