# A bad input for scripts/flat_timing, on the netlists of tests/cases/flat_timing_negative: the clock is defined at
# its port, but case analysis holds the port's buffer input, so that no clock edge reaches any register.
create_clock -name clk_core -period 400 [get_ports clk_core]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_pins clk_core_root/A]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk_core -max 100 [get_ports {host_row[*]}]
set_input_delay -clock clk_core -min 0 [get_ports {host_row[*]}]
