// Shared state of the testbench models: host controls, DRAM contents and observations.
package ppr_bench_pkg;
  import ppr_model_pkg::*;

  // HOST CONTROLS
  localparam int HOST_QUIET = 0;
  localparam int HOST_TRAFFIC = 1;

  typedef struct packed {
    logic [63:0] index;
    logic [19:0] row;
    logic [15:0] column;
  } script_t;

  int host_mode [CHANNELS];
  int host_react [CHANNELS];  // command words still sent after fence_ready is seen
  bit host_handback_act [CHANNELS];
  bit host_random_fill [CHANNELS];
  int host_refresh_period [CHANNELS];
  script_t host_script [CHANNELS][$];  // absolute host word indices
  script_t host_fence_script [CHANNELS][$];  // offsets from the next fence_ready rise
  bit host_writes_only [CHANNELS];
  bit cancel_allowed [CHANNELS];  // a fence may end before it closes
  bit refresh_skip_allowed [CHANNELS];  // a fence that no request holds once owned may hand back with no REFA
  bit tap_inject [CHANNELS];  // one burst that no RD asked for
  int tap_hold [CHANNELS];  // clk_ch cycles a block burst waits before a back-to-back release

  // DRAM AND PHY OBSERVATIONS
  bit checks_enabled;
  bit trace;
  longint sample_index [CHANNELS];
  longint fence_rise_index [CHANNELS];
  realtime fence_fall_time [CHANNELS];
  realtime last_block_burst_time [CHANNELS];
  longint first_block_act_index [CHANNELS];
  int host_bursts [CHANNELS];
  int ppr_started [CHANNELS];
  bit ppr_active [CHANNELS];
  int keeper_refreshes [CHANNELS];

  // Compare throughput over rows of one element
  int measure_element [CHANNELS];
  int measure_bursts [CHANNELS];
  longint measure_span [CHANNELS];

  // DRAM CONTENTS
  logic [255:0] memory [bit [27:0]];
  logic [255:0] stuck_mask [bit [27:0]];
  logic [255:0] stuck_value [bit [27:0]];
  logic [255:0] soft_fixable [bit [27:0]];
  bit faulty_row [bit [21:0]];

  function automatic logic [27:0] cell_address(int channel, logic [19:0] key, logic [5:0] column);
    return {2'(channel), key, column};
  endfunction

  class ppr_bench;

    // One stuck bit; a soft repair removes it only when soft_fix is set.
    static function void inject_fault(int channel, logic [19:0] key, int column, int beat, int dq,
                                         bit value, bit soft_fix);
      logic [27:0] address;
      int position;
      address = cell_address(channel, key, 6'(column));
      position = 32 * beat + dq;
      if (!stuck_mask.exists(address)) begin
        stuck_mask[address] = '0;
        stuck_value[address] = '0;
        soft_fixable[address] = '0;
      end
      stuck_mask[address][position] = 1'b1;
      stuck_value[address][position] = value;
      soft_fixable[address][position] = soft_fix;
      faulty_row[{2'(channel), key}] = 1'b1;
    endfunction

    // A stuck data line over a span of columns, every beat.
    static function void inject_stuck_dq(int channel, logic [19:0] key, int first_column, int last_column, int dq,
                                            bit value, bit soft_fix);
      for (int column = first_column; column <= last_column; column++)
        for (int beat = 0; beat < 8; beat++)
          inject_fault(channel, key, column, beat, dq, value, soft_fix);
    endfunction

    static function void repair_row(int channel, logic [19:0] key, bit hard);
      logic [27:0] address;
      bit left;
      if (!faulty_row.exists({2'(channel), key}))
        return;
      left = 1'b0;
      for (int column = 0; column < 64; column++) begin
        address = cell_address(channel, key, 6'(column));
        if (stuck_mask.exists(address)) begin
          if (hard)
            stuck_mask[address] = '0;
          else
            stuck_mask[address] &= ~soft_fixable[address];
          if (stuck_mask[address] != '0)
            left = 1'b1;
        end
      end
      if (!left)
        faulty_row.delete({2'(channel), key});
    endfunction

    static function void clear_faults();
      stuck_mask.delete();
      stuck_value.delete();
      soft_fixable.delete();
      faulty_row.delete();
    endfunction

    static function logic [255:0] read_cell(int channel, logic [19:0] key, logic [5:0] column);
      logic [27:0] address;
      logic [255:0] data;
      address = cell_address(channel, key, column);
      data = memory.exists(address) ? memory[address] : '0;
      if (stuck_mask.exists(address))
        data = (data & ~stuck_mask[address]) | (stuck_value[address] & stuck_mask[address]);
      return data;
    endfunction

    // Fill rows with the data a test expects, for programs that read before they write.
    static function void preload(int channel, setup_t setup, bit polarity);
      int rows;
      logic [19:0] key;
      rows = ppr_model::count_rows(setup, 1'b0);
      for (int index = 0; index < rows; index++) begin
        key = ppr_model::row_key(setup, index);
        for (int column = 0; column <= int'(setup.last_column); column++)
          memory[cell_address(channel, key, 6'(column))] =
              ppr_model::pattern(setup.background, setup.seed, key, 6'(column)) ^ {256{polarity}};
      end
    endfunction

    static function void bench_init();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        host_mode[channel] = HOST_QUIET;
        host_react[channel] = 0;
        host_handback_act[channel] = 1'b1;
        host_random_fill[channel] = 1'b1;
        host_refresh_period[channel] = 1000;
        host_writes_only[channel] = 1'b0;
        cancel_allowed[channel] = 1'b0;
        refresh_skip_allowed[channel] = 1'b0;
      tap_inject[channel] = 1'b0;
        tap_hold[channel] = 0;
        sample_index[channel] = 0;
        fence_rise_index[channel] = 0;
        fence_fall_time[channel] = 0;
        last_block_burst_time[channel] = 0;
        first_block_act_index[channel] = 0;
        host_bursts[channel] = 0;
        ppr_started[channel] = 0;
        ppr_active[channel] = 1'b0;
        keeper_refreshes[channel] = 0;
        measure_element[channel] = -1;
        measure_bursts[channel] = 0;
        measure_span[channel] = 0;
      end
      checks_enabled = 1'b0;
      trace = $test$plusargs("trace");
    endfunction

  endclass

endpackage
