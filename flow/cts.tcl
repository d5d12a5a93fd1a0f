source flow/common.tcl
open_stage place {ss ff}
read_constraints func
set_layers
set_dont_use_cells $place_flavors
estimate_parasitics -placement

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is far below the
# platform's average clock wire.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# REPAIR
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

check_supplies
report_stage cts
report_clock_skew >> $build/reports/cts.timing.rpt
report_clock_latency >> $build/reports/cts.timing.rpt
write_stage cts
