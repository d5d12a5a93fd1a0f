create_clock -name clk_core -period 943 [get_ports clk_core]
foreach channel {0 1 2 3} {
  create_clock -name clk_ch$channel -period 943 [get_ports clk_ch$channel]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk_core -max 200 [get_ports {request host_row[*]}]
set_input_delay -clock clk_core -min 100 [get_ports {request host_row[*]}]
set_output_delay -clock clk_core -max 200 [get_ports {fence_ready[*] analysis_out log_out}]
set_output_delay -clock clk_core -min 0 [get_ports {fence_ready[*] analysis_out log_out}]
foreach channel {0 1 2 3} {
  set_input_delay -clock clk_ch$channel -max 200 [get_ports "tap_request\[$channel\]"]
  set_input_delay -clock clk_ch$channel -min 100 [get_ports "tap_request\[$channel\]"]
  set_output_delay -clock clk_ch$channel -max 200 [get_ports "tap_valid\[$channel\]"]
  set_output_delay -clock clk_ch$channel -min 0 [get_ports "tap_valid\[$channel\]"]
}
