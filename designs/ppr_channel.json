{
  "top": "ppr_channel",
  "files": [
    "rtl/ppr_bist.sv",
    "rtl/ppr_bist_address.sv",
    "rtl/ppr_bist_sequencer.sv",
    "rtl/ppr_bist_write_data.sv",
    "rtl/ppr_channel.sv",
    "rtl/ppr_channel_registers.sv",
    "rtl/ppr_channel_tap.sv",
    "rtl/ppr_clock_gate.sv",
    "rtl/ppr_command_path.sv",
    "rtl/ppr_compare.sv",
    "rtl/ppr_job_control.sv",
    "rtl/ppr_merge_buffer.sv",
    "rtl/ppr_pattern.sv",
    "rtl/ppr_read_address_fifo.sv",
    "rtl/ppr_read_address_ram.sv",
    "rtl/ppr_record_fifo.sv",
    "rtl/ppr_record_mover.sv",
    "rtl/ppr_record_ram.sv",
    "rtl/ppr_region_request.sv",
    "rtl/ppr_reset_sync.sv",
    "rtl/ppr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_core_test",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ch",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ch_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dampier_ppr_tb",
    "files": [
      "rtl/dampier_ppr.sv",
      "rtl/ppr_analysis_lane.sv",
      "rtl/ppr_apb_slave.sv",
      "rtl/ppr_clock_mux.sv",
      "rtl/ppr_edge_registers.sv",
      "rtl/ppr_log_ram.sv",
      "rtl/ppr_register_file.sv",
      "rtl/ppr_repair_log.sv",
      "rtl/ppr_repair_scheduler.sv",
      "rtl/ppr_return_bus.sv",
      "rtl/ppr_return_stage.sv",
      "rtl/ppr_table_ram.sv",
      "rtl/ppr_top_clocks.sv",
      "model/ppr_model_pkg.sv",
      "tb/ppr_bench_pkg.sv",
      "tb/ppr_host_model.sv",
      "tb/ppr_dram_model.sv",
      "tb/ppr_return_traffic.sv",
      "tb/ppr_apb_master.sv",
      "tb/dampier_ppr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 24,
    "instance": "dut.u_channel0",
    "plusargs": ["+test=workload", "+test=idle", "+test=thresholds", "+test=fence", "+test=repair", "+test=reset_core", "+test=reset_ch", "+test=reset_apb", "+test=limits", "+test=apb", "+test=control", "+test=retest_start"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ppr_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppr_channel.cfg.tcl",
    "sdc": [
      "constraints/ppr_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
