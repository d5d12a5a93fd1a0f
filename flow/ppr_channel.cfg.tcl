# COMMON
set top_module ppr_channel
set clock_period_ps 943
set macros {fakeregfile_32x46 fakeregfile_64x64}
set partitions {}
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set macro_halo 2.16

# SYNTHESIS
set synth_blackboxes {}
set synth_partition_macros {}
set synth_flavors {L}

# FLOORPLAN
set floorplan_utilization 0.54
set floorplan_aspect 0.75                      ;# height over width
set floorplan_core {95.472 71.82}               ;# um, the outline frozen with the RTL (die 7,022.9 um2)
set floorplan_margin {0.432 0.54}             ;# x on the M5 and site grids, y two rows

# POWER GRID
set pdn_m5_pitch 1.35                         ;# um; at 2.7, one M2-M5 via stack a rail every 2.7 um left 5.8 mV under the compare adders (route-17)
set pdn_pin_layers {M5 M6}
set pdn_top_layer M6
set pdn_macro_halo {2.16 1.89 2.16 1.89}       ;# um left, bottom, right, top: a row inside the rows' cut
set pdn_macro_m5_width 0.12
set pdn_macro_m5_spacing 0.42
set pdn_macro_m5_pitch 1.08                    ;# five VDD straps across fakeregfile_32x46
set pdn_macro_m5_offset 0.3

# SCAN
set scan_chains {
    0 {clk_core clk_core_test}
    1 {clk_ch}
}
set scan_sync_first_stage {*stage_one*}
set scan_stripe 5.4

# PLACEMENT
set place_density 0.62
set place_flavors {L R}
set place_repair_timing 1
set place_max_displacement {30 30}               ;# um in x and y

# CLOCK TREE
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_options {}
set cts_hold_margin 5                          ;# ps, the gap between flat and block timing
set cts_hold_delay_cells {}
set cts_hold_buffer_percent 40
set cts_balance_clocks {}
set cts_balance_cell BUFx2_ASAP7_75t_L
set cts_balance_percentile 0.99
set cts_balance_tolerance 10                   ;# ps
set cts_trunk_driver ""

# ROUTING
set groute_slew_margin 10                       ;# percent: the routed SE pins came out up to 1.5 ps over 160 ps in route-10
set groute_setup_margin 0

# ECO
set eco_slew_margin 5                           ;# percent, on the routed and extracted wires
set eco_setup_margin 5                           ;# ps, on the routed and extracted wires
# Hold after the ECO's own routing reads lower than the repair's estimate: in
# route-15's first build the repair left the record FIFO's read address to its
# register file at +3.2 ps, above a 3 ps margin, and it read -0.6 ps once
# routed and extracted (u_record_fifo.u_ram.u_ram/raddr_in[1], FF).
set eco_hold_margin 6                            ;# ps
set eco_neighbour_halo 1.0                       ;# um around a new cell whose nets are routed again
set eco_access_retries 2                         ;# routings again around a pin without access (DRT-1231)

# VIEWS
# The slew that the top delivers at each clock pin, rise and fall in ps, per corner: route-15's routed top, the worst
# of the four copies rounded up (clk_core and clk_core_test from BUFx2 balance buffers, clk_ch from the channel clock
# mux). Written at an ideal 0 ps, the views had every arc behind a clock pin early: route-15's clock to rec_valid read
# 13.5 ps less at SS than flat timing, which took a flat setup path to -0.4 ps while the top read +11.1 ps.
set view_clock_transition {
    ss {clk_core {47 36} clk_core_test {44 34} clk_ch {60 48}}
    tt {clk_core {31 26} clk_core_test {29 24} clk_ch {41 35}}
    ff {clk_core {23 20} clk_core_test {22 19} clk_ch {31 28}}
}
