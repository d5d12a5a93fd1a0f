// Memory controller model that drives the host command words of one channel.
module ppr_host_model #(
  parameter int CHANNEL = 0
) (
  input  logic        clk_core,
  input  logic        fence_ready,
  output logic [19:0] host_row,
  output logic [15:0] host_col
);
  import ppr_model_pkg::*;
  import ppr_bench_pkg::*;

  // STATE
  longint index = 0;
  bit fence_seen = 1'b0;
  longint fence_rise = 0;
  logic [31:0] random_state = 32'h1234_5678 ^ (32'(CHANNEL + 1) * 32'h9E37_79B9);
  bit act_second_pending = 1'b0;
  logic [19:0] act_second_word = '0;
  bit handback_pending = 1'b0;
  bit bank_open [BANKS];
  longint bank_act [BANKS];
  longint bank_pre [BANKS];
  longint bank_write [BANKS];
  longint last_refresh = 0;
  longint last_mode_register = -1000;
  bit refresh_pending = 1'b0;
  bit mode_register_allowed = 1'b0;

  initial begin
    host_row = {17'h1FFFF, ROW_NOP};
    host_col = {13'h1FFF, COL_NOP};
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      bank_act[bank] = -1000;
      bank_pre[bank] = -1000;
      bank_write[bank] = -1000;
    end
  end

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic void forget_banks(longint now);
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      bank_act[bank] = -1000;
      bank_pre[bank] = -1000;
      bank_write[bank] = -1000;
    end
    last_refresh = now;
    last_mode_register = -1000;
    refresh_pending = 1'b0;
    act_second_pending = 1'b0;
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    for (int bank = 0; bank < BANKS; bank++)
      count += int'(bank_open[bank]);
    return count;
  endfunction

  function automatic bit can_close(int bank, timing_t timing);
    return index >= bank_act[bank] + timing.tras && index >= bank_write[bank] + timing.wl + 2 + timing.twr;
  endfunction

  function automatic bit all_quiet(timing_t timing);
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_open[bank] || index < bank_pre[bank] + timing.trp)
        return 1'b0;
    return index >= last_refresh + timing.trfc && index >= last_mode_register + timing.tmod;
  endfunction

  function automatic logic [19:0] row_command(logic [2:0] code, int bank);
    logic [19:0] word;
    word = host_random_fill[CHANNEL] ? random_word()[19:0] : '1;
    word[2:0] = code;
    if (code == ROW_PRE || code == ROW_REF)
      word[7:3] = {4'(bank % 16), 1'(bank / 16)};
    return word;
  endfunction

  // GENERATOR
  always @(posedge clk_core) begin
    timing_t timing;
    logic [19:0] row;
    logic [15:0] column;
    bit commands_allowed;
    bit column_busy;
    int bank;
    int start;
    logic [14:0] row_address;
    logic [31:0] draw;

    timing = physical[CHANNEL];
    index = index + 1;

    // Fence edges as seen by the controller
    if (fence_ready && !fence_seen) begin
      fence_rise = index - 1;
      while (host_fence_script[CHANNEL].size() != 0) begin
        script_t item;
        item = host_fence_script[CHANNEL].pop_front();
        item.index = 64'(fence_rise) + item.index;
        host_script[CHANNEL].push_back(item);
      end
    end
    if (!fence_ready && fence_seen) begin
      forget_banks(index);
      handback_pending = host_handback_act[CHANNEL];
    end
    fence_seen = fence_ready;
    commands_allowed = !fence_ready || (index - fence_rise <= longint'(host_react[CHANNEL]));

    row = host_random_fill[CHANNEL] ? {random_word()[16:0], ROW_NOP} : {17'h1FFFF, ROW_NOP};
    column = host_random_fill[CHANNEL] ? {random_word()[12:0], COL_NOP} : {13'h1FFF, COL_NOP};
    column_busy = 1'b0;

    if (act_second_pending) begin
      row = act_second_word;
      act_second_pending = 1'b0;
    end else if (host_script[CHANNEL].size() != 0 && host_script[CHANNEL][0].index <= 64'(index)) begin
      script_t item;
      item = host_script[CHANNEL].pop_front();
      row = item.row;
      column = item.column;
      column_busy = 1'b1;
    end else if (handback_pending) begin
      handback_pending = 1'b0;
      bank = int'(random_word() % BANKS);
      row_address = random_word()[14:0];
      row = {row_address[11:0], 4'(bank % 16), 1'(bank / 16), ROW_ACT};
      act_second_pending = 1'b1;
      act_second_word = {14'b0, row_address[14:12], ROW_ACT_SECOND};
      bank_open[bank] = 1'b1;
      bank_act[bank] = index;
    end else if (commands_allowed) begin

      // Refresh
      if (host_mode[CHANNEL] == HOST_TRAFFIC && index - last_refresh >= longint'(host_refresh_period[CHANNEL]))
        refresh_pending = 1'b1;
      if (refresh_pending) begin
        if (all_quiet(timing)) begin
          row = row_command(ROW_REFA, 0);
          last_refresh = index;
          refresh_pending = 1'b0;
          mode_register_allowed = 1'b1;
        end else if (open_count() != 0) begin
          bit closable;
          closable = 1'b1;
          for (int index2 = 0; index2 < BANKS; index2++)
            if (bank_open[index2] && !can_close(index2, timing))
              closable = 1'b0;
          if (closable) begin
            row = row_command(ROW_PREA, 0);
            for (int index2 = 0; index2 < BANKS; index2++)
              if (bank_open[index2]) begin
                bank_open[index2] = 1'b0;
                bank_pre[index2] = index;
              end
          end
        end
      end else if (host_mode[CHANNEL] == HOST_TRAFFIC) begin
        draw = random_word();

        // Mode register write after a refresh, all banks idle
        if (mode_register_allowed && all_quiet(timing) && draw[31:30] == 2'b00) begin
          logic [4:0] mode_register;
          mode_register = 5'(1 + draw[20:16] % 11);
          column = {draw[15:8], mode_register, COL_MRS};
          column_busy = 1'b1;
          last_mode_register = index;
          mode_register_allowed = 1'b0;
        end else if (draw[2:0] < 3'd3 && open_count() < 4) begin
          bank = int'(draw[12:8]);
          if (!bank_open[bank] && index >= bank_pre[bank] + timing.trp && index >= last_refresh + timing.trfc &&
              index >= last_mode_register + timing.tmod) begin
            row_address = random_word()[14:0];
            row = {row_address[11:0], 4'(bank % 16), 1'(bank / 16), ROW_ACT};
            act_second_pending = 1'b1;
            act_second_word = {14'b0, row_address[14:12], ROW_ACT_SECOND};
            bank_open[bank] = 1'b1;
            bank_act[bank] = index;
            mode_register_allowed = 1'b0;
          end
        end else if (draw[2:0] == 3'd3) begin
          start = int'(draw[12:8]);
          for (int offset = 0; offset < BANKS; offset++) begin
            bank = (start + offset) % BANKS;
            if (bank_open[bank] && can_close(bank, timing)) begin
              row = row_command(ROW_PRE, bank);
              bank_open[bank] = 1'b0;
              bank_pre[bank] = index;
              break;
            end
          end
        end
      end else begin

        // Quiet: close what is open
        for (int index2 = 0; index2 < BANKS; index2++)
          if (bank_open[index2] && can_close(index2, timing)) begin
            row = row_command(ROW_PRE, index2);
            bank_open[index2] = 1'b0;
            bank_pre[index2] = index;
            break;
          end
      end

      // Column commands to open rows
      if (!column_busy && host_mode[CHANNEL] == HOST_TRAFFIC && !refresh_pending) begin
        draw = random_word();
        if (draw[1:0] != 2'b00) begin
          start = int'(draw[12:8]);
          for (int offset = 0; offset < BANKS; offset++) begin
            bank = (start + offset) % BANKS;
            if (bank_open[bank] && index >= bank_act[bank] + timing.trcd) begin
              bit write;
              write = draw[2] || host_writes_only[CHANNEL];
              column = {draw[31:30], draw[21:16], 4'(bank % 16), 1'(bank / 16), write ? COL_WR : COL_RD};
              if (write)
                bank_write[bank] = index;
              break;
            end
          end
        end
      end
    end

    host_row <= row;
    host_col <= column;
  end

endmodule
