// Top registers on clk_core and the configuration bus to the four channels.
module ppr_register_file (
  input  logic             clk,
  input  logic             reset,

  // APB BRIDGE
  input  logic             apb_request,
  input  logic [9:0]       apb_address,
  input  logic             apb_write,
  input  logic [31:0]      apb_write_data,
  output logic             core_ack,
  output logic [31:0]      core_read_data,
  output logic             core_error,

  // CONFIGURATION BUS
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  // CONTROL
  output logic             repair_enable,
  output logic             log_clear,
  output logic             table_clear_request,
  output logic [1:0]       spare_soft,
  output logic [1:0]       spare_hard,
  output logic [2:0]       log_low_threshold,
  output logic [2:0]       log_high_threshold,

  // TABLE ACCESS
  output logic [3:0]       table_read_request,
  output logic [5:0]       table_set,
  output logic [1:0]       table_way,
  input  logic [3:0]       table_read_ack,
  input  logic [3:0][63:0] table_result,
  input  logic [3:0]       table_clear_done,

  // LOG ACCESS
  output logic             log_read_request,
  output logic [7:0]       log_index,
  input  logic             log_read_ack,
  input  logic [31:0]      log_read_data,

  // STATUS
  input  logic [3:0]       fence_ready,
  input  logic             log_full,
  input  logic [8:0]       log_count,
  input  logic             repair_busy,
  input  logic [3:0]       set_full,
  input  logic [3:0][7:0]  unrepairable_count,
  input  logic [15:0]      soft_repair_count,
  input  logic [15:0]      hard_repair_count,
  input  logic [11:0]      gate_enables
);

  localparam logic [31:0] ID_VALUE = 32'h5050_5201;

  // Word offsets of the top registers
  localparam logic [5:0] OFFSET_ID = 6'd0;
  localparam logic [5:0] OFFSET_CONTROL = 6'd1;
  localparam logic [5:0] OFFSET_STATUS = 6'd2;
  localparam logic [5:0] OFFSET_SPARES = 6'd3;
  localparam logic [5:0] OFFSET_LOG_THRESHOLD = 6'd4;
  localparam logic [5:0] OFFSET_LOG_COUNT = 6'd5;
  localparam logic [5:0] OFFSET_LOG_INDEX = 6'd6;
  localparam logic [5:0] OFFSET_LOG_DATA = 6'd7;
  localparam logic [5:0] OFFSET_TABLE_INDEX = 6'd8;
  localparam logic [5:0] OFFSET_TABLE_LOW = 6'd9;
  localparam logic [5:0] OFFSET_TABLE_HIGH = 6'd10;
  localparam logic [5:0] OFFSET_UNREPAIRABLE = 6'd11;
  localparam logic [5:0] OFFSET_REPAIR_COUNT = 6'd12;
  localparam logic [5:0] OFFSET_GATE_STATUS = 6'd13;
  localparam logic [5:0] OFFSET_GATE_ACTIVITY = 6'd14;

  localparam logic [11:0] ACTIVITY_BITS = 12'hF3F;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_CHANNEL,
    ACCESS_TABLE,
    ACCESS_LOG,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;

  logic        request_synced;
  logic        access_cut;
  logic        answer;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic [3:0]  region;
  logic [5:0]  offset;
  logic [1:0]  channel;
  logic        top_space;
  logic        channel_space;
  logic        top_mapped;
  logic        channel_mapped;
  logic        execute;
  logic        top_write;
  logic        top_read;
  logic [31:0] top_read_data;
  logic [1:0]  table_channel;
  logic [63:0] table_selected;
  logic [31:0] table_high;
  logic [11:0] gate_activity;
  logic [2:0]  high_written;
  logic [2:0]  high_clamped;
  logic [2:0]  low_written;
  logic [2:0]  low_clamped;

  ppr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (apb_request),
    .data_out (request_synced)
  );

  // DECODE
  assign region = access_address[9:6];
  assign offset = access_address[5:0];
  assign channel = 2'(region - 4'd1);
  assign top_space = region == 4'd0;
  assign channel_space = region >= 4'd1 && region <= 4'd4;
  assign top_mapped = offset <= OFFSET_GATE_ACTIVITY;
  assign channel_mapped = offset <= 6'd11 || offset == 6'd13 || (offset >= 6'd16 && offset <= 6'd23);
  assign execute = access_state == ACCESS_EXECUTE;
  assign top_write = execute && top_space && access_write;
  assign top_read = execute && top_space && !access_write;

  // ACCESS SEQUENCE
  // The address and data are copied from the APB holding registers once the
  // synchronized request is seen; they are stable from then until core_ack.
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && request_synced) begin
      access_address <= apb_address;
      access_write <= apb_write;
      access_data <= apb_write_data;
    end
  end

  assign cfg_write = access_write;
  assign cfg_addr = offset;
  assign cfg_wdata = access_data;

  // An APB reset drops the request in mid-access. The access still ends
  // whole, but unanswered, so that a transfer started after the reset is
  // decoded afresh and never takes the cut access's answer.
  assign answer = request_synced && !access_cut;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      access_cut <= 1'b0;
      core_ack <= 1'b0;
      cfg_valid <= '0;
      table_read_request <= '0;
      log_read_request <= 1'b0;
    end else begin
      cfg_valid <= '0;
      if (access_state == ACCESS_IDLE) begin
        access_cut <= 1'b0;
      end else if (!request_synced) begin
        access_cut <= 1'b1;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (request_synced) begin
            access_state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (channel_space && channel_mapped) begin
            cfg_valid[channel] <= 1'b1;
            access_state <= ACCESS_CHANNEL;
          end else if (top_read && offset == OFFSET_TABLE_LOW) begin
            access_state <= ACCESS_TABLE;
          end else if (top_read && offset == OFFSET_LOG_DATA) begin
            access_state <= ACCESS_LOG;
          end else begin
            access_state <= access_state_t'(answer ? ACCESS_RESPOND : ACCESS_IDLE);
            core_ack <= answer;
          end
        end
        ACCESS_CHANNEL: begin
          if (cfg_ack[channel]) begin
            access_state <= access_state_t'(answer ? ACCESS_RESPOND : ACCESS_IDLE);
            core_ack <= answer;
          end
        end
        ACCESS_TABLE: begin
          // Wait for the lane to drop its previous acknowledge first.
          if (table_read_request == '0 && !table_read_ack[table_channel]) begin
            table_read_request[table_channel] <= 1'b1;
          end
          if (table_read_request != '0 && table_read_ack[table_channel]) begin
            table_read_request <= '0;
            access_state <= access_state_t'(answer ? ACCESS_RESPOND : ACCESS_IDLE);
            core_ack <= answer;
          end
        end
        ACCESS_LOG: begin
          if (!log_read_request && !log_read_ack) begin
            log_read_request <= 1'b1;
          end
          if (log_read_request && log_read_ack) begin
            log_read_request <= 1'b0;
            access_state <= access_state_t'(answer ? ACCESS_RESPOND : ACCESS_IDLE);
            core_ack <= answer;
          end
        end
        default: begin
          if (!request_synced) begin
            access_state <= ACCESS_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ANSWER
  // The lane result is taken in the first cycle its acknowledge is seen,
  // because the lane may load its next result two cycles later.
  always_ff @(posedge clk) begin
    if (execute) begin
      core_error <= !((top_space && top_mapped) || (channel_space && channel_mapped));
      core_read_data <= '0;
      if (top_read && top_mapped) begin
        core_read_data <= top_read_data;
      end
    end
    if (access_state == ACCESS_CHANNEL && cfg_ack[channel] && !access_write) begin
      core_read_data <= cfg_rdata[channel];
    end
    if (access_state == ACCESS_TABLE && table_read_request != '0 && table_read_ack[table_channel]) begin
      core_read_data <= table_selected[31:0];
    end
    if (access_state == ACCESS_LOG && log_read_request && log_read_ack) begin
      core_read_data <= log_read_data;
    end
  end

  // TABLE_HIGH
  assign table_selected = table_result[table_channel];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_high <= '0;
    end else if (access_state == ACCESS_TABLE && table_read_request != '0 && table_read_ack[table_channel]) begin
      table_high <= table_selected[63:32];
    end
  end

  // CONTROL AND CONFIGURATION REGISTERS
  assign high_written = access_data[10:8];
  assign low_written = access_data[2:0];
  assign high_clamped = high_written == 3'd0 ? 3'd1 : (high_written > 3'd4 ? 3'd4 : high_written);
  assign low_clamped = low_written >= high_clamped ? high_clamped - 3'd1 : low_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      repair_enable <= 1'b0;
      log_clear <= 1'b0;
      spare_soft <= 2'd1;
      spare_hard <= 2'd1;
      log_low_threshold <= 3'd0;
      log_high_threshold <= 3'd1;
      log_index <= '0;
      table_channel <= '0;
      table_set <= '0;
      table_way <= '0;
    end else begin
      log_clear <= top_write && offset == OFFSET_CONTROL && access_data[1];
      if (top_write && offset == OFFSET_CONTROL) begin
        repair_enable <= access_data[0];
      end
      if (top_write && offset == OFFSET_SPARES) begin
        spare_soft <= access_data[1:0];
        spare_hard <= access_data[3:2];
      end
      if (top_write && offset == OFFSET_LOG_THRESHOLD) begin
        log_low_threshold <= low_clamped;
        log_high_threshold <= high_clamped;
      end
      if (top_write && offset == OFFSET_LOG_INDEX) begin
        log_index <= access_data[7:0];
      end
      if (top_write && offset == OFFSET_TABLE_INDEX) begin
        table_channel <= access_data[1:0];
        table_set <= access_data[7:2];
        table_way <= access_data[9:8];
      end
    end
  end

  // TABLE CLEAR
  // Set by reset, so the tables are cleared after every clk_core reset. A
  // clear written while one is pending merges with it, because no lane takes
  // a record between the start of its clear and the fall of the request.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_clear_request <= 1'b1;
    end else if (table_clear_request) begin
      table_clear_request <= table_clear_done != 4'hF;
    end else begin
      table_clear_request <= top_write && offset == OFFSET_CONTROL && access_data[2];
    end
  end

  // GATE ACTIVITY
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_activity <= ACTIVITY_BITS;
    end else if (top_write && offset == OFFSET_GATE_ACTIVITY) begin
      gate_activity <= (gate_activity & ~access_data[11:0]) | (gate_enables & ACTIVITY_BITS);
    end else begin
      gate_activity <= gate_activity | (gate_enables & ACTIVITY_BITS);
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    top_read_data = '0;
    case (offset)
      OFFSET_ID: top_read_data = ID_VALUE;
      OFFSET_CONTROL: top_read_data[0] = repair_enable;
      OFFSET_STATUS: top_read_data[7:0] = {|set_full, repair_busy, table_clear_request, log_full, fence_ready};
      OFFSET_SPARES: top_read_data[3:0] = {spare_hard, spare_soft};
      OFFSET_LOG_THRESHOLD: top_read_data[10:0] = {log_high_threshold, 5'd0, log_low_threshold};
      OFFSET_LOG_COUNT: top_read_data[8:0] = log_count;
      OFFSET_LOG_INDEX: top_read_data[7:0] = log_index;
      OFFSET_TABLE_INDEX: top_read_data[9:0] = {table_way, table_set, table_channel};
      OFFSET_TABLE_HIGH: top_read_data = table_high;
      OFFSET_UNREPAIRABLE: top_read_data = unrepairable_count;
      OFFSET_REPAIR_COUNT: top_read_data = {hard_repair_count, soft_repair_count};
      OFFSET_GATE_STATUS: top_read_data[11:0] = gate_enables;
      OFFSET_GATE_ACTIVITY: top_read_data[11:0] = gate_activity;
      default: top_read_data = '0;
    endcase
  end

endmodule
