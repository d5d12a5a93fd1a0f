# A bad input for scripts/flat_timing, on the netlists of tests/cases/flat_timing_negative: port budgets against
# the mean clock arrival, in a top whose registers all sit in the partition copies, so that the top's own reference
# for its port budgets does not exist.
create_clock -name clk_core -period 400 [get_ports clk_core]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 100 [get_ports {host_row[*]}]
set_input_delay {*}$core -min 0 [get_ports {host_row[*]}]
