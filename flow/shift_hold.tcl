source flow/common.tcl
open_stage groute {ss ff}
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_layers
set_dont_use_cells $place_flavors

# SHIFT-MODE HOLD
# Sign-off times hold in shift mode as well, where every scan flop still has
# its D hold check and the scan clock reaches the trees through the clock
# muxes. Release 1.0 missed it by up to 15 ps at FF on 25 host inputs into
# their port registers, since the repair had seen the functional mode only.
# Setup in this mode has a 10 ns period, so the margin costs nothing there.
global_route -congestion_report_file $build/reports/shift.congestion.rpt
estimate_parasitics -global_routing
report_stage shift
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/shift.incremental.rpt
estimate_parasitics -global_routing
report_stage shift_repaired
write_stage groute
