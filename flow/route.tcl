source flow/common.tcl
open_stage cts {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_layers
set_dont_use_cells $place_flavors

# GLOBAL ROUTE
# Global routing stops on overflow, so detailed routing never starts on a
# congested design.
pin_access
global_route -congestion_report_file $build/reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# REPAIR
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route.incremental.rpt
estimate_parasitics -global_routing
report_stage repaired
write_stage groute

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20

# DETAILED ROUTE
lassign $signal_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/reports/route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    flow_failure "detailed routing ends with $violations violations"
}
check_antennas -report_file $build/reports/route.antenna.rpt
write_stage route
