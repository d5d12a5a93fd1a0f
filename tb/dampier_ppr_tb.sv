// Self-checking top-level testbench of Dampier-PPR.
module dampier_ppr_tb;
  import ppr_model_pkg::*;
  import ppr_bench_pkg::*;

  // CLOCKS, RESETS AND MODES
  logic clk_core = 1'b0;
  logic clk_ch0 = 1'b0;
  logic clk_ch1 = 1'b0;
  logic clk_ch2 = 1'b0;
  logic clk_ch3 = 1'b0;
  logic clk_apb = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ch0_n = 1'b0;
  logic rst_ch1_n = 1'b0;
  logic rst_ch2_n = 1'b0;
  logic rst_ch3_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  int core_period_ps = 943;
  int channel_period_ps [CHANNELS];
  int channel_phase_ps [CHANNELS];
  bit clocks_running = 1'b0;
  real period_ns = 0.943;
  string test_name = "workload";
  longint core_cycles = 0;
  int watchdog_us = 200;

  // PORTS
  wire [19:0] host_ch0_row;
  wire [15:0] host_ch0_col;
  wire [19:0] host_ch1_row;
  wire [15:0] host_ch1_col;
  wire [19:0] host_ch2_row;
  wire [15:0] host_ch2_col;
  wire [19:0] host_ch3_row;
  wire [15:0] host_ch3_col;
  wire [3:0] fence_ready;
  wire [19:0] dfi_ch0_row;
  wire [15:0] dfi_ch0_col;
  wire [255:0] dfi_ch0_wrdata;
  wire dfi_ch0_wrdata_en;
  wire [19:0] dfi_ch1_row;
  wire [15:0] dfi_ch1_col;
  wire [255:0] dfi_ch1_wrdata;
  wire dfi_ch1_wrdata_en;
  wire [19:0] dfi_ch2_row;
  wire [15:0] dfi_ch2_col;
  wire [255:0] dfi_ch2_wrdata;
  wire dfi_ch2_wrdata_en;
  wire [19:0] dfi_ch3_row;
  wire [15:0] dfi_ch3_col;
  wire [255:0] dfi_ch3_wrdata;
  wire dfi_ch3_wrdata_en;
  wire [255:0] tap_ch0_rddata;
  wire tap_ch0_rddata_valid;
  wire [255:0] tap_ch1_rddata;
  wire tap_ch1_rddata_valid;
  wire [255:0] tap_ch2_rddata;
  wire tap_ch2_rddata_valid;
  wire [255:0] tap_ch3_rddata;
  wire tap_ch3_rddata_valid;
  wire [511:0] ret_in_data;
  wire ret_in_valid;
  wire [511:0] ret_out_data;
  wire ret_out_valid;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // DESIGN
  dampier_ppr dut (
    .clk_core              (clk_core),
    .clk_ch0               (clk_ch0),
    .clk_ch1               (clk_ch1),
    .clk_ch2               (clk_ch2),
    .clk_ch3               (clk_ch3),
    .clk_apb               (clk_apb),
    .scan_clk              (scan_clk),
    .rst_core_n            (rst_core_n),
    .rst_ch0_n             (rst_ch0_n),
    .rst_ch1_n             (rst_ch1_n),
    .rst_ch2_n             (rst_ch2_n),
    .rst_ch3_n             (rst_ch3_n),
    .rst_apb_n             (rst_apb_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .host_ch0_row          (host_ch0_row),
    .host_ch0_col          (host_ch0_col),
    .host_ch1_row          (host_ch1_row),
    .host_ch1_col          (host_ch1_col),
    .host_ch2_row          (host_ch2_row),
    .host_ch2_col          (host_ch2_col),
    .host_ch3_row          (host_ch3_row),
    .host_ch3_col          (host_ch3_col),
    .fence_ready           (fence_ready),
    .dfi_ch0_row           (dfi_ch0_row),
    .dfi_ch0_col           (dfi_ch0_col),
    .dfi_ch0_wrdata        (dfi_ch0_wrdata),
    .dfi_ch0_wrdata_en     (dfi_ch0_wrdata_en),
    .dfi_ch1_row           (dfi_ch1_row),
    .dfi_ch1_col           (dfi_ch1_col),
    .dfi_ch1_wrdata        (dfi_ch1_wrdata),
    .dfi_ch1_wrdata_en     (dfi_ch1_wrdata_en),
    .dfi_ch2_row           (dfi_ch2_row),
    .dfi_ch2_col           (dfi_ch2_col),
    .dfi_ch2_wrdata        (dfi_ch2_wrdata),
    .dfi_ch2_wrdata_en     (dfi_ch2_wrdata_en),
    .dfi_ch3_row           (dfi_ch3_row),
    .dfi_ch3_col           (dfi_ch3_col),
    .dfi_ch3_wrdata        (dfi_ch3_wrdata),
    .dfi_ch3_wrdata_en     (dfi_ch3_wrdata_en),
    .tap_ch0_rddata        (tap_ch0_rddata),
    .tap_ch0_rddata_valid  (tap_ch0_rddata_valid),
    .tap_ch1_rddata        (tap_ch1_rddata),
    .tap_ch1_rddata_valid  (tap_ch1_rddata_valid),
    .tap_ch2_rddata        (tap_ch2_rddata),
    .tap_ch2_rddata_valid  (tap_ch2_rddata_valid),
    .tap_ch3_rddata        (tap_ch3_rddata),
    .tap_ch3_rddata_valid  (tap_ch3_rddata_valid),
    .ret_in_data           (ret_in_data),
    .ret_in_valid          (ret_in_valid),
    .ret_out_data          (ret_out_data),
    .ret_out_valid         (ret_out_valid),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr)
  );

  // MODELS
  ppr_host_model #(.CHANNEL(0)) host0 (.clk_core(clk_core), .fence_ready(fence_ready[0]), .host_row(host_ch0_row),
                                       .host_col(host_ch0_col));
  ppr_host_model #(.CHANNEL(1)) host1 (.clk_core(clk_core), .fence_ready(fence_ready[1]), .host_row(host_ch1_row),
                                       .host_col(host_ch1_col));
  ppr_host_model #(.CHANNEL(2)) host2 (.clk_core(clk_core), .fence_ready(fence_ready[2]), .host_row(host_ch2_row),
                                       .host_col(host_ch2_col));
  ppr_host_model #(.CHANNEL(3)) host3 (.clk_core(clk_core), .fence_ready(fence_ready[3]), .host_row(host_ch3_row),
                                       .host_col(host_ch3_col));

  ppr_dram_model #(.CHANNEL(0)) dram0 (
    .clk_core(clk_core), .clk_ch(clk_ch0), .rst_core_n(rst_core_n), .rst_ch_n(rst_ch0_n), .host_row(host_ch0_row),
    .host_col(host_ch0_col), .dfi_row(dfi_ch0_row), .dfi_col(dfi_ch0_col), .dfi_wrdata(dfi_ch0_wrdata),
    .dfi_wrdata_en(dfi_ch0_wrdata_en), .fence_ready(fence_ready[0]), .tap_rddata(tap_ch0_rddata),
    .tap_rddata_valid(tap_ch0_rddata_valid));
  ppr_dram_model #(.CHANNEL(1)) dram1 (
    .clk_core(clk_core), .clk_ch(clk_ch1), .rst_core_n(rst_core_n), .rst_ch_n(rst_ch1_n), .host_row(host_ch1_row),
    .host_col(host_ch1_col), .dfi_row(dfi_ch1_row), .dfi_col(dfi_ch1_col), .dfi_wrdata(dfi_ch1_wrdata),
    .dfi_wrdata_en(dfi_ch1_wrdata_en), .fence_ready(fence_ready[1]), .tap_rddata(tap_ch1_rddata),
    .tap_rddata_valid(tap_ch1_rddata_valid));
  ppr_dram_model #(.CHANNEL(2)) dram2 (
    .clk_core(clk_core), .clk_ch(clk_ch2), .rst_core_n(rst_core_n), .rst_ch_n(rst_ch2_n), .host_row(host_ch2_row),
    .host_col(host_ch2_col), .dfi_row(dfi_ch2_row), .dfi_col(dfi_ch2_col), .dfi_wrdata(dfi_ch2_wrdata),
    .dfi_wrdata_en(dfi_ch2_wrdata_en), .fence_ready(fence_ready[2]), .tap_rddata(tap_ch2_rddata),
    .tap_rddata_valid(tap_ch2_rddata_valid));
  ppr_dram_model #(.CHANNEL(3)) dram3 (
    .clk_core(clk_core), .clk_ch(clk_ch3), .rst_core_n(rst_core_n), .rst_ch_n(rst_ch3_n), .host_row(host_ch3_row),
    .host_col(host_ch3_col), .dfi_row(dfi_ch3_row), .dfi_col(dfi_ch3_col), .dfi_wrdata(dfi_ch3_wrdata),
    .dfi_wrdata_en(dfi_ch3_wrdata_en), .fence_ready(fence_ready[3]), .tap_rddata(tap_ch3_rddata),
    .tap_rddata_valid(tap_ch3_rddata_valid));

  ppr_return_traffic return_bus (.clk_core(clk_core), .ret_in_data(ret_in_data), .ret_in_valid(ret_in_valid),
                                 .ret_out_data(ret_out_data), .ret_out_valid(ret_out_valid));

  ppr_apb_master apb (.clk_apb(clk_apb), .rst_apb_n(rst_apb_n), .apb_psel(apb_psel), .apb_penable(apb_penable),
                      .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
                      .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr));

  // CLOCK GENERATORS
  initial begin
    wait (clocks_running);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps);
      clk_core = 1'b1;
      #((core_period_ps / 2) * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    wait (clocks_running);
    #(channel_phase_ps[0] * 1ps);
    forever begin
      clk_ch0 = 1'b1;
      #((channel_period_ps[0] / 2) * 1ps);
      clk_ch0 = 1'b0;
      #((channel_period_ps[0] - channel_period_ps[0] / 2) * 1ps);
    end
  end

  initial begin
    wait (clocks_running);
    #(channel_phase_ps[1] * 1ps);
    forever begin
      clk_ch1 = 1'b1;
      #((channel_period_ps[1] / 2) * 1ps);
      clk_ch1 = 1'b0;
      #((channel_period_ps[1] - channel_period_ps[1] / 2) * 1ps);
    end
  end

  initial begin
    wait (clocks_running);
    #(channel_phase_ps[2] * 1ps);
    forever begin
      clk_ch2 = 1'b1;
      #((channel_period_ps[2] / 2) * 1ps);
      clk_ch2 = 1'b0;
      #((channel_period_ps[2] - channel_period_ps[2] / 2) * 1ps);
    end
  end

  initial begin
    wait (clocks_running);
    #(channel_phase_ps[3] * 1ps);
    forever begin
      clk_ch3 = 1'b1;
      #((channel_period_ps[3] / 2) * 1ps);
      clk_ch3 = 1'b0;
      #((channel_period_ps[3] - channel_period_ps[3] / 2) * 1ps);
    end
  end

  initial begin
    wait (clocks_running);
    #3300ps;
    forever begin
      clk_apb = 1'b1;
      #5ns;
      clk_apb = 1'b0;
      #5ns;
    end
  end

  // scan_clk runs in functional mode too; the clock muxes must ignore it while test_mode is 0.
  initial begin
    wait (clocks_running);
    #7100ps;
    forever begin
      scan_clk = 1'b1;
      #5ns;
      scan_clk = 1'b0;
      #5ns;
    end
  end

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // PORT MONITORS
  always @(negedge clk_apb) begin
    if (checks_enabled && !rst_apb_n && apb_pready)
      fail($sformatf("apb_pready high while rst_apb_n is asserted (psel %0b penable %0b)", apb_psel, apb_penable));
    if (checks_enabled && !rst_core_n && apb_psel && apb_penable && apb_pready)
      fail("APB transfer completed while the core side is in reset");
  end

  // APB ACCESS
  bit log_base_known = 1'b0;
  int log_base = 0;
  bit refresh_scheduled = 1'b0;

  // One process runs every APB transfer, so that the bench's processes carry only a request each.
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] result_data = '0;
  bit result_error = 1'b0;
  bit result_dropped = 1'b0;
  int requests = 0;
  int answers = 0;

  always begin
    wait (requests != answers);
    apb.transfer(request_write, request_address, request_data, result_data, result_error, result_dropped);
    answers = requests;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit dropped);
    request_write = write;
    request_address = address;
    request_data = data;
    requests++;
    wait (answers == requests);
    read_data = result_data;
    error = result_error;
    dropped = result_dropped;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic apb_wait(int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit dropped;
    ppr_model::register_writing(address, data);
    apb_access(1'b1, address, data, unused, error, dropped);
    ppr_model::register_written(address, data, error, dropped);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit dropped;
    apb_access(1'b0, address, '0, data, error, dropped);
    ppr_model::register_read(address, error, dropped);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(address, data);
    ppr_model::register_compare(address, data, expected, mask, what);
  endtask

  task automatic write_channel(int channel, logic [7:0] offset, logic [31:0] data);
    write_register(channel_address(channel, offset), data);
  endtask

  task automatic read_channel(int channel, logic [7:0] offset, output logic [31:0] data);
    read_register(channel_address(channel, offset), data);
  endtask

  // CHANNEL SET-UP
  task automatic program_timing(int channel, timing_t timing);
    physical[channel] = timing;
    host_refresh_period[channel] = timing.trefi > 400 ? timing.trefi - 200 : timing.trefi / 2;
    write_channel(channel, CH_TIMING0, ppr_model::timing_word(0, timing));
    write_channel(channel, CH_TIMING1, ppr_model::timing_word(1, timing));
    write_channel(channel, CH_TIMING2, ppr_model::timing_word(2, timing));
    write_channel(channel, CH_PPR_TIMING, ppr_model::timing_word(3, timing));
  endtask

  task automatic program_range(int channel, int first_pc, int last_pc, int first_bank, int last_bank, int first_row,
                               int last_row, int last_column, bit row_fast = 1'b0);
    write_channel(channel, CH_RANGE_BANK, {20'b0, 4'(last_bank), 4'(first_bank), 2'b0, 1'(last_pc), 1'(first_pc)});
    write_channel(channel, CH_RANGE_ROW, {1'b0, 15'(last_row), 1'b0, 15'(first_row)});
    write_channel(channel, CH_RANGE_COL, {23'b0, row_fast, 2'b0, 6'(last_column)});
  endtask

  task automatic program_pattern(int channel, int background, int seed);
    write_channel(channel, CH_PATTERN, {16'b0, 8'(seed), 5'b0, 3'(background)});
  endtask

  task automatic program_march(int channel, logic [11:0] element0, logic [11:0] element1 = '0,
                               logic [11:0] element2 = '0, logic [11:0] element3 = '0, logic [11:0] element4 = '0,
                               logic [11:0] element5 = '0, logic [11:0] element6 = '0, logic [11:0] element7 = '0);
    logic [11:0] elements [8];
    elements = '{element0, element1, element2, element3, element4, element5, element6, element7};
    for (int index = 0; index < 8; index++) begin
      write_channel(channel, CH_MARCH0 + 8'(4 * index), {20'b0, elements[index]});
      if (!elements[index][0])
        break;
    end
  endtask

  task automatic program_threshold(int channel, int low, int high);
    write_channel(channel, CH_THRESHOLD, {18'b0, 6'(high), 2'b0, 6'(low)});
  endtask

  task automatic program_spares(int soft_spares, int hard_spares);
    write_register(REG_SPARES, {28'b0, 2'(hard_spares), 2'(soft_spares)});
  endtask

  task automatic clear_table();
    write_register(REG_CONTROL, {29'b0, 1'b1, 1'b0, 1'(repairs_enabled)});
    core_wait(100);
  endtask

  task automatic set_repairs(bit enable);
    write_register(REG_CONTROL, {31'b0, enable});
  endtask

  task automatic set_fence(int channel, bit fence);
    write_channel(channel, CH_CONTROL, {31'b0, fence});
  endtask

  task automatic clear_errors(int channel);
    write_channel(channel, CH_CONTROL, {28'b0, 1'b1, 2'b0, channel_shadow[channel][0][0]});
  endtask

  // TESTS
  task automatic start_test(int channel);
    ppr_model::load_test(channel);
    write_channel(channel, CH_CONTROL, {30'b0, 1'b1, channel_shadow[channel][0][0]});
  endtask

  task automatic wait_tests(logic [3:0] mask, int timeout_cycles, output logic [3:0] aborted);
    logic [3:0] waiting;
    logic [31:0] status;
    longint deadline;
    waiting = mask;
    aborted = '0;
    deadline = core_cycles + longint'(timeout_cycles);
    while (waiting != 0) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (waiting[channel]) begin
          read_channel(channel, CH_STATUS, status);
          if (status[CHS_TEST_DONE]) begin
            if (status[CHS_TEST_BUSY])
              fail($sformatf("channel %0d: TEST_DONE and TEST_BUSY both set", channel));
            aborted[channel] = status[CHS_TEST_ABORTED];
            ppr_model::test_finished(channel, status[CHS_TEST_ABORTED]);
            waiting[channel] = 1'b0;
          end
        end
      end
      if (waiting != 0 && core_cycles > deadline) begin
        fail($sformatf("tests of channels %04b did not finish in %0d cycles", waiting, timeout_cycles));
        break;
      end
    end
    core_wait(8);
  endtask

  task automatic run_tests(logic [3:0] mask, int timeout_cycles);
    logic [3:0] aborted;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel])
        start_test(channel);
    wait_tests(mask, timeout_cycles, aborted);
    if (aborted != 0)
      fail($sformatf("tests of channels %04b ended aborted", aborted));
  endtask

  task automatic wait_handback(int channel, int timeout_cycles);
    longint deadline;
    deadline = core_cycles + longint'(timeout_cycles);
    while (fence_ready[channel] && core_cycles < deadline)
      @(posedge clk_core);
    if (fence_ready[channel])
      fail($sformatf("channel %0d: fence_ready still high after %0d cycles", channel, timeout_cycles));
  endtask

  task automatic wait_owned(int channel, int timeout_cycles);
    logic [31:0] status;
    longint deadline;
    deadline = core_cycles + longint'(timeout_cycles);
    status = '0;
    while (!status[CHS_OWNED] && core_cycles < deadline)
      read_channel(channel, CH_STATUS, status);
    if (!status[CHS_OWNED])
      fail($sformatf("channel %0d: fence not owned after %0d cycles", channel, timeout_cycles));
    if (!status[CHS_FENCE_READY] || !fence_ready[channel])
      fail($sformatf("channel %0d: owned without FENCE_READY", channel));
  endtask

  task automatic wait_repairs(int timeout_cycles);
    logic [31:0] status;
    longint deadline;
    deadline = core_cycles + longint'(timeout_cycles);
    status = 32'h40;
    while (status[STATUS_REPAIR_BUSY] && core_cycles < deadline) begin
      core_wait(200);
      read_register(REG_STATUS, status);
    end
    if (status[STATUS_REPAIR_BUSY])
      fail($sformatf("repairs still busy after %0d cycles", timeout_cycles));
    ppr_model::commit_all();
    if (repairs_enabled != 0 && ppr_model::pending_total() != 0 && log_total < LOG_ENTRIES)
      fail($sformatf("REPAIR_BUSY low with %0d entries pending in the model", ppr_model::pending_total()));
  endtask

  // CHECKS
  localparam int GATE_LOG = 5;  // gate_log in GATE_STATUS and GATE_ACTIVITY

  function automatic string entry_text(logic [63:0] entry);
    return $sformatf("valid %0b state %0d pending %0b hard %0b tag %04h mask %08h count %0d retest %0b merged %0d",
                     entry[0], entry[2:1], entry[3], entry[4], entry[18:5], entry[50:19], entry[59:51], entry[60],
                     entry[63:61]);
  endfunction

  task automatic read_entry(int channel, int set, int way, output logic [63:0] entry, input bit whole);
    logic [31:0] low;
    logic [31:0] high;
    write_register(REG_TABLE_INDEX, {22'b0, 2'(way), 6'(set), 2'(channel)});
    read_register(REG_TABLE_LOW, low);
    high = '0;
    if (whole || low[0])
      read_register(REG_TABLE_HIGH, high);
    entry = {high, low};
  endtask

  task automatic check_set(int channel, int set, string what);
    logic [63:0] entry;
    logic [63:0] expected;
    ppr_model::commit(channel);
    for (int way = 0; way < WAYS; way++) begin
      expected = table_entry[channel][set][way];
      read_entry(channel, set, way, entry, expected[0]);
      if (entry != expected)
        fail($sformatf("%s: channel %0d set %0d way %0d is {%s}, expected {%s}", what, channel, set, way,
                       entry_text(entry), entry_text(expected)));
      if (!expected[0])
        break;
    end
  endtask

  task automatic check_table(int channel, string what);
    ppr_model::commit(channel);
    for (int set = 0; set < SETS; set++)
      if (touched_set[channel][set])
        check_set(channel, set, what);
  endtask

  task automatic resolve_records(int channel);
    logic [31:0] count;
    ppr_model::commit(channel);
    read_channel(channel, CH_RECORD_COUNT, count);
    ppr_model::resolve_optional(channel, count[15:0]);
  endtask

  task automatic check_tables(logic [3:0] mask, string what);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel])
        check_table(channel, what);
  endtask

  task automatic check_counters(string what);
    logic [31:0] expected;
    ppr_model::commit_all();
    expected = {8'(unrepairable[3]), 8'(unrepairable[2]), 8'(unrepairable[1]), 8'(unrepairable[0])};
    expect_register(REG_UNREPAIRABLE_COUNT, expected, '1, {what, ", UNREPAIRABLE_COUNT"});
    expected = '0;
    expected[STATUS_SET_FULL] = set_full;
    expected[STATUS_LOG_FULL] = log_total >= LOG_ENTRIES;
    expect_register(REG_STATUS, expected, 32'h90, {what, ", STATUS"});
    expect_register(REG_LOG_COUNT, 32'(log_total), 32'h1FF, {what, ", LOG_COUNT"});
    expect_register(REG_REPAIR_COUNT, {16'(hard_repairs), 16'(soft_repairs)}, '1, {what, ", REPAIR_COUNT"});
    for (int channel = 0; channel < CHANNELS; channel++)
      check_channel_counters(channel, what);
  endtask

  task automatic check_channel_counters(int channel, string what);
    logic [31:0] expected;
    expect_register(channel_address(channel, CH_RECORD_COUNT), 32'(records_applied[channel]), 32'hFFFF,
                    $sformatf("%s, channel %0d CH_RECORD_COUNT", what, channel));
    expect_register(channel_address(channel, CH_LATE_COUNT), 32'(late_expected[channel]), 32'hFFFF,
                    $sformatf("%s, channel %0d CH_LATE_COUNT", what, channel));
    expected = '0;
    expected[CHS_LATE_COMMAND] = late_expected[channel] != 0;
    expected[CHS_TAP_UNEXPECTED] = tap_unexpected_expected[channel];
    expect_register(channel_address(channel, CH_STATUS), expected, 32'h60,
                    $sformatf("%s, channel %0d error flags", what, channel));
  endtask

  task automatic check_log(string what);
    logic [31:0] count;
    logic [31:0] data;
    int next [CHANNELS];
    int channel;
    log_expect_t expected;
    read_register(REG_LOG_COUNT, count);
    if (int'(count[8:0]) != log_total)
      fail($sformatf("%s: LOG_COUNT %0d, expected %0d", what, count[8:0], log_total));
    for (int index = 0; index < CHANNELS; index++)
      next[index] = 0;
    for (int index = 0; index < log_total && index < LOG_ENTRIES; index++) begin
      write_register(REG_LOG_INDEX, 32'(index));
      read_register(REG_LOG_DATA, data);
      if (!log_base_known) begin
        log_base_known = 1'b1;
        log_base = int'(data[31:24]) - index;
        $display("log sequence numbers start at %0d", log_base);
        if (log_base != 0 && log_base != 1)
          fail($sformatf("%s: log entry %0d has sequence number %0d", what, index, data[31:24]));
      end
      if (int'(data[31:24]) != ((index + log_base) & 255))
        fail($sformatf("%s: log entry %0d has sequence number %0d, expected %0d", what, index, data[31:24],
                       (index + log_base) & 255));
      channel = int'(data[21:20]);
      if (next[channel] >= log_expected[channel].size()) begin
        fail($sformatf("%s: log entry %0d (%08h) is an extra repair of channel %0d", what, index, data, channel));
        continue;
      end
      expected = log_expected[channel][next[channel]];
      next[channel]++;
      if (data[19:0] != expected.key || data[22] != expected.hard || data[23] != expected.aborted)
        fail($sformatf("%s: log entry %0d is key %05h hard %0b aborted %0b, expected key %05h hard %0b aborted %0b",
                       what, index, data[19:0], data[22], data[23], expected.key, expected.hard, expected.aborted));
    end
    for (int index = 0; index < CHANNELS; index++)
      if (next[index] != log_expected[index].size())
        fail($sformatf("%s: the log holds %0d repairs of channel %0d, expected %0d", what, next[index], index,
                       log_expected[index].size()));
    if (log_total < LOG_ENTRIES) begin
      write_register(REG_LOG_INDEX, 32'(log_total));
      expect_register(REG_LOG_DATA, '0, '1, {what, ", unwritten log entry"});
    end
  endtask

  task automatic check_gates_idle(string what);
    core_wait(300);
    expect_register(REG_GATE_STATUS, '0, GATE_BITS, {what, ", GATE_STATUS"});
    write_register(REG_GATE_ACTIVITY, GATE_BITS);
    core_wait(300);
    expect_register(REG_GATE_ACTIVITY, '0, GATE_BITS, {what, ", GATE_ACTIVITY"});
  endtask

  // FAULTS
  function automatic logic [19:0] key_of(int pc, int bank, int row);
    return {1'(pc), 4'(bank), 15'(row)};
  endfunction

  // Stuck bits that differ from the polarity-0 pattern, so every r0 read of the row fails.
  function automatic void fault_row(int channel, logic [19:0] key, int bits, int last_column, bit soft_fix);
    setup_t setup;
    int column;
    int beat;
    int dq;
    logic [255:0] data;
    setup = ppr_model::setup_of(channel);
    for (int index = 0; index < bits; index++) begin
      column = (index * 7 + int'(key[3:0])) % (last_column + 1);
      beat = index % 8;
      dq = (index * 5 + int'(key[2:0])) % 32;
      data = ppr_model::pattern(setup.background, setup.seed, key, 6'(column));
      ppr_bench::inject_fault(channel, key, column, beat, dq, !data[32 * beat + dq], soft_fix);
    end
  endfunction

  // One stuck bit that fails the reads of the given polarity.
  function automatic void fault_bit(int channel, logic [19:0] key, int column, int beat, int dq, bit polarity);
    setup_t setup;
    logic [255:0] data;
    setup = ppr_model::setup_of(channel);
    data = ppr_model::pattern(setup.background, setup.seed, key, 6'(column));
    ppr_bench::inject_fault(channel, key, column, beat, dq, data[32 * beat + dq] ^ !polarity, 1'b1);
  endfunction

  // One to three stuck bits at drawn places in each row marked in failing. read1_share of 16 fail r1 reads.
  function automatic void scatter_faults(int channel, int pc, int bank, int first_row, logic [63:0] failing,
                                         int last_column, logic [31:0] seed, int read1_share);
    logic [31:0] state;
    int bits;
    state = seed;
    for (int offset = 0; offset < 64; offset++) begin
      if (!failing[offset])
        continue;
      state = xorshift(state);
      bits = 1 + int'(state[1:0]) % 3;
      for (int index = 0; index < bits; index++) begin
        state = xorshift(state);
        fault_bit(channel, key_of(pc, bank, first_row + offset), int'(state[7:0]) % (last_column + 1),
                  int'(state[10:8]), int'(state[15:11]), int'(state[19:16]) < read1_share);
      end
    end
  endfunction

  // HOST SCRIPTS
  function automatic script_t script_word(longint index, logic [19:0] row, logic [15:0] column);
    script_t item;
    item.index = 64'(index);
    item.row = row;
    item.column = column;
    return item;
  endfunction

  function automatic logic [19:0] act_first(logic [19:0] key);
    return {key[11:0], key[18:15], key[19], ROW_ACT};
  endfunction

  function automatic logic [19:0] act_second(logic [19:0] key);
    return {14'b0, key[14:12], ROW_ACT_SECOND};
  endfunction

  localparam logic [19:0] RNOP = {17'h1FFFF, ROW_NOP};
  localparam logic [15:0] CNOP = {13'h1FFF, COL_NOP};

  function automatic void script_act(int channel, longint index, logic [19:0] key, bit relative);
    if (relative) begin
      host_fence_script[channel].push_back(script_word(index, act_first(key), CNOP));
      host_fence_script[channel].push_back(script_word(index + 1, act_second(key), CNOP));
    end else begin
      host_script[channel].push_back(script_word(index, act_first(key), CNOP));
      host_script[channel].push_back(script_word(index + 1, act_second(key), CNOP));
    end
  endfunction

  function automatic logic [19:0] row_word(logic [2:0] code, int bank);
    return {12'h0, 4'(bank % 16), 1'(bank / 16), code};
  endfunction

  function automatic logic [15:0] column_word(logic [2:0] code, int bank, int column);
    return {2'b0, 6'(column), 4'(bank % 16), 1'(bank / 16), code};
  endfunction

  task automatic set_hosts(int mode);
    for (int channel = 0; channel < CHANNELS; channel++)
      host_mode[channel] = mode;
  endtask

  task automatic measure_close(int channel);
    case (channel)
      0: dram0.measure_close();
      1: dram1.measure_close();
      2: dram2.measure_close();
      default: dram3.measure_close();
    endcase
  endtask

  // MARCH ELEMENTS
  function automatic logic [11:0] up1(logic [1:0] op0);
    return ppr_model::march_element(1'b0, 1, {6'b0, op0});
  endfunction

  function automatic logic [11:0] up2(logic [1:0] op0, logic [1:0] op1);
    return ppr_model::march_element(1'b0, 2, {4'b0, op1, op0});
  endfunction

  function automatic logic [11:0] down1(logic [1:0] op0);
    return ppr_model::march_element(1'b1, 1, {6'b0, op0});
  endfunction

  function automatic logic [11:0] down2(logic [1:0] op0, logic [1:0] op1);
    return ppr_model::march_element(1'b1, 2, {4'b0, op1, op0});
  endfunction

  // RESETS
  task automatic bring_up();
    clocks_running = 1'b1;
    core_wait(20);
    checks_enabled = 1'b1;
    apb_wait(8);
    #200ps;
    rst_core_n = 1'b1;
    rst_ch0_n = 1'b1;
    rst_ch1_n = 1'b1;
    rst_ch2_n = 1'b1;
    rst_ch3_n = 1'b1;
    rst_apb_n = 1'b1;
    core_wait(300);
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #300ps;
    rst_core_n = 1'b0;
    ppr_model::core_reset();
    log_base_known = 1'b0;
    core_wait(cycles);
    #300ps;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_channel_reset(int channel, int cycles);
    @(posedge clk_core);
    #200ps;
    case (channel)
      0: rst_ch0_n = 1'b0;
      1: rst_ch1_n = 1'b0;
      2: rst_ch2_n = 1'b0;
      default: rst_ch3_n = 1'b0;
    endcase
    ppr_model::drop_in_flight(channel);
    core_wait(cycles);
    #200ps;
    case (channel)
      0: rst_ch0_n = 1'b1;
      1: rst_ch1_n = 1'b1;
      2: rst_ch2_n = 1'b1;
      default: rst_ch3_n = 1'b1;
    endcase
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  initial begin
    int microseconds;
    #1ps;
    microseconds = watchdog_us;
    #(microseconds * 1us);
    fail($sformatf("watchdog: the run did not end in %0d us", microseconds));
    finish_run();
  end

  // RUN: WORKLOAD
  task automatic run_workload();
    timing_t timing;
    timing_t measure;
    real compare_rate;
    real record_rate;
    real drain_one [CHANNELS];
    real drain_many [CHANNELS];
    real rate;
    int spread;
    realtime start_time;

    timing = ppr_model::default_timing();
    timing.grace = 255;
    timing.tpgm_soft = 60;
    timing.tpgm_hard = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, timing);
      program_range(channel, 0, 0, 2 * channel, 2 * channel + 1, 16, 23, 63);
      program_march(channel, up1(OP_W0), up2(OP_R0, OP_W1), down2(OP_R1, OP_W0), up1(OP_R0));
      host_writes_only[channel] = 1'b1;
      host_react[channel] = channel;
    end
    program_pattern(0, 0, 0);
    program_pattern(1, 1, 8'h3C);
    program_pattern(2, 4, 8'h5A);
    program_pattern(3, 5, 8'hC3);
    program_spares(1, 0);
    clear_table();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fault_row(channel, key_of(0, 2 * channel, 17), 3, 63, 1'b1);
      fault_row(channel, key_of(0, 2 * channel + 1, 18), 1, 63, 1'b1);
      fault_row(channel, key_of(0, 2 * channel + 1, 19), 2, 63, 1'b1);
      ppr_bench::inject_stuck_dq(channel, key_of(0, 2 * channel, 19), 0, 63, 7, 1'b1, 1'b1);
      fault_row(channel, key_of(0, 2 * channel, 22), 5, 63, 1'b1);
      measure_element[channel] = 3;
    end
    set_hosts(HOST_TRAFFIC);
    core_wait(1500);

    // Sustained March test on every channel
    start_time = $realtime;
    $display("FIGURE workload_from_ns %0.1f", start_time / 1ns);
    run_tests(4'hF, 200000);
    $display("FIGURE workload_to_ns %0.1f", $realtime / 1ns);
    check_tables(4'hF, "workload March test");
    check_counters("workload March test");
    compare_rate = 1.0e9;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      measure_close(channel);
      if (measure_span[channel] == 0)
        fail($sformatf("channel %0d: no read burst was measured", channel));
      else begin
        rate = 1000.0 * real'(measure_bursts[channel]) / real'(measure_span[channel]);
        $display("channel %0d: %0d bursts in %0d clk_ch cycles of read streams", channel, measure_bursts[channel],
                 measure_span[channel]);
        if (rate < compare_rate)
          compare_rate = rate;
      end
      measure_element[channel] = -1;
    end

    // Repairs of the entries the test left pending
    set_repairs(1'b1);
    core_wait(2000);
    wait_repairs(400000);
    set_repairs(1'b0);
    check_log("workload repairs");
    check_tables(4'hF, "workload repairs");

    // Analysis throughput, from the time the last records of a test stay queued
    set_hosts(HOST_QUIET);
    measure = ppr_model::default_timing();
    measure.trcd = 2;
    measure.trp = 2;
    measure.tras = 4;
    measure.twr = 2;
    measure.grace = 255;
    measure.tpgm_soft = 60;
    measure.tpgm_hard = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, measure);
      program_range(channel, 0, 0, 8, 8, 0, 39, 0);
      program_march(channel, up1(OP_R0));
      program_pattern(channel, 0, 0);
      program_threshold(channel, 0, 32);
      ppr_bench::preload(channel, ppr_model::setup_of(channel), 1'b0);
      fault_row(channel, key_of(0, 8, 39), 1, 0, 1'b1);
    end
    core_wait(500);
    aligned_tests(drain_one);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int row = 15; row < 39; row++)
        fault_row(channel, key_of(0, 8, row), 1, 0, 1'b1);
    core_wait(500);
    aligned_tests(drain_many);
    record_rate = 1.0e9;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("channel %0d: hand-back %0.1f cycles after the last burst with 1 record queued, %0.1f with 25",
               channel, drain_one[channel], drain_many[channel]);
      if (drain_many[channel] - drain_one[channel] < 24.0)
        fail($sformatf("channel %0d: 24 more records drained in %0.1f cycles; records were applied before the test ended",
                       channel, drain_many[channel] - drain_one[channel]));
      else begin
        rate = 1000.0 * 24.0 / (drain_many[channel] - drain_one[channel]);
        if (rate < record_rate)
          record_rate = rate;
      end
    end
    check_counters("workload throughput tests");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_set(channel, 15, "workload throughput tests");
      check_set(channel, 39, "workload throughput tests");
    end
    if (compare_rate < 1000.0)
      fail($sformatf("compare took %0.1f bursts per 1000 clk_ch cycles of read streams, below 1000", compare_rate));
    if (record_rate < 500.0)
      fail($sformatf("analysis took %0.1f records per 1000 cycles, below 500", record_rate));
    if (error_count == 0) begin
      $display("FIGURE compare_bursts_per_kcycle %0d", int'(compare_rate));
      $display("FIGURE analysis_records_per_kcycle %0d", int'(record_rate));
    end else begin
      $display("FIGURE compare_bursts_per_kcycle 0");
      $display("FIGURE analysis_records_per_kcycle 0");
    end
    workload_corners();
  endtask

  // Corner cases of the channel after the measured window, so that the partition's own run reaches them too
  task automatic workload_corners();
    timing_t timing;
    timing_t zero_waits;
    int rows;
    int rows_before;

    // Clamped timing fields, a read-only register, CLEAR_ERRORS against late words
    ppr_bench::clear_faults();
    write_check(channel_address(2, CH_TIMING1), 32'h0174_0114, 32'h03FF_0F3F);
    write_check(channel_address(2, CH_TIMING1), 32'h0174_0014, 32'h03FF_0F3F);
    write_check(channel_address(2, CH_TIMING2), 32'h0F05_1026, '1);
    write_check(channel_address(2, CH_TIMING2), 32'h0F00_1026, '1);
    expect_register(channel_address(2, CH_TIMING1), 32'h0000_0200, 32'h0000_0F00, "write latency 0 reads 2");
    expect_register(channel_address(2, CH_TIMING2), 32'h0008_0000, 32'h00FF_0000, "grace 0 reads 8");
    ignore_write(channel_address(2, CH_STATUS), 32'hFFFF_FFFF);
    timing = ppr_model::short_timing();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, timing);
      program_threshold(channel, 2, 8);
    end
    set_fence(3, 1'b1);
    wait_owned(3, 3000);
    for (int index = 0; index < 3; index++)
      host_script[3].push_back(script_word(sample_index[3] + 10 + 4 * index, row_word(ROW_REF, index),
                                           column_word(index == 1 ? COL_RD : COL_WR, index, index + 8)));
    core_wait(40);
    if (late_expected[3] == 0)
      fail("bench: no late word reached channel 3");
    check_channel_counters(3, "workload late words");
    clear_errors(3);
    check_channel_counters(3, "workload late words after CLEAR_ERRORS");
    set_fence(3, 1'b0);
    wait_handback(3, 2000);

    // Row stripe in row-fast order over both pseudo channels, every read failing, so the merge buffer
    // overflows and evicts
    rows = MERGE_DEPTH + 6;
    program_spares(0, 1);
    clear_table();
    program_threshold(0, 31, 32);
    program_range(0, 0, 1, 3, 3, 0, rows - 1, 1, 1'b1);
    program_pattern(0, 2, 8'h00);
    program_march(0, up1(OP_W0), up1(OP_R0), down1(OP_R0), up1(OP_R0));
    for (int pc = 0; pc < 2; pc++)
      for (int row = 0; row < rows; row++)
        for (int column = 0; column < 2; column++)
          fault_bit(0, key_of(pc, 3, row), column, (row + column) % 8, (row + 7 * pc) % 32, 1'b0);

    // Column stripe with tRCD, tRP and tRAS of 0
    zero_waits = timing;
    zero_waits.trcd = 0;
    zero_waits.trp = 0;
    zero_waits.tras = 0;
    program_timing(1, zero_waits);
    program_range(1, 0, 0, 0, 1, 0, 7, 7);
    program_pattern(1, 3, 8'h00);
    program_march(1, up1(OP_W0), up2(OP_R0, OP_W1), down1(OP_R1));
    fault_row(1, key_of(0, 1, 5), 2, 7, 1'b0);

    // A first March element that is disabled runs no element
    program_range(3, 0, 0, 2, 2, 0, 3, 3);
    program_march(3, up1(OP_W0) & 12'hFFE);
    first_block_act_index[3] = 0;

    run_tests(4'b1011, 60000);
    ppr_model::commit_all();
    if (partial_records[0] == 0)
      fail("bench: channel 0 row-fast test gave no partial record");
    if (first_block_act_index[3] != 0)
      fail("channel 3: BIST command with the first March element disabled");
    check_tables(4'b0011, "row and column stripes");
    check_counters("row and column stripes");

    // A stray burst before the first read of a channel 2 test, then ABORT at a row boundary; the rows
    // read before it are recorded
    timing.trfc = 300;
    program_timing(2, timing);
    program_range(2, 0, 0, 4, 4, 0, 11, 7);
    program_pattern(2, 4, 8'h2D);
    program_march(2, up2(OP_W0, OP_R0));
    fault_row(2, key_of(0, 4, 1), 2, 7, 1'b1);
    fault_row(2, key_of(0, 4, 9), 1, 7, 1'b1);
    first_block_act_index[2] = 0;
    rows_before = rows_done[2];
    start_test(2);
    while (!fence_ready[2])
      @(posedge clk_core);
    core_wait(60);
    if (first_block_act_index[2] != 0)
      fail("bench: channel 2 reads began before the stray burst");
    tap_inject[2] = 1'b1;
    tap_unexpected_expected[2] = 1'b1;
    while (rows_done[2] < rows_before + 3)
      @(posedge clk_core);
    write_channel(2, CH_CONTROL, 32'h4);
    begin
      logic [3:0] aborted;
      wait_tests(4'b0100, 20000, aborted);
      if (aborted != 4'b0100)
        fail("channel 2: test not reported aborted after ABORT");
    end
    wait_handback(2, 3000);
    check_table(2, "ABORT of a channel 2 test");
    check_counters("ABORT of a channel 2 test");
    clear_errors(2);
    check_channel_counters(2, "stray burst after CLEAR_ERRORS");
    timing.trfc = ppr_model::short_timing().trfc;
    program_timing(2, timing);

    // Hard repairs only, and a channel 1 reset in the middle of its hard PPR program
    set_repairs(1'b1);
    while (!(ppr_active[1] && repair_in_progress[1] >= 0))
      @(posedge clk_core);
    core_wait(300);
    pulse_channel_reset(1, 30);
    core_wait(3000);
    wait_repairs(100000);
    set_repairs(1'b0);
    wait_handback(1, 4000);
    check_log("hard repairs and a cut hard PPR");
    check_tables(4'b0011, "hard repairs and a cut hard PPR");
    check_counters("hard repairs and a cut hard PPR");

    // Core reset while channel 3 is owned and its first REFA still runs: the recovery waits out tRFC,
    // then PREA and MRS 12 = 0 before fence_ready falls
    timing.trfc = 300;
    program_timing(3, timing);
    set_fence(3, 1'b1);
    wait_owned(3, 3000);
    pulse_core_reset(20);
    if (!fence_ready[3])
      fail("channel 3: fence_ready fell with the core reset");
    begin
      logic [31:0] data;
      bit error;
      bit dropped;
      apb_access(1'b0, REG_ID, '0, data, error, dropped);
      if (error || dropped || data != ID_VALUE)
        fail($sformatf("first APB read after the workload core reset returned %08h", data));
    end
    wait_handback(3, 4000);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (fence_ready[channel])
        fail($sformatf("channel %0d: fenced after the core reset", channel));
    expect_register(REG_TABLE_LOW, '0, '1, "table entry after the workload core reset");
    check_counters("after the workload core reset");
  endtask

  // Starts the four tests so that their BIST starts in one cycle: a host REFA forwarded inside every grace
  // window holds each drain until tRFC after it.
  task automatic aligned_tests(output real drain [CHANNELS]);
    longint refresh_index;
    longint first;
    longint last;
    logic [3:0] aborted;
    for (int channel = 0; channel < CHANNELS; channel++)
      first_block_act_index[channel] = 0;
    refresh_scheduled = 1'b0;
    fork
      begin
        while (fence_ready != 4'hF)
          @(posedge clk_core);
        @(negedge clk_core);
        refresh_index = sample_index[0] + 3;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (refresh_index > fence_rise_index[channel] + ppr_model::register_timing(channel).grace - 4)
            fail($sformatf("bench: the aligning REFA misses the grace window of channel %0d", channel));
          host_script[channel].push_back(script_word(refresh_index, row_word(ROW_REFA, 0), CNOP));
        end
        refresh_scheduled = 1'b1;
      end
    join_none
    for (int channel = 0; channel < CHANNELS; channel++)
      start_test(channel);
    wait_tests(4'hF, 100000, aborted);
    if (!refresh_scheduled)
      fail("bench: the four fences were never up together");
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_handback(channel, 2000);
    first = first_block_act_index[0];
    last = first_block_act_index[0];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drain[channel] = (fence_fall_time[channel] - last_block_burst_time[channel]) / (real'(core_period_ps) * 1ps);
      if (first_block_act_index[channel] < first)
        first = first_block_act_index[channel];
      if (first_block_act_index[channel] > last)
        last = first_block_act_index[channel];
    end
    $display("first BIST ACT of the four channels within %0d cycles", last - first);
    if (last - first > 8)
      fail($sformatf("the four tests started %0d cycles apart, so the lanes did not drain together", last - first));
  endtask

  // RUN: IDLE
  task automatic run_idle();
    timing_t timing;
    timing = ppr_model::short_timing();
    timing.trefi = 600;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      physical[channel] = timing;
      host_refresh_period[channel] = 500;
    end
    set_hosts(HOST_TRAFFIC);
    core_wait(500);
    write_register(REG_GATE_ACTIVITY, GATE_BITS);
    for (int round = 0; round < 8; round++) begin
      core_wait(500);
      expect_register(REG_GATE_STATUS, '0, GATE_BITS, "idle GATE_STATUS");
    end
    expect_register(REG_GATE_ACTIVITY, '0, GATE_BITS, "idle GATE_ACTIVITY");
    expect_register(REG_STATUS, '0, 32'hFF, "idle STATUS");
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(channel_address(channel, CH_STATUS), '0, 32'hFF, $sformatf("idle channel %0d status", channel));
    for (int channel = 0; channel < CHANNELS; channel++)
      if (host_bursts[channel] == 0)
        fail($sformatf("channel %0d: the host issued no read in the idle run", channel));
    expect_register(REG_GATE_ACTIVITY, '0, GATE_BITS, "idle GATE_ACTIVITY after the register reads");
  endtask

  // RUN: THRESHOLDS
  task automatic threshold_round(int low, int high, int rows, int failing, string what);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_threshold(channel, low, high);
      program_range(channel, 0, 0, channel, channel, 0, rows - 1, 7);
      for (int index = 0; index < failing; index++)
        fault_row(channel, key_of(0, channel, (index * 3 + channel) % rows), 2 + index, 7, 1'b1);
    end
    run_tests(4'hF, 60000);
    check_tables(4'hF, what);
    check_counters(what);
    check_gates_idle(what);
  endtask

  task automatic run_thresholds();
    timing_t timing;
    timing = ppr_model::short_timing();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      timing.wl = 5 + 3 * channel;
      program_timing(channel, timing);
      program_march(channel, up1(OP_W0), up2(OP_R0, OP_W1), down1(OP_R1));
      program_pattern(channel, channel + 1, 8'h11 * channel);
      host_writes_only[channel] = 1'b1;
    end
    program_spares(2, 0);
    clear_table();
    set_hosts(HOST_TRAFFIC);

    // Fewer records than the high threshold, at both extremes of the thresholds
    threshold_round(31, 32, 10, 3, "thresholds 31 and 32");
    threshold_round(0, 1, 10, 2, "thresholds 0 and 1");
    threshold_round(0, 32, 12, 1, "thresholds 0 and 32");
    threshold_round(2, 8, 12, 3, "thresholds 2 and 8");
    threshold_round(2, 8, 6, 0, "thresholds 2 and 8, no failing row");

    // Log queue against both log thresholds while repairs go on
    timing = ppr_model::short_timing();
    timing.tpgm_soft = 1000;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      timing.wl = 5 + 3 * channel;
      program_timing(channel, timing);
    end
    log_gate_round(3, 4, "log thresholds 3 and 4");
    check_tables(4'hF, "log thresholds 3 and 4");
    clear_table();

    // Records held under the high threshold count against the record FIFO's room. Up to 15 of them with
    // the reads of RL 20 outstanding stay below the column-order limit, so no row's read stream has a gap.
    program_timing(0, ppr_model::default_timing());
    program_threshold(0, 0, 32);
    program_range(0, 0, 0, 3, 3, 0, 15, 63);
    program_march(0, up1(OP_W0), up1(OP_R0));
    for (int row = 0; row < 15; row++)
      fault_row(0, key_of(0, 3, row), 1, 63, 1'b1);
    measure_bursts[0] = 0;
    measure_span[0] = 0;
    measure_element[0] = 1;
    run_tests(4'b0001, 40000);
    measure_close(0);
    measure_element[0] = -1;
    $display("channel 0: %0d bursts in %0d clk_ch cycles of read streams, 15 records held", measure_bursts[0],
             measure_span[0]);
    if (measure_bursts[0] != 16 * 64 || measure_span[0] != measure_bursts[0])
      fail($sformatf("channel 0: %0d bursts in %0d cycles with 15 records held, expected 1024 without a gap",
                     measure_bursts[0], measure_span[0]));
    check_table(0, "read stream with records held");
    clear_table();
    timing.wl = 5;
    program_timing(0, timing);
    program_threshold(0, 2, 8);
    program_range(0, 0, 0, 8, 14, 0, 1, 7);
    for (int bank = 8; bank <= 14; bank++)
      fault_row(0, key_of(0, bank, bank % 2), 2, 7, 1'b1);
    run_tests(4'b0001, 20000);
    log_gate_round(1, 3, "log thresholds 1 and 3");
    check_table(0, "log thresholds 1 and 3");
    row_fast_round();
    held_tap_round();
  endtask

  // Each poll reads LOG_COUNT on both sides of the gate reads and is used only if no entry was pushed between
  // them. The log gate drains the queue in the few cycles after a push, well inside one poll, while pushes are
  // a whole PPR sequence and retest apart.
  task automatic log_gate_round(int low, int high, string what);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] activity;
    logic [31:0] gates;
    logic [31:0] status;
    int base;
    int pushes;
    int depth;
    int drains;
    int polls;
    bit ran;
    bit unsure;
    longint deadline;
    write_register(REG_LOG_THRESHOLD, {21'b0, 3'(high), 5'b0, 3'(low)});
    check_gates_idle({what, ", before the repairs"});
    read_register(REG_LOG_COUNT, count_before);
    base = int'(count_before[8:0]);
    pushes = 0;
    depth = 0;
    drains = 0;
    polls = 0;
    ran = 1'b0;
    unsure = 1'b0;
    set_repairs(1'b1);
    deadline = core_cycles + 200000;
    status = 32'h40;
    while (status[STATUS_REPAIR_BUSY] && core_cycles < deadline) begin
      read_register(REG_LOG_COUNT, count_before);
      read_register(REG_GATE_ACTIVITY, activity);
      read_register(REG_GATE_STATUS, gates);
      read_register(REG_STATUS, status);
      read_register(REG_LOG_COUNT, count_after);
      if (count_after != count_before || !status[STATUS_REPAIR_BUSY])
        continue;
      polls++;

      // Queue depth after each push under the two-threshold rule. The enable follows the queue one cycle
      // late and takes one entry in each cycle it runs, so a drain stops one entry below the low threshold.
      while (pushes < int'(count_before[8:0]) - base) begin
        pushes++;
        depth++;
        if (depth >= high) begin
          depth = low > 0 ? low - 1 : 0;
          ran = 1'b1;
          drains++;
        end
      end
      if (gates[GATE_LOG])
        fail($sformatf("%s: gate_log enabled with %0d entries queued and REPAIR_BUSY set", what, depth));
      if (!unsure && activity[GATE_LOG] && !ran)
        fail($sformatf("%s: gate_log ran after %0d pushes with %0d entries queued, thresholds %0d and %0d", what,
                       pushes, depth, low, high));
      if (!unsure && !activity[GATE_LOG] && ran)
        fail($sformatf("%s: gate_log did not run after %0d pushes, thresholds %0d and %0d", what, pushes, low,
                       high));
      if (activity[GATE_LOG] || unsure) begin
        write_register(REG_GATE_ACTIVITY, 32'(1) << GATE_LOG);
        read_register(REG_LOG_COUNT, count_after);
        unsure = count_after != count_before;
        ran = 1'b0;
      end
    end
    if (status[STATUS_REPAIR_BUSY])
      fail($sformatf("%s: repairs still busy after 200000 cycles", what));
    set_repairs(1'b0);

    // Once the producer is done, any entry left starts the gate and the queue drains to empty.
    read_register(REG_LOG_COUNT, count_after);
    while (pushes < int'(count_after[8:0]) - base) begin
      pushes++;
      depth++;
      if (depth >= high) begin
        depth = low > 0 ? low - 1 : 0;
        ran = 1'b1;
        drains++;
      end
    end
    $display("%s: %0d log entries, %0d drains while repairing, %0d left for the end, %0d polls", what, pushes,
             drains, depth, polls);
    if (drains < 2 || depth == 0 || polls < pushes)
      fail($sformatf("bench: %s gave %0d drains, %0d entries left and %0d polls for %0d entries", what, drains,
                     depth, polls, pushes));
    read_register(REG_GATE_ACTIVITY, activity);
    if (!unsure && !activity[GATE_LOG])
      fail($sformatf("%s: gate_log did not run for the %0d entries left when REPAIR_BUSY fell", what, depth));
    ppr_model::commit_all();
    check_log(what);
    check_gates_idle(what);
  endtask

  // One row more than the merge buffer holds, every read failing, and the PHY releasing its bursts back to
  // back, so that each burst of a later column meets the eviction of its own row in the cycle before.
  task automatic held_tap_round();
    timing_t timing;
    int rows;
    int partial_before;
    rows = MERGE_DEPTH + 1;
    timing = ppr_model::short_timing();
    timing.trcd = 2;
    timing.trp = 2;
    timing.tras = 3;
    program_timing(0, timing);
    program_threshold(0, 2, 8);
    ppr_bench::clear_faults();
    program_spares(3, 3);
    clear_table();
    program_range(0, 0, 0, 11, 11, 0, rows - 1, 2, 1'b1);
    program_pattern(0, 4, 8'h2C);
    program_march(0, up1(OP_W0), up1(OP_R0), down2(OP_R0, OP_R0));
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < 3; column++)
        fault_bit(0, key_of(0, 11, row), column, (row + column) % 8, row % 32, 1'b0);
    ppr_model::commit_all();
    partial_before = partial_records[0];
    tap_hold[0] = 40;
    run_tests(4'b0001, 40000);
    tap_hold[0] = 0;
    ppr_model::commit_all();
    $display("channel 0: %0d partial records with a held tap", partial_records[0] - partial_before);
    if (partial_records[0] == partial_before)
      fail("bench: the held-tap test gave no partial record");
    check_table(0, "row-fast test with a held tap");
    check_counters("row-fast test with a held tap");
  endtask

  // Row-fast order spreads each row over its bank pass, so more failing rows than the merge buffer holds
  // must give partial records.
  task automatic row_fast_round();
    timing_t timing;
    int rows;
    logic [63:0] span;
    rows = MERGE_DEPTH + 6;
    span = (64'd1 << rows) - 64'd1;
    timing = ppr_model::short_timing();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, timing);
      program_threshold(channel, 2, 8);
    end
    ppr_bench::clear_faults();
    program_spares(2, 1);
    clear_table();

    // Ascending and descending elements over one bank
    program_range(0, 0, 0, 5, 5, 0, rows - 1, 2, 1'b1);
    program_pattern(0, 1, 8'h00);
    program_march(0, up1(OP_W0), up2(OP_R0, OP_W1), down2(OP_R1, OP_W0), up1(OP_R0));
    for (int row = 0; row < rows; row++)
      if (row != 3 && row != 11)
        fault_bit(0, key_of(0, 5, row), 0, row % 8, row % 32, 1'b0);
    scatter_faults(0, 0, 5, 0, span & 64'hFFFF_FFFF_FFEF_F7F7, 2, 32'h1357_2468, 5);

    // A bit per column that fails only the descending r1 read, so every slot is filled by a burst whose
    // mask bits no later burst of the row repeats
    for (int row = 0; row < rows; row++)
      if (row != 3 && row != 11)
        for (int column = 0; column <= 2; column++)
          fault_bit(0, key_of(0, 5, row), column, (row + column + 3) % 8, (row + 11 * column + 7) % 32, 1'b1);

    // Two reads at each address
    program_range(1, 1, 1, 14, 14, 100, 100 + rows - 1, 1, 1'b1);
    program_pattern(1, 5, 8'hC3);
    program_march(1, up1(OP_W0), ppr_model::march_element(1'b0, 3, {2'b0, OP_R1, OP_W1, OP_R0}),
                  down2(OP_R1, OP_R1));
    for (int row = 100; row < 100 + rows; row++)
      if (row != 104 && row != 113) begin
        fault_bit(1, key_of(1, 14, row), 0, 7 - row % 8, row % 32, row % 3 == 0);
        fault_bit(1, key_of(1, 14, row), 1, row % 8, 31 - row % 32, row % 2 == 1);
      end
    scatter_faults(1, 1, 14, 100, span & 64'hFFFF_FFFF_FED7_7BEF, 1, 32'h2468_ACE1, 8);

    // Every read fails, so one read can give two records while the record FIFO sits at its high threshold.
    program_threshold(2, 31, 32);
    program_range(2, 0, 0, 0, 0, 0, rows - 1, 1, 1'b1);
    program_pattern(2, 0, 8'h00);
    program_march(2, up1(OP_W0), up1(OP_R0), down1(OP_R0), up1(OP_R0));
    for (int row = 0; row < rows; row++)
      ppr_bench::inject_stuck_dq(2, key_of(0, 0, row), 0, 1, row % 32, 1'b1, 1'b1);

    // Descending elements only, over two pseudo channels whose rows share sets
    program_range(3, 0, 1, 9, 9, 40, 40 + rows - 1, 1, 1'b1);
    program_pattern(3, 4, 8'h5A);
    program_march(3, up1(OP_W1), down2(OP_R1, OP_W0), down1(OP_R0));
    for (int row = 40; row < 40 + rows; row++)
      if (row != 45)
        fault_bit(3, key_of(1, 9, row), 1, row % 8, 31 - row % 32, 1'b1);
    scatter_faults(3, 0, 9, 40, span & 64'h0102_4A91, 1, 32'h0BAD_CAFE, 8);
    scatter_faults(3, 1, 9, 40, span & 64'hFFFF_FFFF_FFFF_FFDF, 1, 32'h7E57_0001, 4);

    run_tests(4'hF, 60000);
    ppr_model::commit_all();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("channel %0d: %0d records, %0d partial, in row-fast order", channel, records_applied[channel],
               partial_records[channel]);
      if (partial_records[channel] == 0)
        fail($sformatf("bench: channel %0d row-fast test gave no partial record", channel));
    end
    check_tables(4'hF, "row-fast tests");
    check_counters("row-fast tests");

    // Column-fast order again over the same rows adds to their entries
    program_range(0, 0, 0, 5, 5, 0, rows - 1, 2);
    program_march(0, up2(OP_W0, OP_R0), down1(OP_R0));
    run_tests(4'b0001, 20000);
    for (int set = 0; set < rows; set += 6)
      check_set(0, set, "column-fast test after row-fast ones");
    check_counters("column-fast test after row-fast ones");

    // Every row fails at column 0 and every third at column 1 too, and the pass is long enough for the
    // evictions to go round every slot, so the number of records depends on which row each eviction takes.
    rows = 2 * MERGE_DEPTH + 6;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_threshold(channel, 31, 32);
      program_range(channel, 0, 0, 6, 6, 0, rows - 1, 1, 1'b1);
      program_pattern(channel, 0, 8'h00);
      program_march(channel, up1(OP_W0), up1(OP_R0), down1(OP_R0));
      for (int row = 0; row < rows; row++)
        ppr_bench::inject_stuck_dq(channel, key_of(0, 6, row), 0, row % 3 == channel % 3 ? 1 : 0, 31 - row % 32,
                                   1'b1, 1'b1);
    end
    flooded_tests("row-fast tests under table clears");

    // One read per row in column order, so that every read can give a record and the reserve is smallest
    timing.trcd = 2;
    timing.trp = 2;
    timing.tras = 3;
    timing.twr = 1;
    timing.wl = 2;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, timing);
      program_range(channel, 0, 0, 7, 7, 0, 47, 0);
      program_march(channel, up1(OP_W0), up1(OP_R0), down1(OP_R0));
      for (int row = 0; row < 48; row++)
        ppr_bench::inject_stuck_dq(channel, key_of(0, 7, row), 0, 0, row % 32, 1'b1, 1'b1);
    end
    flooded_tests("one-column rows under table clears");
  endtask

  // Table clears one after another hold the records back, so the record path fills and the BIST must wait
  // for room. The records applied between the clears are lost to the table, so only their number is checked.
  task automatic flooded_tests(string what);
    logic [3:0] aborted;
    longint deadline;
    for (int channel = 0; channel < CHANNELS; channel++)
      start_test(channel);
    deadline = core_cycles + 60000;
    while (test_stream[0].size() + test_stream[1].size() + test_stream[2].size() + test_stream[3].size() != 0 &&
           core_cycles < deadline)
      write_register(REG_CONTROL, {29'b0, 1'b1, 2'b0});
    wait_tests(4'hF, 60000, aborted);
    if (aborted != 0)
      fail($sformatf("%s: tests %04b aborted", what, aborted));
    ppr_model::commit_all();
    clear_table();
    check_counters(what);
  endtask

  // RUN: FENCE
  task automatic run_fence();
    timing_t timing;
    int graces [CHANNELS];
    logic [19:0] key;
    timing = ppr_model::short_timing();
    timing.trefi = 300;
    graces = '{8, 10, 9, 12};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      timing.grace = graces[channel];
      program_timing(channel, timing);
      host_react[channel] = channel == 3 ? 4 : channel;
    end

    // Drain of host traffic in flight, then refresh while owned
    set_hosts(HOST_TRAFFIC);
    core_wait(800);
    for (int channel = 0; channel < CHANNELS; channel++)
      set_fence(channel, 1'b1);
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_owned(channel, 3000);
    core_wait(1200);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (keeper_refreshes[channel] < 4)
        fail($sformatf("channel %0d: %0d refreshes while fenced", channel, keeper_refreshes[channel]));
      set_fence(channel, 1'b0);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_handback(channel, 2000);
    core_wait(300);
    check_counters("fence with traffic");

    // Closure against ACTs at the end of the grace window, and late words after it
    set_hosts(HOST_QUIET);
    core_wait(300);
    for (int channel = 0; channel < CHANNELS; channel++)
      host_react[channel] = 0;
    script_act(0, graces[0] - 4, key_of(0, 3, 100), 1'b1);
    host_fence_script[0].push_back(script_word(graces[0] + 6, row_word(ROW_PRE, 3), column_word(COL_RD, 3, 5)));
    script_act(1, graces[1] - 3, key_of(1, 4, 200), 1'b1);
    host_fence_script[1].push_back(script_word(graces[1] + 4, row_word(ROW_REFA, 0), CNOP));
    host_fence_script[2].push_back(script_word(graces[2] - 4, act_first(key_of(0, 6, 77)), CNOP));
    host_fence_script[2].push_back(script_word(graces[2] - 3, row_word(ROW_PRE, 6), CNOP));
    host_fence_script[2].push_back(script_word(graces[2] - 2, row_word(ROW_PRE, 6), column_word(COL_WR, 6, 1)));
    for (int pair = 0; pair < 10; pair++)
      script_act(3, 1 + 2 * pair, key_of(pair % 2, pair, 300 + pair), 1'b1);
    for (int channel = 0; channel < CHANNELS; channel++)
      set_fence(channel, 1'b1);
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_owned(channel, 3000);
    check_counters("late words after the grace window");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (late_expected[channel] == 0)
        fail($sformatf("channel %0d: bench sent no late word", channel));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      clear_errors(channel);
      set_fence(channel, 1'b0);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_handback(channel, 2000);
    core_wait(300);
    check_counters("after CLEAR_ERRORS");

    // Host REFA in flight when the fence is requested, and inside the grace window
    timing = ppr_model::short_timing();
    timing.trefi = 300;
    timing.trfc = 150;
    program_timing(0, timing);
    program_timing(1, timing);
    core_wait(400);
    host_script[0].push_back(script_word(sample_index[0] + 4, row_word(ROW_REFA, 0), CNOP));
    host_fence_script[1].push_back(script_word(2, row_word(ROW_REFA, 0), CNOP));
    core_wait(8);
    set_fence(0, 1'b1);
    set_fence(1, 1'b1);
    wait_owned(0, 3000);
    wait_owned(1, 3000);
    set_fence(0, 1'b0);
    set_fence(1, 1'b0);
    wait_handback(0, 2000);
    wait_handback(1, 2000);
    check_counters("REFA in flight");

    // A test and a fence requested during a PPR sequence; a repair requested during a test
    timing = ppr_model::short_timing();
    timing.trefi = 600;
    timing.tpgm_soft = 400;
    for (int channel = 2; channel < 4; channel++) begin
      program_timing(channel, timing);
      program_march(channel, up1(OP_W0), up1(OP_R0));
      program_pattern(channel, 4, 8'h21);
    end
    program_range(2, 0, 0, 5, 5, 10, 13, 3);
    program_range(3, 0, 0, 5, 5, 10, 13, 3);
    fault_row(2, key_of(0, 5, 11), 2, 3, 1'b1);
    fault_row(3, key_of(0, 5, 12), 2, 3, 1'b1);
    run_tests(4'b1100, 20000);
    check_tables(4'b1100, "before repairs");
    program_range(3, 0, 0, 6, 6, 0, 40, 15);
    start_test(3);
    core_wait(400);
    program_range(2, 0, 0, 7, 7, 20, 22, 3);
    set_repairs(1'b1);
    while (!ppr_active[2])
      @(posedge clk_core);
    ppr_model::load_test(2);
    write_channel(2, CH_CONTROL, 32'h3);
    begin
      logic [3:0] aborted;
      wait_tests(4'b1100, 40000, aborted);
    end
    core_wait(2000);
    wait_repairs(100000);
    set_repairs(1'b0);
    if (fence_ready[2] == 1'b0)
      fail("channel 2: fence dropped while CH_CONTROL.FENCE is 1");
    set_fence(2, 1'b0);
    wait_handback(2, 3000);
    check_log("fence during PPR");
    check_tables(4'b1100, "fence during PPR");
    check_counters("fence during PPR");
  endtask

  // RUN: REPAIR
  task automatic run_repair();
    timing_t timing;
    timing = ppr_model::short_timing();
    timing.trefi = 2000;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      timing.wl = 4 + 3 * channel;
      program_timing(channel, timing);
      program_march(channel, up1(OP_W0), up2(OP_R0, OP_W1), down1(OP_R1));
      program_pattern(channel, 3 - channel, 8'h40 + channel);
      program_range(channel, 0, 0, 0, 1, 0, 11, 3);
      host_writes_only[channel] = 1'b1;
    end
    program_spares(1, 1);
    clear_table();
    fault_row(0, key_of(0, 0, 4), 2, 3, 1'b1);
    fault_row(0, key_of(0, 1, 9), 3, 3, 1'b0);
    fault_row(1, key_of(0, 0, 5), 1, 3, 1'b1);
    fault_row(1, key_of(0, 1, 5), 2, 3, 1'b1);
    fault_row(2, key_of(0, 1, 2), 4, 3, 1'b1);
    fault_row(3, key_of(0, 0, 7), 1, 3, 1'b1);
    fault_row(3, key_of(0, 0, 8), 1, 3, 1'b1);
    set_hosts(HOST_TRAFFIC);
    run_tests(4'hF, 40000);
    check_tables(4'hF, "repair run, first test");
    check_counters("repair run, first test");

    // Nothing runs while repairs are disabled
    core_wait(1000);
    expect_register(REG_STATUS, '0, 32'h40, "REPAIR_BUSY with repairs disabled");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (ppr_started[channel] != 0)
        fail($sformatf("channel %0d: PPR while repairs are disabled", channel));

    set_repairs(1'b1);
    expect_register(REG_STATUS, 32'h40, 32'h40, "REPAIR_BUSY with repairs enabled and entries pending");
    core_wait(1000);
    wait_repairs(200000);
    check_log("repair run");
    check_tables(4'hF, "repair run");
    check_counters("repair run");

    // The repaired rows pass a second test
    run_tests(4'hF, 40000);
    check_tables(4'hF, "repair run, second test");
    check_counters("repair run, second test");

    // TABLE_CLEAR during a hard repair takes effect when it ends
    program_spares(0, 1);
    clear_table();
    fault_row(1, key_of(0, 1, 3), 1, 3, 1'b0);
    program_range(1, 0, 0, 1, 1, 3, 3, 3);
    run_tests(4'b0010, 20000);
    check_table(1, "hard spare taken at allocation");
    while (!(ppr_active[1] && repair_in_progress[1] >= 0))
      @(posedge clk_core);
    core_wait(200);
    clear_table();
    wait_repairs(40000);
    set_repairs(1'b0);
    check_log("TABLE_CLEAR during a hard repair");
    check_set(1, 3, "TABLE_CLEAR during a hard repair");
    check_counters("TABLE_CLEAR during a hard repair");

    // Repairs that wait for a test of their channel, withdrawn by clearing REPAIR_ENABLE, then run
    program_spares(1, 1);
    clear_table();
    pending_before_test(key_of(0, 2, 1), key_of(0, 3, 2), "before REPAIR_ENABLE is cleared");
    withdrawn_repairs(1'b0, "repairs withdrawn by clearing REPAIR_ENABLE");
    set_repairs(1'b1);
    core_wait(1000);
    wait_repairs(40000);
    set_repairs(1'b0);
    check_log("repairs after REPAIR_ENABLE is set again");
    check_table(0, "repairs after REPAIR_ENABLE is set again");

    // Withdrawn by TABLE_CLEAR instead
    clear_table();
    pending_before_test(key_of(0, 2, 3), key_of(0, 3, 0), "before TABLE_CLEAR");
    withdrawn_repairs(1'b1, "repairs withdrawn by TABLE_CLEAR");
    set_repairs(1'b0);
    check_set(0, 3, "repairs withdrawn by TABLE_CLEAR");
    check_set(0, 0, "repairs withdrawn by TABLE_CLEAR");
    check_counters("repairs withdrawn by TABLE_CLEAR");

    // Repairs that wait for the fence of their channel, withdrawn by clearing REPAIR_ENABLE, then run
    timing.wl = 4;
    timing.grace = 255;
    program_timing(0, timing);

    // The two rows of the TABLE_CLEAR check above still fail, so the test finds them again.
    pending_before_test(key_of(0, 2, 3), key_of(0, 3, 0), "before REPAIR_ENABLE is cleared in the grace window");
    fence_withdrawn_repairs(1'b0, "repairs withdrawn in the grace window by clearing REPAIR_ENABLE");
    set_repairs(1'b1);
    core_wait(1000);
    wait_repairs(40000);
    set_repairs(1'b0);
    check_log("repairs after the withdrawal in the grace window");
    check_table(0, "repairs after the withdrawal in the grace window");

    // Withdrawn in the grace window by TABLE_CLEAR instead
    clear_table();
    pending_before_test(key_of(0, 2, 0), key_of(0, 3, 1), "before TABLE_CLEAR in the grace window");
    fence_withdrawn_repairs(1'b1, "repairs withdrawn in the grace window by TABLE_CLEAR");
    set_repairs(1'b0);
    check_set(0, 0, "repairs withdrawn in the grace window by TABLE_CLEAR");
    check_set(0, 1, "repairs withdrawn in the grace window by TABLE_CLEAR");
    check_counters("repairs withdrawn in the grace window by TABLE_CLEAR");
  endtask

  // A short channel 0 test leaves two entries pending while repairs are disabled.
  task automatic pending_before_test(logic [19:0] first, logic [19:0] second, string what);
    fault_row(0, first, 2, 3, 1'b1);
    fault_row(0, second, 1, 3, 1'b1);
    program_range(0, 0, 0, 2, 3, 0, 3, 3);
    run_tests(4'b0001, 20000);
    check_table(0, {"two entries pending ", what});
  endtask

  // Repairs are enabled while a channel 0 test of about 2,000 cycles runs, so the first repair waits for it.
  // Clearing REPAIR_ENABLE or writing TABLE_CLEAR some 500 cycles later withdraws it, and no PPR follows the
  // test.
  task automatic withdrawn_repairs(bit table_clear, string what);
    logic [31:0] status;
    logic [3:0] aborted;
    int started;
    program_range(0, 0, 0, 4, 4, 0, 2, 63);
    started = ppr_started[0];
    start_test(0);
    wait_owned(0, 3000);
    set_repairs(1'b1);
    expect_register(REG_STATUS, 32'h40, 32'h40, {what, ", REPAIR_BUSY while the repair waits"});
    core_wait(400);
    if (table_clear) begin
      clear_table();
      expect_register(REG_STATUS, '0, 32'(1) << STATUS_TABLE_BUSY, {what, ", TABLE_BUSY after the clear"});
    end else
      set_repairs(1'b0);
    read_channel(0, CH_STATUS, status);
    if (!status[CHS_TEST_BUSY])
      fail($sformatf("bench: %s, the channel 0 test ended before the repair was withdrawn", what));
    wait_tests(4'b0001, 40000, aborted);
    if (aborted != 0)
      fail($sformatf("%s: channel 0 test aborted", what));
    wait_handback(0, 4000);
    core_wait(200);
    if (ppr_started[0] != started)
      fail($sformatf("%s: channel 0 ran %0d PPR sequences after its test", what, ppr_started[0] - started));
    expect_register(REG_STATUS, '0, 32'h40, {what, ", REPAIR_BUSY after the test"});
    check_table(0, what);
  endtask

  // Repairs are enabled with no test running and a grace window of 255 cycles on channel 0, so the first repair
  // waits for its fence. Clearing REPAIR_ENABLE or writing TABLE_CLEAR in the next transfer withdraws it before
  // the fence is owned, and the channel hands the fence back with no PPR.
  task automatic fence_withdrawn_repairs(bit table_clear, string what);
    int started;
    longint rise;
    realtime fall;
    started = ppr_started[0];
    rise = fence_rise_index[0];
    fall = fence_fall_time[0];

    // No request holds the fence once it is owned, so the channel may hand it back with no refresh.
    refresh_skip_allowed[0] = 1'b1;
    set_repairs(1'b1);
    if (table_clear)
      write_register(REG_CONTROL, {29'b0, 1'b1, 1'b0, 1'b1});
    else
      set_repairs(1'b0);
    if (fence_rise_index[0] == rise)
      fail($sformatf("bench: %s, channel 0 was not fenced before the repair was withdrawn", what));
    else if (fence_fall_time[0] != fall || ppr_started[0] != started ||
             sample_index[0] >= fence_rise_index[0] + ppr_model::register_timing(0).grace)
      fail($sformatf("bench: %s, the repair was withdrawn after the grace window of its fence", what));

    if (table_clear) begin
      core_wait(100);
      expect_register(REG_STATUS, '0, 32'(1) << STATUS_TABLE_BUSY, {what, ", TABLE_BUSY after the clear"});
    end
    wait_handback(0, 2000);
    refresh_skip_allowed[0] = 1'b0;
    core_wait(200);
    if (ppr_started[0] != started)
      fail($sformatf("%s: channel 0 ran %0d PPR sequences", what, ppr_started[0] - started));
    expect_register(REG_STATUS, '0, 32'h40, {what, ", REPAIR_BUSY after the hand-back"});
    check_table(0, what);
  endtask

  // RUN: RESET_CORE
  task automatic run_reset_core();
    timing_t timing;
    logic [31:0] data;
    bit error;
    bit dropped;
    logic [7:0] held_offset [17] = '{CH_TIMING0, CH_TIMING1, CH_TIMING2, CH_PPR_TIMING, CH_RANGE_BANK, CH_RANGE_ROW,
                                      CH_RANGE_COL, CH_PATTERN, CH_THRESHOLD, CH_MARCH0, CH_MARCH0 + 8'h04,
                                      CH_MARCH0 + 8'h08, CH_MARCH0 + 8'h0C, CH_MARCH0 + 8'h10, CH_MARCH0 + 8'h14,
                                      CH_MARCH0 + 8'h18, CH_MARCH0 + 8'h1C};
    logic [31:0] held_data [17] = '{32'h1122_3344, 32'h0155_0C2A, 32'h2233_4455, 32'h0123_0456, 32'h0000_0A53,
                                    32'h1234_0567, 32'h0000_012A, 32'h0000_C606, 32'h0000_1005, 32'h0000_0123,
                                    32'h0000_0234, 32'h0000_0345, 32'h0000_0456, 32'h0000_0567, 32'h0000_0678,
                                    32'h0000_0789, 32'h0000_089A};
    logic [31:0] held_mask [17] = '{'1, 32'h03FF_0F3F, '1, '1, 32'hFF3, 32'h7FFF_7FFF, 32'h13F, 32'hFF07, 32'h3F3F,
                                    32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF};
    timing = ppr_model::short_timing();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, timing);
      program_march(channel, up2(OP_W0, OP_R0));
      program_pattern(channel, 1, 0);
    end
    program_range(0, 0, 0, 0, 0, 0, 3, 3);
    fault_row(0, key_of(0, 0, 0), 2, 3, 1'b1);
    host_writes_only[0] = 1'b1;
    run_tests(4'b0001, 20000);
    check_table(0, "before the core reset");

    // Unfenced, with traffic on every channel and an APB write held by the reset
    for (int channel = 0; channel < CHANNELS; channel++)
      host_writes_only[channel] = 1'b0;
    set_hosts(HOST_TRAFFIC);
    core_wait(600);
    fork
      pulse_core_reset(40);
      begin
        core_wait(10);
        apb_access(1'b1, REG_SPARES, 32'hA, data, error, dropped);
        if (error || dropped)
          fail("APB write held by the core reset failed");
        ppr_model::shadow_write(REG_SPARES, 32'hA);
      end
    join
    expect_register(REG_SPARES, 32'hA, 32'hF, "write held by the core reset");
    expect_register(REG_TABLE_INDEX, '0, 32'h3FF, "TABLE_INDEX after the core reset");
    expect_register(REG_TABLE_LOW, '0, '1, "table entry after the core reset");

    // Channel register transfers held by the core reset reach the channel once it is out of reset
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fork
        pulse_core_reset(8);
        begin
          core_wait(3);
          apb_access(1'b0, channel_address(channel, CH_TIMING0), '0, data, error, dropped);
          if (error || dropped || data != 32'h1021_0E0E)
            fail($sformatf("channel %0d: CH_TIMING0 read held by the core reset returned %08h", channel, data));
        end
      join
      fork
        pulse_core_reset(8);
        begin
          core_wait(3);
          apb_access(1'b1, channel_address(channel, CH_PATTERN), 32'h0000_A503 + 32'(channel), data, error, dropped);
          if (error || dropped)
            fail($sformatf("channel %0d: CH_PATTERN write held by the core reset failed", channel));
          ppr_model::shadow_write(channel_address(channel, CH_PATTERN), 32'h0000_A503 + 32'(channel));
        end
      join
      expect_register(channel_address(channel, CH_PATTERN), channel_shadow[channel][CH_PATTERN >> 2], 32'hFF07,
                      "CH_PATTERN write held by the core reset");
    end

    // Every RW channel field away from its reset value before the next core reset
    for (int channel = 0; channel < CHANNELS; channel++)
      foreach (held_offset[index])
        write_check(channel_address(channel, held_offset[index]), held_data[index], held_mask[index]);

    // The channel request stage leaves reset empty, so the last write before a core reset is not repeated
    write_register(channel_address(2, CH_TIMING0), 32'h0A09_0807);
    pulse_core_reset(8);
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(channel_address(channel, CH_TIMING0), 32'h1021_0E0E, '1,
                      $sformatf("channel %0d: CH_TIMING0 after a core reset that followed a channel write", channel));
    for (int channel = 0; channel < CHANNELS; channel++)
      foreach (held_offset[index])
        expect_register(channel_address(channel, held_offset[index]), channel_shadow[channel][held_offset[index] >> 2],
                        held_mask[index], $sformatf("channel %0d: RW register after a core reset", channel));
    core_wait(300);

    // Unfenced again, with a transfer in the first APB cycle after release, and a host REFA
    // before the reset whose tRFC the drain of a fence right after it must still wait out
    host_mode[3] = HOST_QUIET;
    timing = ppr_model::short_timing();
    timing.trfc = 300;
    physical[3] = timing;
    core_wait(400);
    host_script[3].push_back(script_word(sample_index[3] + 3, row_word(ROW_REFA, 0), CNOP));
    core_wait(6);
    @(posedge clk_apb);
    #2ns;
    rst_core_n = 1'b0;
    ppr_model::core_reset();
    apb_wait(2);
    #3ns;
    rst_core_n = 1'b1;
    apb_access(1'b0, REG_ID, '0, data, error, dropped);
    if (error || dropped || data != ID_VALUE)
      fail($sformatf("first APB read after the core reset returned %08h", data));
    set_fence(3, 1'b1);
    wait_owned(3, 4000);
    set_fence(3, 1'b0);
    wait_handback(3, 4000);
    host_mode[3] = HOST_TRAFFIC;
    expect_register(REG_TABLE_LOW, '0, '1, "table entry after the second core reset");
    check_counters("after the core resets");

    // Fenced: a BIST row open on channel 1, a PPR sequence on channel 2
    for (int channel = 1; channel < 3; channel++) begin
      timing = ppr_model::short_timing();
      timing.tpgm_soft = 600;
      program_timing(channel, timing);
      program_march(channel, up2(OP_W0, OP_R0));
      program_pattern(channel, 2, 0);
    end
    program_range(1, 0, 0, 0, 1, 0, 30, 15);
    program_range(2, 0, 0, 3, 3, 0, 1, 1);
    fault_row(2, key_of(0, 3, 1), 1, 1, 1'b1);
    host_writes_only[1] = 1'b1;
    host_writes_only[2] = 1'b1;
    run_tests(4'b0100, 20000);
    set_repairs(1'b1);
    start_test(1);
    while (!(ppr_active[2] && rows_done[1] >= 3 && !between_rows[1]))
      @(posedge clk_core);
    core_wait(30);
    host_fence_script[1].delete();
    pulse_core_reset(20);
    host_script[1].push_back(script_word(sample_index[1] + 4, row_word(ROW_PRE, 2), CNOP));
    apb_access(1'b0, REG_ID, '0, data, error, dropped);
    if (error || dropped || data != ID_VALUE)
      fail($sformatf("first APB read after the fenced core reset returned %08h", data));
    wait_handback(1, 4000);
    wait_handback(2, 4000);
    expect_register(REG_TABLE_INDEX, '0, 32'h3FF, "TABLE_INDEX after the fenced core reset");
    expect_register(REG_TABLE_LOW, '0, '1, "table entry after the fenced core reset");
    check_counters("after the fenced core reset");

    // The channels work normally afterwards
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, ppr_model::short_timing());
      program_march(channel, up1(OP_W0), up1(OP_R0));
      program_pattern(channel, 5, 8'h77);
      program_range(channel, 0, 0, 4, 4, 0, 5, 7);
      fault_row(channel, key_of(0, 4, 2 + channel), 2, 7, 1'b1);
      host_writes_only[channel] = 1'b1;
    end
    run_tests(4'hF, 20000);
    check_tables(4'hF, "after the core resets");
    check_counters("after the core resets");
  endtask

  // RUN: RESET_CH
  task automatic run_reset_ch();
    timing_t timing;
    logic [3:0] aborted;
    logic [31:0] status;
    int rows;
    timing = ppr_model::short_timing();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, timing);
      program_threshold(channel, 0, 32);
      program_march(channel, up2(OP_W0, OP_R0));
      program_pattern(channel, 4, 8'h90 + channel);
      program_range(channel, 0, 0, 0, 0, 0, channel == 1 ? 23 : 11, 7);
      fault_row(channel, key_of(0, 0, 0), 2, 7, 1'b1);
      fault_row(channel, key_of(0, 0, 1), 3, 7, 1'b1);
      fault_row(channel, key_of(0, 0, 2), 1, 7, 1'b1);
      host_writes_only[channel] = 1'b1;
    end
    for (int row = 8; row < 12; row++)
      fault_row(1, key_of(0, 0, row), 24, 7, 1'b1);
    program_spares(3, 0);
    clear_table();
    set_hosts(HOST_TRAFFIC);

    // Channel 1 reset in the middle of a failing row, with its earlier records still queued
    for (int channel = 0; channel < CHANNELS; channel++)
      start_test(channel);
    while (rows_done[1] < 9 || between_rows[1])
      @(posedge clk_core);
    core_wait(8);
    pulse_channel_reset(1, 30);
    wait_tests(4'hF, 40000, aborted);
    if (aborted != 4'b0010)
      fail($sformatf("aborted tests %04b after the channel 1 reset, expected 0010", aborted));
    wait_handback(1, 4000);
    resolve_records(1);
    for (int channel = 0; channel < CHANNELS; channel++)
      check_set(channel, 0, "channel 1 reset in mid-test");
    check_tables(4'hF, "channel 1 reset in mid-test");
    check_counters("channel 1 reset in mid-test");

    // The next test of channel 1 sees no stale entry, also for the row the reset cut
    program_range(1, 0, 0, 0, 0, 0, 11, 7);
    run_tests(4'b0010, 20000);
    check_table(1, "test after the channel 1 reset");
    check_counters("test after the channel 1 reset");

    // Channel 0 reset while its read-address FIFO holds reads, then a test that must give only its own records
    timing.rl = 24;
    program_timing(0, timing);
    program_march(0, up1(OP_W0), ppr_model::march_element(1'b0, 4, {OP_R0, OP_R0, OP_R0, OP_R0}));
    program_range(0, 0, 0, 5, 5, 0, 7, 15);
    for (int row = 0; row < 8; row += 3)
      fault_row(0, key_of(0, 5, row), 2 + row, 15, 1'b1);
    rows = rows_done[0];
    start_test(0);
    while (rows_done[0] < rows + 11 || between_rows[0])
      @(posedge clk_core);
    core_wait(20);
    pulse_channel_reset(0, 16);
    wait_tests(4'b0001, 40000, aborted);
    if (aborted != 4'b0001)
      fail($sformatf("aborted tests %04b after the channel 0 reset, expected 0001", aborted));
    wait_handback(0, 4000);
    resolve_records(0);
    check_table(0, "channel 0 reset with reads in flight");
    check_counters("channel 0 reset with reads in flight");
    program_pattern(0, 5, 8'h3C);
    run_tests(4'b0001, 20000);
    check_table(0, "test after the channel 0 reset");
    check_counters("test after the channel 0 reset");
    timing.rl = ppr_model::short_timing().rl;
    program_timing(0, timing);

    // Reset of an idle channel whose FIFOs have moved, then a test in the first APB cycle after it
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_range(channel, 0, 0, 1, 1, 0, 5, 7);
      fault_row(channel, key_of(0, 1, 3), 2, 7, 1'b1);
    end
    core_wait(200);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pulse_channel_reset(channel, 12);
      ppr_model::load_test(channel);
      write_channel(channel, CH_CONTROL, 32'h2);
    end
    wait_tests(4'hF, 40000, aborted);
    if (aborted != 0)
      fail($sformatf("tests %04b aborted after an idle channel reset", aborted));
    check_tables(4'hF, "tests after idle channel resets");
    check_counters("tests after idle channel resets");

    // Channel 2 reset during a PPR sequence
    timing.tpgm_soft = 1500;
    program_timing(2, timing);
    program_range(2, 0, 0, 2, 2, 0, 3, 7);
    fault_row(2, key_of(0, 2, 1), 1, 7, 1'b1);
    run_tests(4'b0100, 20000);
    set_repairs(1'b1);
    while (!(ppr_active[2] && repair_in_progress[2] >= 0))
      @(posedge clk_core);
    core_wait(100);
    pulse_channel_reset(2, 30);
    core_wait(3000);
    wait_repairs(100000);
    set_repairs(1'b0);
    wait_handback(2, 4000);
    check_log("channel 2 reset during PPR");
    check_tables(4'hF, "channel 2 reset during PPR");
    read_channel(2, CH_STATUS, status);
    if (status[CHS_TAP_UNEXPECTED])
      fail("channel 2: TAP_UNEXPECTED after its reset");

    // After a reset of idle channel 0 its test gate request falls when the reset's force ends and stays low,
    // although the read FIFO reads full for fifteen more cycles. Each pass releases the reset half a
    // nanosecond later against the GATE_STATUS read, so the reads step back through the cycles after a
    // release. Clock phases can reorder two neighbouring samples, no more.
    begin
      logic [31:0] gate;
      bit previous;
      int falls;
      previous = 1'b0;
      falls = 0;
      for (int step = 0; step < 64; step++) begin
        @(posedge clk_core);
        rst_ch0_n = 1'b0;
        ppr_model::drop_in_flight(0);
        core_wait(12);
        fork
          read_register(REG_GATE_STATUS, gate);
          begin
            @(posedge clk_apb);
            #(step * 500ps);
            rst_ch0_n = 1'b1;
          end
        join
        if (previous && !gate[0])
          falls++;
        previous = gate[0];
        core_wait(60);
      end
      if (falls > 1)
        fail($sformatf("channel 0: test gate request fell %0d times in the cycles after an idle reset", falls));
    end
  endtask

  // RUN: RESET_APB
  task automatic run_reset_apb();
    timing_t timing;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] again;
    bit error;
    bit dropped;
    logic [3:0] values [8];
    int rows;
    timing = ppr_model::short_timing();
    program_timing(0, timing);
    program_march(0, up1(OP_W0), up2(OP_R0, OP_W1), down1(OP_R1));
    program_pattern(0, 5, 8'h0F);
    program_range(0, 0, 0, 0, 1, 0, 11, 15);
    fault_row(0, key_of(0, 1, 6), 3, 15, 1'b1);
    host_writes_only[0] = 1'b1;
    for (int channel = 1; channel < CHANNELS; channel++)
      host_mode[channel] = HOST_TRAFFIC;
    start_test(0);
    values = '{4'h6, 4'h9, 4'hC, 4'h3, 4'h0, 4'hF, 4'h5, 4'hA};
    for (int cut = 0; cut < 16; cut++) begin
      bit write;
      write = cut < 8;
      fork
        begin
          if (write)
            apb_access(1'b1, REG_SPARES, {28'b0, values[cut]}, data, error, dropped);
          else
            apb_access(1'b0, REG_ID, '0, data, error, dropped);
        end
        begin
          @(posedge clk_apb);
          repeat (cut % 8) @(posedge clk_apb);
          #2700ps;
          rst_apb_n = 1'b0;
        end
      join
      if (rst_apb_n) begin
        @(posedge clk_apb);
        #2700ps;
        rst_apb_n = 1'b0;
      end
      apb_wait(5);
      #4ns;
      rst_apb_n = 1'b1;
      apb_access(1'b0, REG_SPARES, '0, first, error, dropped);
      if (error || dropped)
        fail("first APB transfer after the APB reset failed");
      if (write && first[3:0] == values[cut])
        ppr_model::shadow_write(REG_SPARES, {28'b0, values[cut]});
      if (first[3:0] != top_shadow[REG_SPARES >> 2][3:0])
        fail($sformatf("SPARES reads %01h after a cut transfer, neither the old nor the new value", first[3:0]));
      expect_register(REG_ID, ID_VALUE, '1, "ID after the APB reset");
      read_register(REG_SPARES, again);
      if (again != first)
        fail($sformatf("SPARES changed from %08h to %08h after the APB reset", first, again));
    end
    begin
      logic [3:0] aborted;
      wait_tests(4'b0001, 40000, aborted);
      if (aborted != 0)
        fail("channel 0 test aborted during APB resets");
    end
    check_table(0, "test during APB resets");
    check_counters("test during APB resets");

    // An access phase held across the release starts after the synchronizer's second clk_apb edge. The
    // transfer then takes one edge to start, two for the synchronized acknowledge and one for pready.
    begin
      int edges;
      fork
        apb.held_read(REG_ID, edges, data);
        begin
          @(posedge clk_apb);
          #2700ps;
          rst_apb_n = 1'b0;
          apb_wait(3);
          #4ns;
          rst_apb_n = 1'b1;
        end
      join
      if (edges != 6 || data != ID_VALUE)
        fail($sformatf("read held across the APB reset release: pready after %0d clk_apb edges with %08h, expected 6 with %08h",
                       edges, data, ID_VALUE));
    end
    expect_register(channel_address(0, CH_TIMING0), ppr_model::timing_word(0, timing), '1, "CH_TIMING0 after APB resets");
    expect_register(channel_address(0, CH_RANGE_ROW), channel_shadow[0][CH_RANGE_ROW >> 2], '1,
                    "CH_RANGE_ROW after APB resets");

    // TABLE_LOW reads held by records, cut by the APB reset
    rows = 40;
    timing.trcd = 1;
    timing.trp = 1;
    timing.tras = 1;
    program_timing(0, timing);
    program_threshold(0, 0, 32);
    program_range(0, 0, 0, 2, 2, 0, rows - 1, 0);
    program_pattern(0, 0, 8'h00);
    program_march(0, up1(OP_W0), up1(OP_R0));
    for (int row = 0; row < rows; row++)
      ppr_bench::inject_stuck_dq(0, key_of(0, 2, row), 0, 0, row % 32, 1'b1, 1'b1);
    write_register(REG_TABLE_INDEX, '0);
    held_read_cut(1'b1, 4'h9, 22700);
    held_read_cut(1'b0, 4'h0, 22700);
    held_read_cut(1'b1, 4'h6, 27700);
    held_read_cut(1'b0, 4'h0, 27700);
    for (int set = 0; set < rows; set += 13)
      check_set(0, set, "tests past held reads cut by APB resets");
    check_counters("tests past held reads cut by APB resets");
  endtask

  // Records go first in the analysis lane, so a TABLE_LOW read of channel 0 that arrives while the record
  // FIFO holds 28 records, one per row of the running test, waits some 80 cycles until the lane has applied
  // them and those that follow. The APB reset cuts the read cut_ps after its setup edge, 22 to 30 clk_core
  // cycles, so its access goes on in the core past the release and the setup of the next transfer.
  task automatic held_read_cut(bit write, logic [3:0] spares, int cut_ps);
    logic [31:0] data;
    bit error;
    bit dropped;
    logic [3:0] aborted;
    ppr_model::commit(0);
    start_test(0);
    while (pending_records[0].size() < 28)
      @(posedge clk_core);
    fork
      apb_access(1'b0, REG_TABLE_LOW, '0, data, error, dropped);
      begin
        @(posedge clk_apb);
        #(cut_ps * 1ps);
        rst_apb_n = 1'b0;
        #40ns;
        rst_apb_n = 1'b1;
      end
    join
    if (!dropped)
      fail("bench: the held TABLE_LOW read was answered before the APB reset");

    // First transfer after the release, set up at the first clk_apb edge
    if (write)
      apb_access(1'b1, REG_SPARES, {28'b0, spares}, data, error, dropped);
    else
      apb_access(1'b0, REG_ID, '0, data, error, dropped);
    if (dropped || apb.transfer_cycles < 6)
      fail($sformatf("%s after an APB reset that cut a held read: answered after %0d clk_apb cycles, expected 6 or more",
                     write ? "SPARES write" : "ID read", apb.transfer_cycles));
    if (write) begin
      if (!error)
        ppr_model::shadow_write(REG_SPARES, {28'b0, spares});
      expect_register(REG_SPARES, top_shadow[REG_SPARES >> 2], '1,
                      $sformatf("SPARES after a write %s pslverr that followed a cut held read",
                                error ? "with" : "without"));
    end else if (error || data != ID_VALUE)
      fail($sformatf("ID read after an APB reset that cut a held read: %08h with pslverr %0b, expected %08h", data,
                     error, ID_VALUE));

    wait_tests(4'b0001, 20000, aborted);
    if (aborted != 0)
      fail("channel 0 test aborted by an APB reset");
  endtask

  // RUN: LIMITS
  task automatic run_limits();
    timing_t timing;
    int extra;
    logic [31:0] status;
    timing = ppr_model::short_timing();
    timing.trcd = 2;
    timing.trp = 2;
    timing.tras = 3;
    timing.twr = 1;
    timing.rl = 4;
    timing.wl = 2;
    timing.trfc = 4;
    timing.trefi = 3000;
    timing.tmod = 2;
    timing.tpgm_soft = 3;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_timing(channel, timing);
      program_pattern(channel, 0, 0);
      host_writes_only[channel] = 1'b1;
    end

    // A full set, exhausted spares, saturated counts
    program_spares(1, 1);
    clear_table();
    program_march(0, up2(OP_W0, OP_R0));
    program_range(0, 0, 0, 0, 4, 5, 5, 0);
    for (int bank = 0; bank < 5; bank++)
      fault_row(0, key_of(0, bank, 5), 1 + bank, 0, 1'b1);
    program_march(1, up2(OP_W0, OP_R0));
    program_range(1, 0, 0, 3, 3, 10, 12, 0);
    for (int row = 10; row < 13; row++)
      fault_row(1, key_of(0, 3, row), 2, 0, 1'b1);
    program_march(2, up2(OP_W0, OP_R0), up1(OP_R0), up1(OP_R0), up1(OP_R0), up1(OP_R0), up1(OP_R0), up1(OP_R0), up1(OP_R0));
    program_range(2, 1, 1, 9, 9, 33, 34, 1);
    ppr_bench::inject_stuck_dq(2, key_of(1, 9, 33), 0, 1, 0, 1'b1, 1'b1);
    for (int dq = 1; dq < 32; dq++)
      ppr_bench::inject_stuck_dq(2, key_of(1, 9, 33), 0, 1, dq, 1'b1, 1'b1);
    program_march(3, up2(OP_W0, OP_R0));
    program_range(3, 0, 0, 0, 0, 0, 0, 0);
    run_tests(4'hF, 20000);
    run_tests(4'b0100, 20000);
    check_tables(4'hF, "full set and spares");
    check_counters("full set and spares");

    // Log full: 262 soft repairs, then LOG_CLEAR
    program_spares(3, 0);
    clear_table();
    ppr_bench::clear_faults();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      program_march(channel, up1(OP_R0));
      program_range(channel, 0, 1, 0, 15, 0, channel == 3 ? 21 : 15, 0);
      ppr_bench::preload(channel, ppr_model::setup_of(channel), 1'b0);
      for (int bank = 0; bank < 32; bank++) begin
        fault_row(channel, key_of(bank / 16, bank % 16, 2 * (bank % 8)), 1, 0, !(channel == 0 && bank == 31));
        fault_row(channel, key_of(bank / 16, bank % 16, 2 * (bank % 8) + 1), 1, 0, 1'b1);
      end
    end
    for (extra = 0; extra < 6; extra++)
      fault_row(3, key_of(0, extra, 16 + extra), 1, 0, 1'b1);
    run_tests(4'hF, 40000);
    check_counters("log-full set-up");
    set_repairs(1'b1);
    status = '0;
    while (!status[STATUS_LOG_FULL]) begin
      core_wait(2000);
      read_register(REG_STATUS, status);
      if (core_cycles > 600000)
        break;
    end
    core_wait(1000);
    if (!status[STATUS_LOG_FULL])
      fail("the log never became full");
    expect_register(REG_STATUS, 32'h50, 32'h50, "LOG_FULL with repairs waiting");
    expect_register(REG_LOG_COUNT, 32'd256, 32'h1FF, "LOG_COUNT when full");
    if (log_total != LOG_ENTRIES)
      fail($sformatf("%0d repairs on the DRAM buses when the log became full", log_total));
    begin
      logic [31:0] data;
      write_register(REG_LOG_INDEX, 32'd255);
      read_register(REG_LOG_DATA, data);
      if (data == 0)
        fail("log entry 255 is empty when the log is full");
    end
    write_register(REG_CONTROL, 32'h3);
    core_wait(2000);
    wait_repairs(200000);
    set_repairs(1'b0);
    check_log("after LOG_CLEAR");
    check_counters("after LOG_CLEAR");
    check_set(0, 0, "repairs after the log was full");
    check_set(0, 14, "repairs after the log was full");
    check_set(3, 16, "repairs after the log was full");
  endtask

  // RUN: APB
  task automatic run_apb();
    logic [31:0] data;
    bit error;
    bit dropped;
    logic [11:0] unmapped [18];
    timing_t timing;

    // Reset values
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CONTROL, '0, 32'h7, "CONTROL reset value");
    expect_register(REG_STATUS, '0, 32'hFF, "STATUS reset value");
    expect_register(REG_SPARES, 32'h5, 32'hF, "SPARES reset value");
    expect_register(REG_LOG_THRESHOLD, 32'h100, 32'h707, "LOG_THRESHOLD reset value");
    expect_register(REG_LOG_COUNT, '0, 32'h1FF, "LOG_COUNT reset value");
    expect_register(REG_LOG_DATA, '0, '1, "LOG_DATA reset value");
    expect_register(REG_TABLE_INDEX, '0, 32'h3FF, "TABLE_INDEX reset value");
    expect_register(REG_TABLE_LOW, '0, '1, "TABLE_LOW reset value");
    expect_register(REG_UNREPAIRABLE_COUNT, '0, '1, "UNREPAIRABLE_COUNT reset value");
    expect_register(REG_REPAIR_COUNT, '0, '1, "REPAIR_COUNT reset value");
    expect_register(REG_GATE_ACTIVITY, GATE_BITS, GATE_BITS, "GATE_ACTIVITY set by reset");
    expect_register(REG_GATE_STATUS, '0, GATE_BITS, "GATE_STATUS after reset");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_register(channel_address(channel, CH_CONTROL), '0, 32'hF, "CH_CONTROL reset value");
      expect_register(channel_address(channel, CH_STATUS), '0, 32'hFF, "CH_STATUS reset value");
      expect_register(channel_address(channel, CH_LATE_COUNT), '0, 32'hFFFF, "CH_LATE_COUNT reset value");
      expect_register(channel_address(channel, CH_TIMING0), 32'h1021_0E0E, '1, "CH_TIMING0 reset value");
      expect_register(channel_address(channel, CH_TIMING1), 32'h0174_0814, 32'h03FF_0F3F, "CH_TIMING1 reset value");
      expect_register(channel_address(channel, CH_TIMING2), 32'h0F08_1026, '1, "CH_TIMING2 reset value");
      expect_register(channel_address(channel, CH_PPR_TIMING), 32'hC350_03E8, '1, "CH_PPR_TIMING reset value");
      expect_register(channel_address(channel, CH_THRESHOLD), 32'h0802, 32'h3F3F, "CH_THRESHOLD reset value");
      expect_register(channel_address(channel, CH_RECORD_COUNT), '0, 32'hFFFF, "CH_RECORD_COUNT reset value");
      expect_register(channel_address(channel, CH_RANGE_COL), '0, 32'h13F, "CH_RANGE_COL reset value");
    end

    // Read and write, with the clamps
    write_check(REG_SPARES, 32'hFFFF_FFFA, 32'hF);
    write_check(REG_SPARES, 32'h3, 32'hF);
    write_check(REG_LOG_INDEX, 32'hFFFF_FFA5, 32'hFF);
    write_check(REG_TABLE_INDEX, 32'hFFFF_F6B7, 32'h3FF);
    write_check(REG_CONTROL, 32'h1, 32'h7);
    write_check(REG_CONTROL, 32'h0, 32'h7);
    write_check(REG_LOG_THRESHOLD, 32'h0302, 32'h707);
    write_check(REG_LOG_THRESHOLD, 32'h0000, 32'h707);
    write_check(REG_LOG_THRESHOLD, 32'h0707, 32'h707);
    write_check(REG_LOG_THRESHOLD, 32'h0205, 32'h707);
    write_check(REG_LOG_THRESHOLD, 32'h0100, 32'h707);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_check(channel_address(channel, CH_MARCH0 + 8'h14), 32'h0000_0123 + 32'(channel * 32'h111), 32'hFFF);
      write_check(channel_address(channel, CH_RANGE_ROW), 32'h1234_0567 ^ 32'(channel), 32'h7FFF_7FFF);
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(channel_address(channel, CH_MARCH0 + 8'h14), 32'h0000_0123 + 32'(channel * 32'h111), 32'hFFF,
                      "CH_MARCH5 of each channel");
    write_check(channel_address(2, CH_TIMING0), 32'hA5C3_3C5A, '1);
    write_check(channel_address(2, CH_TIMING1), 32'hFFFF_FFFF, 32'h03FF_0F3F);
    write_check(channel_address(2, CH_TIMING1), 32'h0000_0100, 32'h03FF_0F3F);
    write_check(channel_address(2, CH_TIMING1), 32'h0000_0000, 32'h03FF_0F3F);
    write_check(channel_address(2, CH_TIMING1), 32'h0155_0315, 32'h03FF_0F3F);
    write_check(channel_address(2, CH_TIMING2), 32'h1207_ABCD, '1);
    write_check(channel_address(2, CH_TIMING2), 32'h3400_0001, '1);
    write_check(channel_address(2, CH_TIMING2), 32'h12FF_FFFF, '1);
    write_check(channel_address(2, CH_PPR_TIMING), 32'h1357_9BDF, '1);
    write_check(channel_address(2, CH_RANGE_BANK), 32'hFFFF_FFFF, 32'hFF3);
    write_check(channel_address(2, CH_RANGE_BANK), 32'h0000_0A52, 32'hFF3);
    write_check(channel_address(2, CH_RANGE_COL), 32'hFFFF_FFEA, 32'h13F);
    write_check(channel_address(2, CH_RANGE_COL), 32'hFFFF_FE15, 32'h13F);
    write_check(channel_address(2, CH_PATTERN), 32'hFFFF_FFFF, 32'hFF07);
    write_check(channel_address(2, CH_THRESHOLD), 32'h0000_0000, 32'h3F3F);
    write_check(channel_address(2, CH_THRESHOLD), 32'h0000_3F3F, 32'h3F3F);
    write_check(channel_address(2, CH_THRESHOLD), 32'h0000_0828, 32'h3F3F);
    write_check(channel_address(2, CH_THRESHOLD), 32'h0000_2005, 32'h3F3F);
    for (int element = 0; element < 8; element++)
      write_check(channel_address(2, CH_MARCH0 + 8'(4 * element)), 32'hFFFF_F000 | 32'(element * 32'h1F3), 32'hFFF);

    // Read-only registers ignore writes
    ignore_write(REG_ID, 32'h0);
    ignore_write(REG_STATUS, 32'hFFFF_FFFF);
    ignore_write(REG_LOG_COUNT, 32'hFFFF_FFFF);
    ignore_write(REG_LOG_DATA, 32'hFFFF_FFFF);
    ignore_write(REG_TABLE_LOW, 32'hFFFF_FFFF);
    ignore_write(REG_TABLE_HIGH, 32'hFFFF_FFFF);
    ignore_write(REG_UNREPAIRABLE_COUNT, 32'hFFFF_FFFF);
    ignore_write(REG_REPAIR_COUNT, 32'hFFFF_FFFF);
    ignore_write(REG_GATE_STATUS, 32'hFFFF_FFFF);
    ignore_write(channel_address(1, CH_STATUS), 32'hFFFF_FFFF);
    ignore_write(channel_address(1, CH_LATE_COUNT), 32'hFFFF_FFFF);
    ignore_write(channel_address(1, CH_RECORD_COUNT), 32'hFFFF_FFFF);

    // Unmapped addresses
    unmapped = '{12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h130, 12'h138, 12'h13C, 12'h160, 12'h1FC, 12'h230, 12'h2F0,
                 12'h330, 12'h430, 12'h460, 12'h500, 12'h504, 12'h800, 12'hFFC};
    for (int index = 0; index < 18; index++) begin
      apb_access(1'b0, unmapped[index], '0, data, error, dropped);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %03h: data %08h pslverr %0b", unmapped[index], data, error));
      apb_access(1'b1, unmapped[index], 32'hFFFF_FFFF, data, error, dropped);
      if (!error)
        fail($sformatf("write of unmapped %03h without pslverr", unmapped[index]));
    end
    expect_register(channel_address(0, CH_THRESHOLD), channel_shadow[0][CH_THRESHOLD >> 2], 32'h3F3F,
                    "CH_THRESHOLD after unmapped writes");
    expect_register(channel_address(0, CH_RECORD_COUNT), '0, 32'hFFFF, "CH_RECORD_COUNT after unmapped writes");
    expect_register(channel_address(3, CH_MARCH0 + 8'h1C), channel_shadow[3][(CH_MARCH0 >> 2) + 7], 32'hFFF,
                    "CH_MARCH7 after unmapped writes");
    apb_access(1'b0, 12'h003, '0, data, error, dropped);
    if (error || data != ID_VALUE)
      fail($sformatf("read of 003 returned %08h pslverr %0b, expected ID", data, error));
    apb_access(1'b1, 12'h00E, 32'h6, data, error, dropped);
    ppr_model::shadow_write(REG_SPARES, 32'h6);
    expect_register(REG_SPARES, 32'h6, 32'hF, "write to 00E reaches SPARES");

    // W1 fields
    write_register(REG_CONTROL, 32'h7);
    expect_register(REG_CONTROL, 32'h1, 32'h7, "CONTROL W1 fields read 0");
    write_register(REG_CONTROL, 32'h0);
    timing = ppr_model::short_timing();
    for (int channel = 0; channel < CHANNELS; channel++)
      program_timing(channel, timing);
    write_register(channel_address(0, CH_CONTROL), 32'hD);
    expect_register(channel_address(0, CH_CONTROL), 32'h1, 32'hF, "CH_CONTROL W1 fields read 0");
    wait_owned(0, 3000);
    set_fence(0, 1'b0);
    wait_handback(0, 2000);
    expect_register(channel_address(0, CH_STATUS), '0, 32'hFF, "CH_STATUS after hand-back");

    // Test registers are taken at START, the pseudo channel range included; GATE_ACTIVITY cleared while a
    // gate runs
    for (int channel = 0; channel < 2; channel++) begin
      program_march(channel, up1(OP_W0), up2(OP_R0, OP_W1), down1(OP_R1));
      program_pattern(channel, 3, 8'h55);
      program_range(channel, 0, 0, 2, 3, 40, 55, 15);
      fault_row(channel, key_of(0, 3, 44), 2, 15, 1'b1);
      host_writes_only[channel] = 1'b1;
      start_test(channel);
    end
    core_wait(600);
    for (int channel = 0; channel < 2; channel++) begin
      program_pattern(channel, 5, 8'hAA);
      program_march(channel, down1(OP_W1), up1(OP_R1));
      program_range(channel, 1, 1, 0, 0, 0, 1, 3);
    end
    write_register(REG_GATE_ACTIVITY, GATE_BITS);
    core_wait(50);
    expect_register(REG_GATE_ACTIVITY, 32'h303, 32'hF3F, "GATE_ACTIVITY cleared during tests of channels 0 and 1");
    begin
      logic [3:0] aborted;
      wait_tests(4'b0011, 40000, aborted);
    end
    check_tables(4'b0011, "tests with registers changed after START");
    check_counters("tests with registers changed after START");

    // CLEAR_ERRORS against late commands
    set_fence(3, 1'b1);
    wait_owned(3, 3000);
    for (int index = 0; index < 3; index++)
      host_script[3].push_back(script_word(sample_index[3] + 10 + 4 * index, row_word(ROW_PRE, index),
                                           column_word(COL_RD, index, index)));
    core_wait(40);
    check_channel_counters(3, "late commands");
    write_register(channel_address(3, CH_CONTROL), 32'h9);
    check_channel_counters(3, "late commands after CLEAR_ERRORS");
    host_script[3].push_back(script_word(sample_index[3] + 10, act_first(key_of(0, 1, 1)), CNOP));
    host_script[3].push_back(script_word(sample_index[3] + 11, act_second(key_of(0, 1, 1)), CNOP));
    core_wait(40);
    check_channel_counters(3, "late ACT");
    set_fence(3, 1'b0);
    wait_handback(3, 2000);
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data, logic [31:0] mask);
    logic [31:0] expected;
    write_register(address, data);
    if (address < 12'h100)
      expected = top_shadow[address >> 2];
    else
      expected = channel_shadow[int'(address[11:8]) - 1][address[7:2]];
    expect_register(address, expected, mask, $sformatf("write of %08h", data));
  endtask

  task automatic ignore_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    bit dropped;
    logic [31:0] unused;
    read_register(address, old_value);
    apb_access(1'b1, address, data, unused, error, dropped);
    if (error)
      fail($sformatf("write to read-only %03h answered with pslverr", address));
    read_register(address, new_value);
    if (new_value != old_value)
      fail($sformatf("read-only %03h changed from %08h to %08h on a write", address, old_value, new_value));
  endtask

  // RUN: CONTROL
  task automatic run_control();
    timing_t timing;
    logic [3:0] aborted;
    logic [31:0] status;
    timing = ppr_model::short_timing();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      timing.wl = 2 + 4 * channel;
      program_timing(channel, timing);
      program_march(channel, up2(OP_W0, OP_R0));
      program_pattern(channel, 1, 0);
      host_writes_only[channel] = 1'b1;
    end
    set_hosts(HOST_TRAFFIC);

    // ABORT stops at a row boundary; the rows read are recorded
    program_pattern(0, 6, 8'h3D);
    program_range(0, 0, 0, 0, 0, 0, 19, 15);
    fault_row(0, key_of(0, 0, 1), 2, 15, 1'b1);
    fault_row(0, key_of(0, 0, 2), 1, 15, 1'b1);
    fault_row(0, key_of(0, 0, 17), 3, 15, 1'b1);

    // START while a test runs is ignored; elements of three and four operations, backgrounds 6 and 7
    program_pattern(1, 7, 8'hE1);
    program_march(1, up1(OP_W0), ppr_model::march_element(1'b0, 4, {OP_W0, OP_R1, OP_W1, OP_R0}),
                  ppr_model::march_element(1'b1, 3, {2'b0, OP_R1, OP_W1, OP_R0}));
    program_range(1, 0, 0, 1, 1, 0, 9, 15);
    fault_row(1, key_of(0, 1, 8), 2, 15, 1'b1);

    // An empty range ends at once
    program_range(2, 0, 0, 3, 2, 0, 9, 15);
    cancel_allowed[2] = 1'b1;

    // FENCE cleared while a test runs holds the fence; rows across bit 12
    program_range(3, 0, 0, 4, 4, 16'h4FFD, 16'h5004, 15);
    fault_row(3, key_of(0, 4, 16'h5001), 2, 15, 1'b1);
    fault_row(3, key_of(0, 4, 16'h4FFE), 1, 15, 1'b1);
    set_fence(3, 1'b1);
    wait_owned(3, 3000);

    for (int channel = 0; channel < CHANNELS; channel++)
      start_test(channel);
    while (rows_done[0] < 4)
      @(posedge clk_core);
    write_channel(0, CH_CONTROL, 32'h4);
    write_channel(1, CH_CONTROL, 32'h2);
    set_fence(3, 1'b0);
    read_channel(3, CH_STATUS, status);
    if (!status[CHS_TEST_BUSY] || !fence_ready[3])
      fail("channel 3: fence or test lost when FENCE was cleared during the test");
    wait_tests(4'hF, 40000, aborted);
    if (aborted != 4'b0001)
      fail($sformatf("aborted tests %04b, expected 0001", aborted));
    for (int channel = 0; channel < CHANNELS; channel++)
      wait_handback(channel, 3000);
    if (first_block_act_index[2] != 0)
      fail("channel 2: BIST command for an empty range");
    check_tables(4'hF, "ABORT, repeated START, empty range");
    check_counters("ABORT, repeated START, empty range");

    // A burst with no read outstanding during a test is flagged and dropped
    timing.trfc = 300;
    program_timing(2, timing);
    program_range(2, 0, 0, 3, 3, 0, 3, 15);
    fault_row(2, key_of(0, 3, 2), 2, 15, 1'b1);
    start_test(2);
    while (!fence_ready[2])
      @(posedge clk_core);
    core_wait(60);
    if (first_block_act_index[2] != 0)
      fail("bench: channel 2 reads began before the stray burst");
    tap_inject[2] = 1'b1;
    tap_unexpected_expected[2] = 1'b1;
    wait_tests(4'b0100, 20000, aborted);
    check_table(2, "test with a stray burst");
    check_channel_counters(2, "test with a stray burst");
    clear_errors(2);
    check_channel_counters(2, "stray burst after CLEAR_ERRORS");

    // TEST_DONE and TEST_ABORTED clear at START
    program_range(0, 0, 0, 0, 0, 0, 1, 3);
    start_test(0);
    read_channel(0, CH_STATUS, status);
    if (status[CHS_TEST_DONE] || status[CHS_TEST_ABORTED] || !status[CHS_TEST_BUSY])
      fail($sformatf("channel 0: status %02h right after START", status[7:0]));
    wait_tests(4'b0001, 20000, aborted);
    check_table(0, "test after the aborted one");

    // PPR_BUSY during a hard repair
    timing.tpgm_hard = 1;
    program_timing(2, timing);
    program_spares(0, 1);
    clear_table();
    program_range(2, 0, 0, 6, 6, 0, 3, 3);
    fault_row(2, key_of(0, 6, 2), 1, 3, 1'b1);
    run_tests(4'b0100, 20000);
    set_repairs(1'b1);
    while (!ppr_active[2])
      @(posedge clk_core);
    core_wait(100);
    read_channel(2, CH_STATUS, status);
    if (!status[CHS_PPR_BUSY] || !status[CHS_OWNED])
      fail($sformatf("channel 2: status %02h during a hard PPR", status[7:0]));
    expect_register(REG_STATUS, 32'h44, 32'h44, "STATUS during a hard PPR");
    wait_repairs(40000);
    set_repairs(1'b0);
    check_log("hard repair");
    check_table(2, "hard repair");
    check_counters("hard repair");
    abort_row_fast_round();
    retest_abort_round();
  endtask

  function automatic logic [7:0] pass_of(step_t step);
    return {step.element, step.key[19:15]};
  endfunction

  // Under ROW_FAST a row's last read ends the element's pass over its bank, so ABORT lets that pass finish
  // and starts no other.
  task automatic abort_row_fast_round();
    step_t issued [$];
    logic [3:0] aborted;
    logic [31:0] status;
    longint deadline;
    int at_abort;
    int at_stop;
    int partial_before;
    int rows_before;
    program_range(1, 0, 0, 2, 3, 0, 5, 3, 1'b1);
    program_pattern(1, 4, 8'h5C);
    program_march(1, up1(OP_W0), up2(OP_R0, OP_W1), down1(OP_R1));
    for (int row = 0; row < 6; row += 2)
      fault_bit(1, key_of(0, 2, row), row % 4, row % 8, 3 * row + 1, 1'b0);
    fault_bit(1, key_of(0, 3, 1), 2, 5, 17, 1'b0);
    ppr_model::commit_all();
    partial_before = partial_records[1];
    rows_before = rows_done[1];
    start_test(1);
    issued = test_stream[1];

    // Element 0 writes 24 addresses in each bank, so ABORT lands inside element 1's pass over bank 2.
    deadline = core_cycles + 20000;
    while (rows_done[1] < rows_before + 56 && core_cycles < deadline)
      @(posedge clk_core);
    write_channel(1, CH_CONTROL, 32'h4);
    at_abort = issued.size() - test_stream[1].size();
    status = '0;
    while (!status[CHS_TEST_DONE] && core_cycles < deadline)
      read_channel(1, CH_STATUS, status);
    at_stop = issued.size() - test_stream[1].size();
    wait_tests(4'b0010, 20000, aborted);
    $display("channel 1: ABORT under ROW_FAST after %0d of %0d commands, stop after %0d", at_abort,
             issued.size(), at_stop);
    if (aborted != 4'b0010 || at_stop == issued.size())
      fail("channel 1: test under ROW_FAST not aborted");
    if (at_abort == 0 || pass_of(issued[at_abort - 1]) != {3'd1, 5'd2})
      fail("bench: ABORT under ROW_FAST did not land inside element 1's pass over bank 2");
    for (int index = at_abort; index < at_stop; index++)
      if (pass_of(issued[index]) != pass_of(issued[index - 1]))
        fail($sformatf("channel 1: %s of element %0d issued after ABORT, a new pass over bank %02h",
                       ppr_model::step_text(issued[index]), issued[index].element, issued[index].key[19:15]));
    if (at_stop > 0 && at_stop < issued.size() && pass_of(issued[at_stop]) == pass_of(issued[at_stop - 1]))
      fail($sformatf("channel 1: ABORT under ROW_FAST stopped inside the pass of element %0d over bank %02h, next %s",
                     issued[at_stop].element, issued[at_stop].key[19:15], ppr_model::step_text(issued[at_stop])));
    ppr_model::commit_all();
    if (partial_records[1] != partial_before)
      fail($sformatf("channel 1: %0d partial records from an abort under ROW_FAST", partial_records[1] - partial_before));
    check_table(1, "ABORT under ROW_FAST");
    check_counters("ABORT under ROW_FAST");
  endtask

  // ABORT during a retest under ROW_FAST: the retest still visits every column of its row in order, each
  // address with its own ACT and PRE, fails, and its record leads to a hard repair.
  task automatic retest_abort_round();
    logic [31:0] status;
    longint deadline;
    int retest_steps;
    int rows_before;
    program_spares(1, 1);
    clear_table();
    program_range(1, 0, 0, 4, 4, 0, 3, 5, 1'b1);
    program_pattern(1, 5, 8'h93);
    program_march(1, up1(OP_W1), down2(OP_R1, OP_W0), up1(OP_R0));
    fault_row(1, key_of(0, 4, 2), 2, 5, 1'b0);
    run_tests(4'b0010, 20000);
    set_repairs(1'b1);
    deadline = core_cycles + 20000;
    while (retest_stream[1].size() == 0 && core_cycles < deadline)
      @(posedge clk_core);
    retest_steps = retest_stream[1].size();
    rows_before = rows_done[1];
    while (active_stream[1] != 2 && core_cycles < deadline)
      @(posedge clk_core);
    core_wait(30);
    write_channel(1, CH_CONTROL, 32'h4);
    if (active_stream[1] != 2 || retest_stream[1].size() == 0)
      fail("bench: the retest ended before its ABORT was written");
    wait_repairs(40000);
    set_repairs(1'b0);
    if (retest_stream[1].size() != 0)
      fail($sformatf("channel 1: retest stopped by ABORT with %0d of %0d commands not issued, next %s",
                     retest_stream[1].size(), retest_steps, ppr_model::step_text(retest_stream[1][0])));
    if (rows_done[1] - rows_before != 18)
      fail($sformatf("channel 1: retest under ROW_FAST closed its row %0d times, expected 18 (3 elements of 6 columns)",
                     rows_done[1] - rows_before));
    expect_register(channel_address(1, CH_STATUS), 32'h08, 32'h1C, "channel 1 status after ABORT during a retest");
    check_log("ABORT during a retest");
    check_table(1, "ABORT during a retest");
    check_counters("ABORT during a retest");

    // ABORT with nothing running is ignored, so the next test runs to its end.
    write_channel(1, CH_CONTROL, 32'h4);
    program_range(1, 0, 0, 4, 4, 4, 5, 1, 1'b1);
    run_tests(4'b0010, 20000);
    check_table(1, "test after an ABORT with none running");
  endtask

  // RETEST MONITOR
  // Row timing of channel 1's retest, from its DFI words, against the timing it took when it started.
  timing_t retest_watch;
  bit retest_watched = 1'b0;
  longint retest_act = 0;
  longint retest_pre = 0;

  always @(negedge clk_core) begin
    if (retest_watched && fence_ready[1]) begin
      if (dfi_ch1_row[2:0] == ROW_ACT) begin
        if (active_stream[1] == 2 && core_cycles < retest_pre + longint'(retest_watch.trp))
          fail($sformatf("channel 1: retest ACT %0d cycles after its PRE, the retest's tRP %0d",
                         core_cycles - retest_pre, retest_watch.trp));
        retest_act = core_cycles;
      end
      if (dfi_ch1_row[2:0] == ROW_PRE) begin
        if (active_stream[1] == 2 && core_cycles < retest_act + longint'(retest_watch.tras))
          fail($sformatf("channel 1: retest PRE %0d cycles after its ACT, the retest's tRAS %0d",
                         core_cycles - retest_act, retest_watch.tras));
        retest_pre = core_cycles;
      end
      if ((dfi_ch1_col[2:0] == COL_RD || dfi_ch1_col[2:0] == COL_WR) && active_stream[1] == 2 &&
          core_cycles < retest_act + longint'(retest_watch.trcd))
        fail($sformatf("channel 1: retest %s %0d cycles after its ACT, the retest's tRCD %0d",
                       dfi_ch1_col[2:0] == COL_RD ? "RD" : "WR", core_cycles - retest_act, retest_watch.trcd));
    end
  end

  // RUN: RETEST_START
  // A START written while a retest runs starts a test that waits for the retest. The retest keeps the March
  // program, pattern, timing and column range it took when it started, and the test takes the new ones.
  task automatic run_retest_start();
    timing_t retest_timing;
    timing_t test_timing;
    logic [3:0] aborted_tests;
    longint deadline;
    int retest_steps;
    retest_timing = ppr_model::short_timing();
    retest_timing.trcd = 6;
    retest_timing.trp = 6;
    retest_timing.tras = 14;
    retest_timing.twr = 4;
    test_timing = ppr_model::short_timing();
    test_timing.trcd = 2;
    test_timing.trp = 2;
    test_timing.tras = 3;
    test_timing.twr = 1;
    set_hosts(HOST_TRAFFIC);
    host_writes_only[1] = 1'b1;
    program_timing(1, retest_timing);
    physical[1] = test_timing;
    retest_watch = retest_timing;
    retest_watched = 1'b1;
    program_spares(1, 0);
    clear_table();
    program_range(1, 0, 0, 5, 5, 1, 1, 15, 1'b1);
    program_pattern(1, 4, 8'h21);
    program_march(1, up1(OP_W0), up2(OP_R0, OP_W1), down1(OP_R1));
    fault_row(1, key_of(0, 5, 1), 2, 15, 1'b1);
    run_tests(4'b0010, 20000);
    set_repairs(1'b1);
    deadline = core_cycles + 20000;
    while (active_stream[1] != 2 && core_cycles < deadline)
      @(posedge clk_core);
    retest_steps = retest_stream[1].size() + 1;
    if (active_stream[1] != 2)
      fail("bench: channel 1 retest did not start");

    // Other settings and START while the retest runs. The DRAM model accepts the shorter timing
    // throughout, so the retest monitor holds the retest to its own.
    write_channel(1, CH_TIMING0, ppr_model::timing_word(0, test_timing));
    program_range(1, 0, 0, 6, 6, 0, 3, 2);
    program_pattern(1, 1, 8'h00);
    program_march(1, up2(OP_W1, OP_R1), down2(OP_R1, OP_W0));
    start_test(1);
    if (active_stream[1] != 2 || retest_stream[1].size() == 0)
      fail("bench: channel 1 retest ended before the START");
    $display("channel 1: START with %0d of %0d retest commands left", retest_stream[1].size(), retest_steps);
    wait_tests(4'b0010, 20000, aborted_tests);
    if (aborted_tests != 0)
      fail("channel 1: test started during a retest ended aborted");
    wait_repairs(20000);
    set_repairs(1'b0);
    if (retest_stream[1].size() != 0)
      fail($sformatf("channel 1: retest ended with %0d of %0d commands not issued", retest_stream[1].size(),
                     retest_steps));
    check_log("START during a retest");
    check_table(1, "START during a retest");
    check_counters("START during a retest");
  endtask

  // RUN SELECTION
  initial begin
    int microseconds;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    void'($value$plusargs("test=%s", test_name));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_period_ps[channel] = core_period_ps;
    end
    channel_phase_ps = '{137, 401, 659, 811};
    if (test_name == "thresholds") begin
      channel_period_ps[0] = core_period_ps * 1004 / 1000;
      channel_period_ps[1] = core_period_ps * 996 / 1000;
      channel_period_ps[2] = core_period_ps * 1009 / 1000;
      channel_period_ps[3] = core_period_ps * 991 / 1000;
    end
    case (test_name)
      "workload": watchdog_us = 400;
      "limits": watchdog_us = 600;
      "repair": watchdog_us = 300;
      "retest_start": watchdog_us = 60;
      default: watchdog_us = 200;
    endcase
    ppr_model::model_init();
    ppr_bench::bench_init();
    bring_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "thresholds": run_thresholds();
      "fence": run_fence();
      "repair": run_repair();
      "reset_core": run_reset_core();
      "reset_ch": run_reset_ch();
      "reset_apb": run_reset_apb();
      "limits": run_limits();
      "apb": run_apb();
      "control": run_control();
      "retest_start": run_retest_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(200);
    finish_run();
  end

endmodule
