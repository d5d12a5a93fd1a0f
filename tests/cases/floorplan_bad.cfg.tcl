set top_module dampier_ppr
set macros {fakeram7_64x256}
set partitions {}
set signal_layers {M2 M8}
set clock_layers {M4 M7}
set macro_halo 2.16
set floorplan_utilization 0.60
set pdn_top_layer M7
set scan_chains {
    8 {clk_core}
}
set scan_sync_first_stage {*stage_one*}
