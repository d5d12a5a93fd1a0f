source flow/common.tcl
open_stage groute {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_layers
set_dont_use_cells $place_flavors

# GLOBAL ROUTE
# The guides are built again from the repaired placement. The database stores
# the global routes that the repairs at global routing ended on, and a fresh
# session estimates on them what the session that wrote them read, but the
# top of route-18 routed on those stored routes read setup -32.3 ps at SS
# and hold -0.8 ps at FF, against -21.7 ps and +1.7 ps routed on fresh ones
# (scratch run on the same database, runs/route-19.rst).
global_route -congestion_report_file $build/reports/route.congestion.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    flow_failure "detailed routing ends with $violations violations"
}
check_wired route
check_antennas -report_file $build/reports/route.antenna.rpt
write_stage route
