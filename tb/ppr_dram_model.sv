// DRAM and PHY model of one channel, with the checks of its command path.
module ppr_dram_model #(
  parameter int CHANNEL = 0
) (
  input  logic         clk_core,
  input  logic         clk_ch,
  input  logic         rst_core_n,
  input  logic         rst_ch_n,
  input  logic [19:0]  host_row,
  input  logic [15:0]  host_col,
  input  logic [19:0]  dfi_row,
  input  logic [15:0]  dfi_col,
  input  logic [255:0] dfi_wrdata,
  input  logic         dfi_wrdata_en,
  input  logic         fence_ready,
  output logic [255:0] tap_rddata,
  output logic         tap_rddata_valid
);
  import ppr_model_pkg::*;
  import ppr_bench_pkg::*;

  typedef enum int {
    PATH_OPEN,
    PATH_GRACE,
    PATH_CLOSED
  } path_t;

  typedef enum int {
    FENCE_NONE,
    FENCE_DRAIN,
    FENCE_START,
    FENCE_OWNED,
    FENCE_RECOVERY
  } fence_t;

  typedef enum int {
    PPR_IDLE,
    PPR_MODE,
    PPR_ROW,
    PPR_CLOSED
  } ppr_t;

  typedef struct packed {
    logic [63:0] due;
    logic [19:0] key;
    logic [5:0] column;
    logic [255:0] data;
    logic [31:0] resets;
    logic optional;
  } write_t;

  typedef struct packed {
    logic [63:0] due;
    logic [255:0] data;
    logic block;
    logic [2:0] element;
    logic [19:0] key;
  } burst_t;

  // STATE
  longint now = 0;
  longint ch_cycle = 0;
  logic [19:0] row_history [8];
  logic [15:0] column_history [8];
  bit fence_previous = 1'b0;
  path_t path = PATH_OPEN;
  fence_t fence = FENCE_NONE;
  longint rise = 0;
  longint fall = 0;
  bit fall_pending = 1'b0;
  int grace = 8;
  bit row_closed = 1'b0;
  bit column_closed = 1'b0;
  bit row_act_forwarded = 1'b0;
  bit row_act_dropped = 1'b0;
  longint host_busy_until = 0;
  longint drain_prea = 0;
  longint last_keeper_refresh = 0;
  longint first_keeper_refresh = 0;
  int fence_trefi = 0;
  longint prea_gap = 0;
  bit owner_busy = 1'b0;  // the BIST or PPR sequencer used the bus since the last REFA
  longint cut_time = 0;
  int fence_refreshes = 0;
  longint last_block_prea = -1;
  bit last_block_was_prea = 1'b0;
  int recovery_stage = 0;
  longint recovery_prea = 0;
  longint recovery_mrs = 0;
  bit core_reset_previous = 1'b1;
  bit was_fenced_at_reset = 1'b0;
  int core_resets = 0;
  bit overdue_reported = 1'b0;

  // DRAM state
  bit act_pending = 1'b0;
  bit act_pending_block = 1'b0;
  logic [19:0] act_first_word = '0;
  longint act_first_index = 0;
  bit bank_open [BANKS];
  logic [14:0] bank_row [BANKS];
  longint bank_act [BANKS];
  longint bank_pre [BANKS];
  longint bank_write [BANKS];
  longint bank_refresh [BANKS];
  bit bank_ppr [BANKS];
  longint last_refa = -100000;
  longint last_mrs = -100000;
  logic [7:0] mode_ppr = '0;
  ppr_t ppr = PPR_IDLE;
  bit ppr_hard = 1'b0;
  logic [19:0] ppr_key = '0;
  longint ppr_act = 0;
  longint ppr_pre = 0;
  bit ppr_reset_seen = 1'b0;
  bit ppr_core_reset_seen = 1'b0;
  bit ppr_pgm_short = 1'b0;
  write_t write_queue [$];
  burst_t burst_queue [$];

  // Compare throughput measurement
  logic [19:0] measure_key = '0;
  longint measure_first = 0;
  longint measure_last = 0;
  int measure_count = 0;

  initial begin
    tap_rddata = '0;
    tap_rddata_valid = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_act[bank] = -100000;
      bank_pre[bank] = -100000;
      bank_write[bank] = -100000;
      bank_refresh[bank] = -100000;
      bank_ppr[bank] = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      row_history[index] = {17'h1FFFF, ROW_NOP};
      column_history[index] = {13'h1FFF, COL_NOP};
    end
  end

  function automatic string where();
    return $sformatf("channel %0d sample %0d", CHANNEL, now);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail($sformatf("%s: %s", where(), message));
  endfunction

  function automatic bit all_closed();
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_open[bank])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint latest_precharge();
    longint latest;
    latest = -100000;
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_pre[bank] > latest)
        latest = bank_pre[bank];
    return latest;
  endfunction

  function automatic void host_busy(longint finish_index);
    if (finish_index > host_busy_until)
      host_busy_until = finish_index;
  endfunction

  // Every block command after closure; the fence sequence decides which are legal.
  function automatic void block_command(string name, bit is_prea, bit is_refa, bit is_mrs_clear);
    timing_t programmed;
    programmed = ppr_model::register_timing(CHANNEL);
    if (trace)
      $display("%0.3f ns channel %0d sample %0d: block %s (fence state %0d)", $realtime / 1ns, CHANNEL, now, name, fence);
    if (!rst_core_n)
      return;
    case (fence)
      FENCE_NONE: check(1'b0, $sformatf("block issued %s while the bus is the host's", name));
      FENCE_DRAIN: begin
        check(is_prea, $sformatf("block issued %s before the drain PREA", name));
        if (is_prea) begin
          check(now >= host_busy_until,
                $sformatf("drain PREA %0d cycles before forwarded host commands finished", host_busy_until - now));
          fence = FENCE_START;
          drain_prea = now;
        end
      end
      FENCE_START: begin
        check(is_refa || (is_prea && refresh_skip_allowed[CHANNEL]),
              $sformatf("block issued %s before the first refresh of the fence", name));
        if (is_refa) begin
          check(now <= drain_prea + programmed.trp + 6, $sformatf("first REFA %0d cycles after the drain PREA", now - drain_prea));
          fence = FENCE_OWNED;
          owner_busy = 1'b0;
          first_keeper_refresh = now;
          fence_trefi = programmed.trefi;
          fence_refreshes = 0;
          last_keeper_refresh = now;
          overdue_reported = 1'b0;
          keeper_refreshes[CHANNEL]++;
        end
      end
      FENCE_OWNED: begin
        if (is_refa) begin
          check(owner_busy || now <= last_keeper_refresh + programmed.trefi + 2,
                $sformatf("REFA %0d cycles after the last one on an idle bus, tREFI %0d", now - last_keeper_refresh,
                          programmed.trefi));
          owner_busy = 1'b0;
          fence_refreshes++;
          check(now >= first_keeper_refresh + longint'(fence_refreshes) * programmed.trefi - 4,
                $sformatf("REFA number %0d of the fence %0d cycles after the first, tREFI %0d", fence_refreshes + 1,
                          now - first_keeper_refresh, programmed.trefi));
          last_keeper_refresh = now;
          overdue_reported = 1'b0;
          keeper_refreshes[CHANNEL]++;
        end
      end
      FENCE_RECOVERY: begin
        if (recovery_stage == 0) begin
          check(is_prea, $sformatf("recovery after the core reset began with %s, expected PREA", name));
          recovery_stage = 1;
          recovery_prea = now;
        end else if (recovery_stage == 1) begin
          check(is_mrs_clear, $sformatf("recovery issued %s after its PREA, expected MRS 12 = 0", name));
          if (is_mrs_clear)
            check(now >= recovery_prea + programmed.trp, "recovery MRS less than tRP after its PREA");
          recovery_stage = 2;
          recovery_mrs = now;
        end else
          check(1'b0, $sformatf("recovery issued %s after its MRS", name));
      end
      default: ;
    endcase
    if (!is_refa && !is_prea)
      owner_busy = 1'b1;
    last_block_was_prea = is_prea;
    if (is_prea)
      last_block_prea = now;
  endfunction

  // Once a channel reset has crossed and passed the output stages, the BIST may only close its open row.
  function automatic step_t bist_command(step_kind_t kind, logic [19:0] key, logic [5:0] column, bit write);
    step_t step;
    step = '0;
    if (channel_cut[CHANNEL] && now > cut_time + 6) begin
      if (kind == STEP_PRE && !between_rows[CHANNEL] && active_stream[CHANNEL] != 0)
        ppr_model::stream_close(CHANNEL);
      else
        check(1'b0, "BIST command after the channel reset took hold");
      return step;
    end
    return ppr_model::bist_step(CHANNEL, kind, key, column, write);
  endfunction

  // The keeper must own the bus once a refresh is due and every bank is closed. Refreshes fall due at a fixed
  // cadence from the first REFA of the fence, so an owner that held the bus past one due point does not move
  // the next.
  function automatic void owner_start_check(string name);
    timing_t programmed;
    longint due;
    programmed = ppr_model::register_timing(CHANNEL);
    if (fence == FENCE_OWNED) begin
      check(now <= last_keeper_refresh + programmed.trefi + 4,
            $sformatf("%s %0d cycles after the last REFA with tREFI %0d", name, now - last_keeper_refresh, programmed.trefi));
      if (programmed.trefi == fence_trefi && fence_trefi > 0) begin
        due = first_keeper_refresh + (now - first_keeper_refresh) / fence_trefi * fence_trefi;
        check(last_keeper_refresh >= due - 4 || now <= due + 4,
              $sformatf("%s %0d cycles after a refresh fell due (tREFI %0d from the REFA at sample %0d), none issued since",
                        name, now - due, fence_trefi, first_keeper_refresh));
      end
    end
  endfunction

  function automatic void do_act(logic [19:0] key, bit block, longint when);
    timing_t dram;
    int bank;
    step_t step;
    dram = physical[CHANNEL];
    bank = int'(key[19:15]);
    check(!bank_open[bank], $sformatf("ACT %05h to an open bank", key));
    check(when >= bank_pre[bank] + dram.trp, $sformatf("ACT %05h %0d cycles after PRE, tRP %0d", key,
                                                      when - bank_pre[bank], dram.trp));
    check(when >= last_refa + dram.trfc, $sformatf("ACT %05h %0d cycles after REFA, tRFC %0d", key,
                                                  when - last_refa, dram.trfc));
    check(when >= bank_refresh[bank] + dram.trfc, $sformatf("ACT %05h inside tRFC of its bank's REF", key));
    check(when >= last_mrs + dram.tmod, $sformatf("ACT %05h %0d cycles after MRS, tMOD %0d", key, when - last_mrs,
                                                 dram.tmod));
    bank_ppr[bank] = 1'b0;
    if (mode_ppr != 0) begin
      check(block, "host ACT while a mode register is in PPR mode");
      check(ppr == PPR_MODE, $sformatf("ACT %05h in PPR mode after the PPR row was activated", key));
      check(all_closed(), "PPR ACT with a bank open");
      ppr = PPR_ROW;
      ppr_key = key;
      ppr_act = when;
      bank_ppr[bank] = 1'b1;
      if (block && fence != FENCE_NONE)
        block_command("PPR ACT", 1'b0, 1'b0, 1'b0);
      ppr_model::repair_activate(CHANNEL, key, ppr_hard);
    end else if (block && !rst_core_n) begin
      block_command($sformatf("ACT %05h", key), 1'b0, 1'b0, 1'b0);
    end else if (block) begin
      block_command($sformatf("ACT %05h", key), 1'b0, 1'b0, 1'b0);
      owner_start_check($sformatf("ACT %05h", key));
      if (first_block_act_index[CHANNEL] == 0)
        first_block_act_index[CHANNEL] = when;
      step = bist_command(STEP_ACT, key, '0, 1'b0);
    end else
      host_busy(when + ppr_model::register_timing(CHANNEL).tras);
    bank_open[bank] = 1'b1;
    bank_row[bank] = key[14:0];
    bank_act[bank] = when;
  endfunction

  function automatic void precharge_bank(int bank, bit block, string name);
    timing_t dram;
    int program_cycles;
    dram = physical[CHANNEL];
    if (!bank_open[bank])
      return;
    if (bank_ppr[bank]) begin
      program_cycles = ppr_hard ? 4096 * dram.tpgm_hard : dram.tpgm_soft;
      if (now < bank_act[bank] + program_cycles) begin
        ppr_pgm_short = 1'b1;
        check(ppr_reset_seen, $sformatf("%s %0d cycles after the PPR ACT, tPGM %0d", name, now - bank_act[bank],
                                        program_cycles));
      end
    end else
      check(now >= bank_act[bank] + dram.tras, $sformatf("%s of bank %02h %0d cycles after ACT, tRAS %0d", name, bank,
                                                    now - bank_act[bank], dram.tras));
    check(now >= bank_write[bank] + dram.wl + 2 + dram.twr, $sformatf("%s of bank %02h %0d cycles after WR, write recovery %0d",
                                                              name, bank, now - bank_write[bank], dram.wl + 2 + dram.twr));
    bank_open[bank] = 1'b0;
    bank_pre[bank] = now;
  endfunction

  function automatic void common_timing(string name);
    timing_t dram;
    dram = physical[CHANNEL];
    check(now >= last_refa + dram.trfc, $sformatf("%s %0d cycles after REFA, tRFC %0d", name, now - last_refa, dram.trfc));
    check(now >= last_mrs + dram.tmod, $sformatf("%s %0d cycles after MRS, tMOD %0d", name, now - last_mrs, dram.tmod));
  endfunction

  function automatic void process_row(logic [19:0] word, bit block);
    int bank;
    timing_t dram;
    step_t step;
    dram = physical[CHANNEL];
    if (act_pending) begin
      check(block == act_pending_block, "ACT split between host and block words");
      act_pending = 1'b0;
      do_act({act_first_word[3], act_first_word[7:4], word[5:3], act_first_word[19:8]}, act_pending_block,
             act_first_index);
      return;
    end
    bank = int'({word[3], word[7:4]});
    case (word[2:0])
      ROW_ACT: begin
        act_pending = 1'b1;
        act_pending_block = block;
        act_first_word = word;
        act_first_index = now;
      end
      ROW_PRE: begin
        common_timing("PRE");
        if (bank_ppr[bank] && ppr == PPR_ROW) begin
          check(block, "host PRE of the PPR row");
          precharge_bank(bank, block, "PPR PRE");
          ppr = PPR_CLOSED;
          ppr_pre = now;
          if (fence != FENCE_NONE)
            block_command("PPR PRE", 1'b0, 1'b0, 1'b0);
        end else begin
          check(mode_ppr == 0 || !block || ppr_reset_seen, "PRE of another bank during a PPR sequence");
          if (block) begin
            block_command("PRE", 1'b0, 1'b0, 1'b0);
            if (rst_core_n)
              step = bist_command(STEP_PRE, {word[3], word[7:4], bank_row[bank]}, '0, 1'b0);
          end else
            host_busy(now + ppr_model::register_timing(CHANNEL).trp);
          precharge_bank(bank, block, "PRE");
        end
      end
      ROW_PREA: begin
        common_timing("PREA");
        if (block)
          prea_gap = now - latest_precharge();
        if (ppr == PPR_ROW) begin
          check(ppr_reset_seen, "PREA closed the PPR row");
          ppr = PPR_CLOSED;
          ppr_pre = now;
        end
        for (int index = 0; index < BANKS; index++)
          precharge_bank(index, block, "PREA");
        for (int index = 0; index < BANKS; index++)
          bank_pre[index] = now;
        if (block)
          block_command("PREA", 1'b1, 1'b0, 1'b0);
        else
          host_busy(now + ppr_model::register_timing(CHANNEL).trp);
      end
      ROW_REF: begin
        common_timing("REF");
        check(!bank_open[bank], "REF to an open bank");
        check(now >= bank_pre[bank] + dram.trp, "REF inside tRP");
        check(mode_ppr == 0, "REF in PPR mode");
        bank_refresh[bank] = now;
        if (block)
          block_command("REF", 1'b0, 1'b0, 1'b0);
        else
          host_busy(now + ppr_model::register_timing(CHANNEL).trfc);
      end
      ROW_REFA: begin
        common_timing("REFA");
        check(all_closed(), "REFA with a bank open");
        check(now >= latest_precharge() + dram.trp, $sformatf("REFA %0d cycles after a precharge, tRP %0d",
                                                         now - latest_precharge(), dram.trp));
        check(mode_ppr == 0, "REFA in PPR mode");
        last_refa = now;
        if (block)
          block_command("REFA", 1'b0, 1'b1, 1'b0);
        else
          host_busy(now + ppr_model::register_timing(CHANNEL).trfc);
      end
      ROW_ACT_SECOND: check(1'b0, $sformatf("%s row word %05h carries the second ACT code alone",
                                            block ? "block" : "host", word));
      default: ;
    endcase
  endfunction

  function automatic void process_column(logic [15:0] word, bit block);
    int bank;
    logic [19:0] key;
    logic [5:0] column;
    step_t step;
    timing_t dram;
    timing_t programmed;
    write_t write_item;
    burst_t burst;
    logic [255:0] expected;
    logic [255:0] returned;
    logic [4:0] mode_register;
    logic [7:0] value;
    dram = physical[CHANNEL];
    programmed = ppr_model::register_timing(CHANNEL);
    bank = int'({word[3], word[7:4]});
    column = word[13:8];
    case (word[2:0])
      COL_RD, COL_WR: begin
        key = {word[3], word[7:4], bank_row[bank]};
        check(bank_open[bank], $sformatf("%s to closed bank %02h", word[2:0] == COL_WR ? "WR" : "RD", bank));
        check(now >= bank_act[bank] + dram.trcd, $sformatf("column command %0d cycles after ACT, tRCD %0d",
                                                      now - bank_act[bank], dram.trcd));
        check(mode_ppr == 0, "column command in PPR mode");
        common_timing("column command");
        if (word[2:0] == COL_WR)
          bank_write[bank] = now;
        if (block && !rst_core_n) begin

          // Commands still leaving while the core reset takes hold; their data may never come.
          block_command(word[2:0] == COL_WR ? "WR" : "RD", 1'b0, 1'b0, 1'b0);
          if (word[2:0] == COL_WR) begin
            write_item = '0;
            write_item.due = 64'(now + programmed.wl);
            write_item.key = key;
            write_item.column = column;
            write_item.optional = 1'b1;
            write_queue.push_back(write_item);
          end else begin
            burst = '0;
            burst.due = 64'(ch_cycle + dram.rl);
            burst.data = ppr_bench::read_cell(CHANNEL, key, column);
            burst.key = key;
            burst_queue.push_back(burst);
          end
        end else if (block) begin
          block_command(word[2:0] == COL_WR ? "WR" : "RD", 1'b0, 1'b0, 1'b0);
          step = bist_command(STEP_COLUMN, key, column, word[2:0] == COL_WR);
          expected = ppr_model::pattern(step.background, step.seed, key, column) ^ {256{step.polarity}};
          if (word[2:0] == COL_WR) begin
            write_item.due = 64'(now + programmed.wl);
            write_item.key = key;
            write_item.column = column;
            write_item.data = expected;
            write_item.resets = 32'(core_resets);
            write_item.optional = 1'b0;
            write_queue.push_back(write_item);
          end else begin
            returned = ppr_bench::read_cell(CHANNEL, key, column);
            if (!channel_cut[CHANNEL])
              ppr_model::merge_burst(CHANNEL, key, returned ^ expected, step.last_read, step.retest);
            burst.due = 64'(ch_cycle + dram.rl);
            burst.data = returned;
            burst.block = 1'b1;
            burst.element = step.element;
            burst.key = key;
            burst_queue.push_back(burst);
          end
        end else begin
          if (word[2:0] == COL_WR)
            host_busy(now + programmed.wl + 2 + programmed.twr);
          else begin
            host_busy(now + programmed.rl + 2);
            burst.due = 64'(ch_cycle + dram.rl);
            burst.data = {8{xorshift(32'(now) ^ 32'hA5A5_0000)}};
            burst.block = 1'b0;
            burst.element = '0;
            burst.key = key;
            burst_queue.push_back(burst);
          end
        end
      end
      COL_MRS: begin
        mode_register = word[7:3];
        value = word[15:8];
        check(all_closed(), $sformatf("MRS %0d with a bank open", mode_register));
        check(now >= latest_precharge() + dram.trp, "MRS inside tRP");
        common_timing("MRS");
        last_mrs = now;
        if (!block)
          host_busy(now + programmed.tmod);
        if (mode_register == MR_PPR) begin
          check(block, "host MRS to mode register 12");
          if (value == 8'd1 || value == 8'd2) begin
            check(mode_ppr == 0, "PPR mode entered twice");
            if (block && fence != FENCE_NONE)
              block_command("MRS 12", 1'b0, 1'b0, 1'b0);
            owner_start_check("PPR MRS");
            ppr_model::repair_begin(CHANNEL);
            ppr = PPR_MODE;
            ppr_hard = value == 8'd2;
            ppr_reset_seen = 1'b0;
            ppr_core_reset_seen = 1'b0;
            ppr_pgm_short = 1'b0;
            ppr_started[CHANNEL]++;
            ppr_active[CHANNEL] = 1'b1;
          end else if (value == 8'd0) begin
            if (block && fence != FENCE_NONE)
              block_command("MRS 12 = 0", 1'b0, 1'b0, 1'b1);
            if (ppr == PPR_CLOSED && !ppr_pgm_short) begin
              ppr_bench::repair_row(CHANNEL, ppr_key, ppr_hard);
              if (!ppr_core_reset_seen)
                ppr_model::repair_finished(CHANNEL, ppr_key, ppr_hard, 1'b0);
            end else if (ppr != PPR_IDLE) begin
              check(ppr_reset_seen, "PPR sequence ended early without a reset");
              if (!ppr_core_reset_seen && ppr != PPR_MODE)
                ppr_model::repair_finished(CHANNEL, ppr_key, ppr_hard, 1'b1);
            end
            ppr = PPR_IDLE;
            ppr_active[CHANNEL] = 1'b0;
          end else
            check(1'b0, $sformatf("MRS 12 with value %0d", value));
          mode_ppr = value;
        end else if (block && fence != FENCE_NONE)
          block_command($sformatf("MRS %0d", mode_register), 1'b0, 1'b0, 1'b0);
      end
      default: ;
    endcase
  endfunction

  function automatic bit row_is_command(logic [19:0] word);
    return word[2:0] != ROW_NOP && word[2:0] != ROW_RESERVED;
  endfunction

  function automatic bit column_is_command(logic [15:0] word);
    return word[2:0] == COL_RD || word[2:0] == COL_WR || word[2:0] == COL_MRS;
  endfunction

  function automatic void late_row(logic [19:0] word);
    if (row_act_dropped) begin
      row_act_dropped = 1'b0;
      return;
    end
    if (word[2:0] == ROW_ACT) begin
      row_act_dropped = 1'b1;
      late_expected[CHANNEL]++;
    end else if (row_is_command(word))
      late_expected[CHANNEL]++;
  endfunction

  function automatic void late_column(logic [15:0] word);
    if (column_is_command(word))
      late_expected[CHANNEL]++;
  endfunction

  // Hand-back: the bus must be safe for an ACT in the next cycle.
  function automatic void handback_check();
    timing_t programmed;
    timing_t dram;
    programmed = ppr_model::register_timing(CHANNEL);
    dram = physical[CHANNEL];
    check(fence == FENCE_OWNED || fence == FENCE_RECOVERY ||
              (fence == FENCE_START && refresh_skip_allowed[CHANNEL] && last_block_prea > drain_prea),
          $sformatf("fence_ready fell before the fence was owned (state %0d)", fence));
    check(all_closed(), "fence_ready fell with a bank open");
    check(mode_ppr == 0, "fence_ready fell in PPR mode");
    check(act_pending == 1'b0, "fence_ready fell inside an ACT");
    check(now >= last_refa + dram.trfc, $sformatf("fence_ready fell %0d cycles after REFA, tRFC %0d", now - last_refa,
                                              dram.trfc));
    check(now >= last_mrs + dram.tmod, $sformatf("fence_ready fell %0d cycles after MRS, tMOD %0d", now - last_mrs,
                                             dram.tmod));
    check(now >= latest_precharge() + dram.trp, $sformatf("fence_ready fell %0d cycles after a precharge, tRP %0d",
                                                     now - latest_precharge(), dram.trp));
    if (fence == FENCE_RECOVERY) begin
      check(recovery_stage == 2, "fence_ready fell before the recovery sequence ended");
      check(now >= recovery_mrs + programmed.tmod, "fence_ready fell inside tMOD of the recovery MRS");
    end else begin
      check(last_block_was_prea, "the last block command before hand-back was not PREA");
      check(prea_gap >= programmed.trp, $sformatf("hand-back PREA %0d cycles after a precharge, tRP %0d", prea_gap,
                                                  programmed.trp));
      check(now >= last_block_prea + programmed.trp, $sformatf("fence_ready fell %0d cycles after the hand-back PREA, tRP %0d",
                                                    now - last_block_prea, programmed.trp));
    end
    check(between_rows[CHANNEL] || active_stream[CHANNEL] == 0, "fence_ready fell inside a BIST row");
    fence = FENCE_NONE;
    fence_fall_time[CHANNEL] = $realtime;
  endfunction

  function automatic void open_grace(int cycles);
    path = PATH_GRACE;
    grace = cycles;
    row_closed = 1'b0;
    column_closed = 1'b0;
    row_act_forwarded = 1'b0;
  endfunction

  // MONITOR
  always @(negedge clk_core) begin
    logic [19:0] host_row_then;
    logic [15:0] host_col_then;
    longint host_index;
    timing_t programmed;
    bit forward_row;
    bit forward_column;

    now = now + 1;
    sample_index[CHANNEL] = now;
    row_history[now % 8] = host_row;
    column_history[now % 8] = host_col;
    host_row_then = row_history[(now - 3) % 8];
    host_col_then = column_history[(now - 3) % 8];
    host_index = now - 3;

    if (!rst_core_n && core_reset_previous) begin
      core_resets++;
      was_fenced_at_reset = fence != FENCE_NONE || path != PATH_OPEN;
      if (ppr != PPR_IDLE) begin
        ppr_reset_seen = 1'b1;
        ppr_core_reset_seen = 1'b1;
      end
    end
    if (rst_core_n && !core_reset_previous && was_fenced_at_reset) begin
      fence = FENCE_RECOVERY;
      recovery_stage = 0;
      path = PATH_CLOSED;
    end
    core_reset_previous = rst_core_n;
    if (!rst_ch_n && ppr != PPR_IDLE)
      ppr_reset_seen = 1'b1;
    if (!rst_ch_n && !channel_cut[CHANNEL] && (active_stream[CHANNEL] != 0 || test_loaded[CHANNEL])) begin
      channel_cut[CHANNEL] = 1'b1;
      cut_time = now;
    end

    if (checks_enabled && now > 4) begin
      programmed = ppr_model::register_timing(CHANNEL);

      // Fence edges
      if (trace && fence_ready != fence_previous)
        $display("%0.3f ns channel %0d sample %0d: fence_ready %0b", $realtime / 1ns, CHANNEL, now, fence_ready);
      if (fence_ready && !fence_previous) begin
        check(fall == 0 || now - fall >= 3, $sformatf("fence_ready low for %0d cycles only", now - fall));
        rise = now;
        fence_rise_index[CHANNEL] = now;
        if (path == PATH_OPEN)
          open_grace(programmed.grace);
      end
      if (!fence_ready && fence_previous) begin
        fall = now;
        if (path == PATH_GRACE && fence == FENCE_NONE) begin
          check(cancel_allowed[CHANNEL], "fence_ready fell before the fence closed");
          path = PATH_OPEN;
        end else begin
          fall_pending = 1'b1;
          handback_check();
        end
      end
      fence_previous = fence_ready;

      // A fence requested again right after a hand-back starts its grace window once the host words flow.
      if (path == PATH_CLOSED && fall_pending && host_index > fall) begin
        path = PATH_OPEN;
        fall_pending = 1'b0;
        if (fence_ready)
          open_grace(programmed.grace);
      end

      // Which words were forwarded
      forward_row = 1'b0;
      forward_column = 1'b0;
      case (path)
        PATH_OPEN: begin
          forward_row = !row_act_dropped;
          forward_column = 1'b1;
          if (forward_row)
            check(dfi_row == host_row_then, $sformatf("dfi row %05h, host sent %05h three cycles earlier", dfi_row,
                                                      host_row_then));
          check(dfi_col == host_col_then, $sformatf("dfi column %04h, host sent %04h three cycles earlier", dfi_col,
                                                    host_col_then));
        end
        PATH_GRACE: begin
          if (!row_closed) begin
            if (row_act_forwarded) begin
              check(dfi_row == host_row_then, "second word of a forwarded ACT was not forwarded");
              forward_row = dfi_row == host_row_then;
              row_closed = !forward_row;
              row_act_forwarded = 1'b0;
            end else if (host_index <= rise + grace - 5) begin
              check(dfi_row == host_row_then,
                    $sformatf("row word %0d cycles after fence_ready rose, inside the grace window, not forwarded",
                              host_index - rise));
              forward_row = dfi_row == host_row_then;
              row_closed = !forward_row;
              row_act_forwarded = forward_row && host_row_then[2:0] == ROW_ACT;
            end else
              row_closed = 1'b1;
          end
          if (!column_closed) begin
            if (host_index <= rise + grace - 5) begin
              check(dfi_col == host_col_then,
                    $sformatf("column word %0d cycles after fence_ready rose, inside the grace window, not forwarded",
                              host_index - rise));
              forward_column = dfi_col == host_col_then;
              column_closed = !forward_column;
            end else
              column_closed = 1'b1;
          end
          if (row_closed && column_closed) begin
            path = PATH_CLOSED;
            if (fence == FENCE_NONE)
              fence = FENCE_DRAIN;
          end
        end
        default: ;
      endcase

      if (path == PATH_CLOSED && fall_pending)
        check(!row_is_command(dfi_row) && !column_is_command(dfi_col), "block command after fence_ready fell");

      // Decode
      if (forward_row)
        process_row(host_row_then, 1'b0);
      else begin
        process_row(dfi_row, 1'b1);
        late_row(host_row_then);
      end
      if (forward_column)
        process_column(host_col_then, 1'b0);
      else begin
        process_column(dfi_col, 1'b1);
        late_column(host_col_then);
      end

      // Refresh while owned
      if (fence == FENCE_OWNED && !overdue_reported &&
          now > last_keeper_refresh + programmed.trefi + 640 + physical[CHANNEL].tpgm_soft +
              4096 * physical[CHANNEL].tpgm_hard) begin
        overdue_reported = 1'b1;
        check(1'b0, $sformatf("no REFA for %0d cycles while owned, tREFI %0d", now - last_keeper_refresh, programmed.trefi));
      end

      // Write data
      while (write_queue.size() != 0 && write_queue[0].due < 64'(now)) begin
        check(write_queue[0].resets != 32'(core_resets) || write_queue[0].optional, "write data never came");
        void'(write_queue.pop_front());
      end
      if (write_queue.size() != 0 && write_queue[0].due == 64'(now)) begin
        if (write_queue[0].resets == 32'(core_resets) && !write_queue[0].optional) begin
          check(dfi_wrdata_en, $sformatf("no write data %0d cycles after WR", programmed.wl));
          check(dfi_wrdata == write_queue[0].data, $sformatf("write data of %05h column %0d differs in %0d bits",
                                                           write_queue[0].key, write_queue[0].column,
                                                           $countones(dfi_wrdata ^ write_queue[0].data)));
        end
        if (dfi_wrdata_en)
          memory[cell_address(CHANNEL, write_queue[0].key, write_queue[0].column)] = dfi_wrdata;
        void'(write_queue.pop_front());
      end else
        check(!dfi_wrdata_en, "write data without a WR");
    end else begin
      fence_previous = fence_ready;
    end
  end

  // PHY READ TAP
  // A held block burst leaves once it is tap_hold cycles late, and every burst due behind it follows in the
  // next cycles, as from a PHY read FIFO that drains in bursts. The order of the reads is kept.
  bit tap_draining = 1'b0;

  always @(posedge clk_ch) begin
    burst_t burst;
    bit send;
    ch_cycle = ch_cycle + 1;
    send = burst_queue.size() != 0 && burst_queue[0].due <= 64'(ch_cycle);
    if (send && burst_queue[0].block && !tap_draining)
      send = burst_queue[0].due + 64'(tap_hold[CHANNEL]) <= 64'(ch_cycle);
    tap_draining = send;
    if (send) begin
      burst = burst_queue.pop_front();
      tap_rddata <= burst.data;
      tap_rddata_valid <= 1'b1;
      if (burst.block) begin
        last_block_burst_time[CHANNEL] = $realtime;
        if (int'(burst.element) == measure_element[CHANNEL]) begin
          if (measure_count != 0 && burst.key != measure_key) begin
            measure_bursts[CHANNEL] += measure_count;
            measure_span[CHANNEL] += measure_last - measure_first + 1;
            measure_count = 0;
          end
          if (measure_count == 0) begin
            measure_key = burst.key;
            measure_first = ch_cycle;
          end
          measure_last = ch_cycle;
          measure_count++;
        end
      end else
        host_bursts[CHANNEL]++;
    end else if (tap_inject[CHANNEL]) begin
      tap_inject[CHANNEL] = 1'b0;
      tap_rddata <= {8{xorshift(32'(ch_cycle))}};
      tap_rddata_valid <= 1'b1;
    end else
      tap_rddata_valid <= 1'b0;
  end

  // Close the last row of a throughput measurement.
  function automatic void measure_close();
    if (measure_count != 0) begin
      measure_bursts[CHANNEL] += measure_count;
      measure_span[CHANNEL] += measure_last - measure_first + 1;
      measure_count = 0;
    end
  endfunction

endmodule
