# COMMON
set top_module dampier_ppr
set clock_period_ps 943
set macros {fakeram7_64x256 fakeram7_256x32}
set partitions {ppr_channel}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set macro_halo 2.16
set macro_halo_y 0.54                           ;# two rows, so the strip under the partitions keeps its rows

# SYNTHESIS
set synth_blackboxes {ppr_channel}
set synth_partition_macros {fakeregfile_32x46 fakeregfile_64x64}   ;# parsed with the partition's sources
set synth_flavors {L}

# FLOORPLAN
set floorplan_utilization 0.50
set floorplan_die {489.456 163.08}              ;# um, the outline frozen with the RTL (79,821 um2)
set floorplan_core_margin 1.296               ;# on the M5 and site grids
set floorplan_channel 10.368                   ;# between partitions, at most 12 um
set floorplan_strip_rows 12                    ;# port buffers and clk_ch muxes under the partitions
set floorplan_corridor 8.0                     ;# macro-free band for the return bus, at least
set floorplan_return_columns 4                 ;# registers a row in each return-bus stage

# POWER GRID
set pdn_m5_pitch 5.4
set pdn_pin_layers {M7}
set pdn_top_layer M7
set pdn_m7_pitch 10.8
set pdn_macro_halo {2.16 0.27 2.16 0.27}       ;# um left, bottom, right, top: a row inside the rows' cut
set pdn_macro_m5_width 0.12
set pdn_macro_m5_spacing 0.072
set pdn_macro_m5_pitch 5.4
set pdn_macro_m5_offset 0.3

# SCAN
set scan_chains {
    8 {clk_core}
    9 {clk_apb}
}
set scan_sync_first_stage {*stage_one*}
set scan_stripe 5.4

# PLACEMENT
set place_density 0.55
set place_flavors {L R}
set place_repair_timing 1
set place_max_displacement {80 80}               ;# um in x and y, out of the partitions' shadow

# CLOCK TREE
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Smaller clusters and shorter spans keep the leaves of the wide top under 60 um.
set cts_options {-sink_clustering_size 24 -sink_clustering_max_diameter 60 -distance_between_buffers 80}
set cts_hold_margin 10                         ;# ps: 5 left 7 hold misses of 4 ps in route-6
set cts_hold_delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set cts_hold_buffer_percent 70
set cts_balance_clocks {clk_core}
set cts_balance_cell BUFx2_ASAP7_75t_L
set cts_balance_percentile 0.99                 ;# the target: the west return-bus column (cts-4)
set cts_balance_tolerance 10                   ;# ps
set cts_leaf_reach 40                         ;# um from a leaf buffer to its sinks
set cts_leaf_fanout 32                        ;# sinks a leaf may take when sinks move
set cts_leaf_offset 15                        ;# um from a leaf buffer to the centre of its sinks
set cts_trunk_driver u_top_clocks.u_mux_core.u_mux
set cts_trunk_buffer BUFx12_ASAP7_75t_L
set cts_trunk_repeat 50.0                       ;# um between trunk buffers, at most
set cts_trunk_spine_offset 4.0                  ;# um over the partitions' clk_core pins
set cts_trunk_analysis_gate u_top_clocks.gate_analysis.u_icg
set cts_trunk_log_gate u_top_clocks.gate_log.u_icg
set cts_trunk_test_gates u_top_clocks.gate_test%d.u_icg
set cts_trunk_other_clocks {u_top_clocks.u_mux_apb.u_mux}

# ROUTING
set groute_slew_margin 10                       ;# percent: the routed SE pins came out up to 1.5 ps over 160 ps in route-10
set groute_setup_margin 20                       ;# ps: routing took 20 ps from the repaired paths in route-6
set shift_hold_margin 5                          ;# ps, in shift mode only: at 10, 181 hold cells at the return bus inputs left the route stage's global routing 4 tracks over (route-18)

# ECO
set eco_slew_margin 5                           ;# percent, on the routed and extracted wires
set eco_setup_margin 5                           ;# ps, on the routed and extracted wires
# Hold after the ECO's own routing reads lower than the repair's estimate: in a
# hand run of route-13's second round (scratch), a path that the repair left at
# +3 ps or more read -0.6 ps once routed and extracted (u_lane0.compute_mask[16]_reg/SI, FF).
set eco_hold_margin 6                            ;# ps
set eco_neighbour_halo 1.0                       ;# um around a new cell whose nets are routed again
set eco_access_retries 2                         ;# routings again around a pin without access (DRT-1231)
