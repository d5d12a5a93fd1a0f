# CLOCKS
# scan_clk is created at its own port. With test_mode at 1 every clock mux selects it, so each tree sees scan_clk
# with the latency of its real path from the west edge.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode selects scan_clk in the clock muxes, opens every clock gate through its test pin and selects the scan
# input of every flop. test_mode is held at 1 in the six clock muxes' select pins, not at its port: its other loads
# are the clock gates' test pins (SE), here and in the partitions, and with SE held at 1 OpenSTA disables each gate's
# CLK to GCLK arc ("CLK GCLK constant SE=1" in report_disabled_edges), so that no rising edge reached 3,934 of the
# 5,380 registers at the top and 18,358 of 22,900 flat (route-16). With SE left to the timer, every register is
# clocked through its gate.
set_case_analysis 1 [get_pins {u_top_clocks.u_mux_*.u_mux/B2 u_top_clocks.u_mux_*.u_select_inverter/A}]
# scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ELECTRICAL
set_max_transition 160 [current_design]
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# APB TREE
# The APB registers' tree is about 400 ps shorter than clk_core's (route-6), and chain 9 holds only APB registers. In
# this mode scan_clk reaches that tree through the APB clock mux, where it is a clock of its own, so that chain 9 and
# the APB ports count from their own registers' mean arrival. No chain passes between the two clocks (chain 9 is
# stitched on clk_apb alone, and scripts/scan_shift shifts every chain), and with scan_en at 1 no flop takes its D
# input, so the functional paths between the two trees carry nothing in this mode and hold has no meaning on them.
create_generated_clock -name scan_clk_apb -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_top_clocks.u_mux_apb.u_mux/Y]
set_clock_uncertainty -setup 28 [get_clocks scan_clk_apb]
set_clock_uncertainty -hold 8 [get_clocks scan_clk_apb]
# No chain and no captured path runs from the APB tree to the core tree in this mode.
set_false_path -hold -from [get_clocks scan_clk_apb] -to [get_clocks scan_clk]
# No chain and no captured path runs from the core tree to the APB tree in this mode.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_clk_apb]

# SCAN CHAINS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set apb [at_mean_arrival scan_clk_apb]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8]}]
set_input_delay {*}$scan -max 2000 $core_chains
set_input_delay {*}$scan -min 0 $core_chains
set_output_delay {*}$scan -max 2000 $core_chain_ends
set_output_delay {*}$scan -min 0 $core_chain_ends
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[9]}]

# FUNCTIONAL PORTS
# Every register runs on scan_clk in this mode, so the other data ports get the scan budget as well.
set data_inputs [get_ports {host_ch*_row[*] host_ch*_col[*] tap_ch*_rddata[*] tap_ch*_rddata_valid ret_in_data[*]
  ret_in_valid}]
set_input_delay {*}$scan -max 2000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
# The read taps reach only D inputs of the partitions' scan flops, which take their scan input in this mode, so
# nothing that they carry is captured. Flat, with the partitions' netlists, every tap path in this mode ends
# unconstrained on such a D pin (route-10). The partitions' timing views keep those checks without the mode
# (release 1.0 read hold misses of up to 35 ps at FF on them), so no path from the taps is timed in this mode. A
# hold-only exception left them timed for setup, which sign-off's constrained check refuses for a clocked port
# (route-12: 1,028 ports).
set_false_path -from [get_ports {tap_ch*_rddata[*] tap_ch*_rddata_valid}]
set data_outputs [get_ports {fence_ready[*] dfi_ch*_row[*] dfi_ch*_col[*] dfi_ch*_wrdata[*] dfi_ch*_wrdata_en
  ret_out_data[*] ret_out_valid}]
set_output_delay {*}$scan -max 2000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TEST MODE
# test_mode is static through a shift session: it rises before the first scan_clk edge and falls after the last, with
# the clocks stopped. Here it still reaches the clock gates' SE pins, the partitions' test_mode pins and the muxes'
# select pins (those held above). One core period bounds its wire.
set_max_delay 943 -ignore_clock_latency -from [get_ports test_mode]
# A static input has no hold check.
set_false_path -hold -from [get_ports test_mode]

# RESETS
# Resets assert asynchronously into their synchronizers. One core period bounds the wire, and hold has no meaning.
set reset_inputs [get_ports {rst_core_n rst_ch*_n rst_apb_n}]
# One core period bounds the reset wire to its synchronizers.
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
# An asynchronous assertion has no hold check.
set_false_path -hold -from $reset_inputs
# The partitions' views turn their reset pins into setup checks, which only a clocked arrival constrains. Each port
# gets a zero delay on scan_clk, and the bounds here replace its check. The wire from the port to each partition pin
# gets half of the period, and the partition bounds its own side from the pin.
set_input_delay 0 -clock scan_clk [get_ports {rst_core_n rst_ch*_n}]
# Half a core period bounds the wire from each reset port to the partitions' pins.
set_max_delay 470 -ignore_clock_latency -from $reset_inputs -to [get_pins {u_channel*/rst_core_n u_channel*/rst_ch_n}]
