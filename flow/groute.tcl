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
# The slew margin leaves room for the difference between the global-route
# estimates and the routed wires: route-10 met 160 ps here and read up to
# 161.5 ps on scan-enable pins after detailed routing.
# Case analysis makes scan_en and test_mode constants, which repair_design
# leaves alone; the scan-enable trees are checked for slew all the same
# (route-12's top: the repair log's at 179 ps on these estimates and 175 ps
# routed). The case is lifted while repair_design runs, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $groute_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route.incremental.rpt
estimate_parasitics -global_routing
report_stage repaired

# FRESH ROUTES
# The route stage routes the repaired placement afresh (flow/route.tcl), and
# fresh routes read worse than this session's incremental ones: on route-18's
# top, functional setup at SS read +20.3 ps here and -5.3 ps on a fresh
# global routing of the same placement (flow/shift_hold.tcl's first report),
# and the routed top -21.7 ps. So the repaired placement is routed again from
# scratch, and setup and hold are repaired once more on those routes.
global_route -congestion_report_file $build/reports/route.fresh.rpt
estimate_parasitics -global_routing
report_stage fresh
global_route -start_incremental
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route.fresh_incremental.rpt
estimate_parasitics -global_routing
report_stage fresh_repaired
write_stage groute
