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

# BRANCH BALANCING
# The routes of the trunk and of the gates' first wires differ from the
# placement estimate that the tree stage balanced on (134 ps between the
# analysis lanes and the ungated leaves, cts-5), so the branches are balanced
# again on the global routes.
if {[llength $cts_balance_clocks]} {
    source flow/balance.tcl
    balance_clocks global_routing
    detailed_placement
    # The constraints bring back the derates, and with them the platform's
    # wire settings, which must come before a global route: read after it,
    # the repair refused the estimate (EST-0104, route-9). So the design is
    # routed again in full after them.
    read_constraints func
    set_propagated_clock [all_clocks]
    global_route -congestion_report_file $build/reports/route.balanced.rpt
    estimate_parasitics -global_routing
    report_stage balanced
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route.incremental.rpt
estimate_parasitics -global_routing
report_stage repaired
write_stage groute
