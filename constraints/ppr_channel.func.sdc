# CLOCKS
set period 943
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_core_test -period $period [get_ports clk_core_test]
create_clock -name clk_ch -period $period [get_ports clk_ch]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The top delivers clk_core and clk_core_test on two pins, from a common trunk buffer through
# the top's own cells: three balance buffers to clk_core, the gate_test ICG and two buffers to
# clk_core_test. A path between the two clocks here sees both pins as ideal, while flat timing
# adds the OCV of those 34 to 40 ps (FF) and 65 to 76 ps (SS) past the common point, and the
# gate branch's lag: 5.6 ps at FF and 10.8 ps at SS on the record FIFO's read address (route-13,
# flat, first ECO round finished outside make). The crossings carry 12 ps more for both checks.
set_clock_uncertainty -setup 40 -from [get_clocks clk_core] -to [get_clocks clk_core_test]
set_clock_uncertainty -setup 40 -from [get_clocks clk_core_test] -to [get_clocks clk_core]
set_clock_uncertainty -hold 20 -from [get_clocks clk_core] -to [get_clocks clk_core_test]
set_clock_uncertainty -hold 20 -from [get_clocks clk_core_test] -to [get_clocks clk_core]

# MODE
# Functional mode holds the test controls low, so the clock gates follow their enables and scan muxes take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so their arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ELECTRICAL
set_max_transition 160 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# NORTH: HOST WORDS AND FENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set host_inputs [get_ports {host_row[*] host_col[*]}]
set_input_delay {*}$core -max 490 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 420 [get_ports fence_ready]
set_output_delay {*}$core -min 0 [get_ports fence_ready]

# NORTH: REGISTER BUS
set config_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max 560 $config_inputs
set_input_delay {*}$core -min 0 $config_inputs
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core -max 550 $config_outputs
set_output_delay {*}$core -min 0 $config_outputs

# NORTH: RECORDS AND REPAIRS
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core -max 350 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs
set_input_delay {*}$core -max 430 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set repair_inputs [get_ports {rep_request rep_op[*] rep_key[*]}]
set_input_delay {*}$core -max 490 $repair_inputs
set_input_delay {*}$core -min 0 $repair_inputs
set repair_outputs [get_ports {rep_ack rep_aborted rep_busy}]
set_output_delay {*}$core -max 490 $repair_outputs
set_output_delay {*}$core -min 0 $repair_outputs

# NORTH: REGION ENABLES
# The enable of gate_test meets the ICG early on the trunk, so its budget includes the gate's lead on the leaves.
set_output_delay {*}$core -max 340 [get_ports test_clock_request]
set_output_delay {*}$core -min 0 [get_ports test_clock_request]
set_output_delay {*}$core -max 500 [get_ports analysis_request]
set_output_delay {*}$core -min 0 [get_ports analysis_request]
set_output_delay {*}$core -max 530 [get_ports channel_clock_request]
set_output_delay {*}$core -min 0 [get_ports channel_clock_request]

# SOUTH: DFI
set dfi_outputs [get_ports {dfi_row[*] dfi_col[*] dfi_wrdata[*] dfi_wrdata_en}]
set_output_delay {*}$core -max 430 $dfi_outputs
set_output_delay {*}$core -min 0 $dfi_outputs

# SOUTH: READ TAP
# The top times its tap ports from the mean arrival of the clk_ch registers, which all sit in here, so the budget
# counts from the same mean. It is the top's one plus its port buffer and the wire to this pin.
set channel [at_mean_arrival clk_ch]
set tap_inputs [get_ports {tap_rddata[*] tap_rddata_valid}]
set_input_delay {*}$channel -max 385 $tap_inputs
set_input_delay {*}$channel -min 0 $tap_inputs

# SCAN PORTS
# Chain 0 runs on the core clocks and chain 1 on clk_ch. In this mode their ports only need to be timed, so each gets
# half a cycle of its chain's clock.
set_input_delay {*}$core -max 470 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$channel -max 470 [get_ports {scan_in[1]}]
set_input_delay {*}$channel -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$channel -max 470 [get_ports {scan_out[1]}]
set_output_delay {*}$channel -min 0 [get_ports {scan_out[1]}]

# RESETS
# Resets assert asynchronously into their synchronizers. One period bounds the wire, and hold has no meaning.
set reset_inputs [get_ports {rst_core_n rst_ch_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Gray pointers, synchronized levels and carried resets cross between the core and channel clocks. One period keeps
# the bits of a Gray pointer within one source cycle of each other, and hold has no meaning between these clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks {clk_core clk_core_test}] -to [get_clocks clk_ch]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks {clk_core clk_core_test}]
set_false_path -hold -from [get_clocks {clk_core clk_core_test}] -to [get_clocks clk_ch]
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks {clk_core clk_core_test}]
