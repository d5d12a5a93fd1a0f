# CLOCKS
set period 943
create_clock -name clk_core -period $period [get_ports clk_core]
foreach channel {0 1 2 3} {
  create_clock -name clk_ch$channel -period $period [get_ports clk_ch$channel]
}
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the test controls low, so the clock muxes pass the functional clocks, the clock gates follow
# their enables and scan muxes take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# NORTH: HOST WORDS AND FENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set host_inputs [get_ports {host_ch*_row[*] host_ch*_col[*]}]
set_input_delay {*}$core -max 510 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 470 [get_ports {fence_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {fence_ready[*]}]

# SOUTH: DFI
set dfi_outputs [get_ports {dfi_ch*_row[*] dfi_ch*_col[*] dfi_ch*_wrdata[*] dfi_ch*_wrdata_en}]
set_output_delay {*}$core -max 375 $dfi_outputs
set_output_delay {*}$core -min 0 $dfi_outputs

# SOUTH: READ TAPS
# Every clk_ch register sits in a partition, and the mean arrival of sourced sdc.tcl leaves macros out, so at this
# level it would count the tap from the clk_ch port's edge, about 280 ps (SS) before the registers' mean that the
# budget names. The budget therefore counts from the partition's clk_ch pin plus the mean insertion behind it, as
# the partition's timing view states it (constraints/partition_insertion.tcl).
source constraints/partition_insertion.tcl
lassign [partition_insertion clk_ch] tap_early tap_late
foreach channel {0 1 2 3} {
  set tap_inputs [get_ports "tap_ch${channel}_rddata\[*\] tap_ch${channel}_rddata_valid"]
  set tap_pin [get_pins u_channel$channel/clk_ch]
  set_input_delay -clock clk_ch$channel -reference_pin $tap_pin -max [expr {330 + $tap_late}] $tap_inputs
  set_input_delay -clock clk_ch$channel -reference_pin $tap_pin -min $tap_early $tap_inputs
}

# WEST TO EAST: RETURN BUS
set return_inputs [get_ports {ret_in_data[*] ret_in_valid}]
set_input_delay {*}$core -max 425 $return_inputs
set_input_delay {*}$core -min 0 $return_inputs
set return_outputs [get_ports {ret_out_data[*] ret_out_valid}]
set_output_delay {*}$core -max 425 $return_outputs
set_output_delay {*}$core -min 0 $return_outputs

# WEST: APB
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Chains 2c and 2c+1 run through partition c on its core and channel clocks. Chain 8 runs through top registers on
# clk_core, and chain 9 through the APB registers on clk_apb. In this mode nothing outside uses them, so each is only
# bounded by a cycle of the clock at its end of the chain less 100 ps. The chain ends sit in the partitions, up to
# 350 um from the west edge, and half a cycle would not cover that wire.
foreach channel {0 1 2 3} {
  set core_chain [expr {2 * $channel}]
  set channel_chain [expr {2 * $channel + 1}]
  set_input_delay {*}$core -max 100 [get_ports "scan_in\[$core_chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$core_chain\]"]
  set_output_delay {*}$core -max 100 [get_ports "scan_out\[$core_chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$core_chain\]"]
  # The channel chain starts and ends on partition registers, so its budget counts from the partition's registers
  # as the read taps' does (release 1.0 counted from the clk_ch port edge, 33 ps short on scan_out[7]).
  set chain_end [list -clock clk_ch$channel -reference_pin [get_pins u_channel$channel/clk_ch]]
  set_input_delay {*}$chain_end -max [expr {100 + $tap_late}] [get_ports "scan_in\[$channel_chain\]"]
  set_input_delay {*}$chain_end -min $tap_early [get_ports "scan_in\[$channel_chain\]"]
  set_output_delay {*}$chain_end -max [expr {100 - $tap_late}] [get_ports "scan_out\[$channel_chain\]"]
  set_output_delay {*}$chain_end -min [expr {-$tap_early}] [get_ports "scan_out\[$channel_chain\]"]
}
set_input_delay {*}$core -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[9]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[9]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[9]}]

# RESETS
# Resets assert asynchronously into their synchronizers. One core period bounds the wire, and hold has no meaning.
set reset_inputs [get_ports {rst_core_n rst_ch*_n rst_apb_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# The partitions' views turn their reset pins into setup checks, which only a clocked arrival constrains. Each port
# gets a zero delay on the clock of the pins that it reaches, and the bounds here replace that clock's check. The wire
# from the port to each partition pin gets half of the period, and the partition bounds its own side from the pin.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
foreach channel {0 1 2 3} {
  set_input_delay 0 -clock clk_ch$channel [get_ports rst_ch${channel}_n]
}
set_max_delay 470 -ignore_clock_latency -from $reset_inputs -to [get_pins {u_channel*/rst_core_n u_channel*/rst_ch_n}]

# CROSSINGS
# The APB bridge hands requests and answers between clk_apb and clk_core as synchronized levels with held data. One
# core period keeps the held data ahead of its synchronized level, and hold has no meaning between these clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
