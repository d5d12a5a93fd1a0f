# CLOCKS
# The top feeds scan_clk into all three clock ports through its clock muxes. The channel port gets its own copy of
# scan_clk, because its source latency differs. The latencies are the top's arrivals at the partition pins in shift
# mode, so a hold check between the core and channel trees sees the same offset as in flat timing.
set period 10000
create_clock -name scan_clk -period $period [get_ports {clk_core clk_core_test}]
create_clock -name scan_clk_ch -period $period [get_ports clk_ch]
set_clock_latency -source 420 [get_clocks scan_clk]
set_clock_latency -source 150 [get_clocks scan_clk_ch]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode opens every clock gate through its test pin and selects the scan input of every flop. test_mode has no
# case analysis: its only load is the root clock gate's test pin (SE), and with SE held at 1 OpenSTA disables the
# gate's CLK to GCLK arc ("CLK GCLK constant SE=1" in report_disabled_edges), so that no rising edge reached 2,669 of
# the 4,383 registers (route-16). With SE left to the timer, every register is clocked through the gate.
# scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# TEST MODE
# test_mode is static through a shift session: it rises before the first scan_clk edge and falls after the last, with
# the clocks stopped. One core period bounds its wire to the gate.
set_max_delay 943 -ignore_clock_latency -from [get_ports test_mode]
# A static input has no hold check.
set_false_path -hold -from [get_ports test_mode]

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

# SCAN CHAINS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_channel [at_mean_arrival scan_clk_ch]
set_input_delay {*}$scan -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$scan -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$scan_channel -max 2500 [get_ports {scan_in[1]}]
set_input_delay {*}$scan_channel -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$scan_channel -max 2500 [get_ports {scan_out[1]}]
set_output_delay {*}$scan_channel -min 0 [get_ports {scan_out[1]}]

# FUNCTIONAL PORTS
# Every register runs on scan_clk in this mode, so the other data ports get the scan budget as well.
set data_inputs [get_ports {host_row[*] host_col[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rec_ready
  rep_request rep_op[*] rep_key[*]}]
set_input_delay {*}$scan -max 2500 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set data_outputs [get_ports {fence_ready cfg_ack cfg_rdata[*] rec_valid rec_data[*] rep_ack rep_aborted rep_busy
  test_clock_request analysis_request channel_clock_request dfi_row[*] dfi_col[*] dfi_wrdata[*] dfi_wrdata_en}]
set_output_delay {*}$scan -max 2500 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
set tap_inputs [get_ports {tap_rddata[*] tap_rddata_valid}]
set_input_delay {*}$scan_channel -max 2500 $tap_inputs
set_input_delay {*}$scan_channel -min 0 $tap_inputs

# RESETS
# Resets assert asynchronously into their synchronizers. One core period bounds the wire, and hold has no meaning.
set reset_inputs [get_ports {rst_core_n rst_ch_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Only the chains shift in this mode, and each chain stays on one of the two scan clocks. The functional paths between
# them (Gray pointers and synchronized levels) are bounded as in func mode and need no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_clk_ch]
set_max_delay 943 -ignore_clock_latency -from [get_clocks scan_clk_ch] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk_ch]
set_false_path -hold -from [get_clocks scan_clk_ch] -to [get_clocks scan_clk]
