source flow/common.tcl
source flow/scenes.tcl

# SHIFT-MODE HOLD
# Sign-off times hold in shift mode as well, where every scan flop still has
# its D hold check and the scan clock reaches the trees through the clock
# muxes. Release 1.0 missed it by up to 15 ps at FF on 25 host inputs into
# their port registers, since the repair had seen the functional mode only.
# The repair runs with both modes loaded (flow/scenes.tcl).
open_scenes groute

# The wires are estimated on a fresh global routing of the placement, as the
# route stage routes it (flow/route.tcl). On route-18's top it read
# functional setup at SS 25.6 ps below flow/groute.tcl's last figure (-5.3 ps
# against +20.3 ps), which groute.tcl read on its own incremental routes.
global_route -congestion_report_file $build/reports/shift.congestion.rpt
estimate_parasitics -global_routing
report_scenes shift

# REPAIR
# The incremental global routing starts before the repair, so that it routes
# the nets that the repair creates (flow/eco.tcl).
global_route -start_incremental
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $groute_setup_margin -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/shift.incremental.rpt
estimate_parasitics -global_routing
report_scenes shift_repaired
write_stage groute
