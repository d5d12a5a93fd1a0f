source flow/common.tcl
open_stage route {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_layers
set_dont_use_cells $place_flavors
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
set block [ord::get_db_block]

# EXTRACTED TIMING
# The repair reads the routed wires, not the estimates that the global
# routing repair closed on (route-7 lost 20 ps between the two).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage routed

# REPAIR
# Cells and their masters before the repair, so that only new and resized
# cells move and only their nets are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "ECO: [llength $changed] new or resized cells"

# Every net on a changed cell loses its wires and is routed again.
set dirty {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] $net
        }
    }
}
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $dirty] nets routed again"
# A fresh session's incremental routing reports a little congestion that the
# detailed router clears (route-8, partition), so only its violations count.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco.congestion.rpt
detailed_route -output_drc $build/reports/eco.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    flow_failure "detailed routing after the ECO ends with $violations violations"
}
check_antennas -report_file $build/reports/eco.antenna.rpt
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
write_stage eco
