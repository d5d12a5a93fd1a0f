source flow/common.tcl
open_stage route {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_layers
set_dont_use_cells $place_flavors
set block [ord::get_db_block]

# EXTRACTED TIMING
# The repair reads the routed wires, not the estimates that the global
# routing repair closed on (route-7 lost 20 ps between the two). The
# extraction is written and read back for both corners, as the finish stage
# does: taken as it stands, it read a hold miss of 113 ps where the SPEF gives
# 19 ps (route-9).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage routed

# REPAIR
# Nothing changes when the routed timing meets. Otherwise only new and resized
# cells move, and the design is routed again from fresh global routes: an
# incremental route from a new session left the detailed router with every
# old wire beside its new guides (821,033 violations, route-8).
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The database is never written after an extraction, which reorders the
# wires and drops the router's patches: an ECO database written so gave
# 8,188 Min_Area markers on M2, stacked vias written as two via names at one
# point, and two M2 wires lost from the stream (route-8). When the routed
# timing meets, the routed database is taken as it stands.
if {$worst_setup >= 0 && $worst_hold >= 0} {
    puts "ECO: routed timing meets (setup $worst_setup ps, hold $worst_hold ps), nothing to repair"
    file copy -force $build/route.odb $build/eco.odb
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
# The kit's delay cells serve the hold repair only: allowed from the start,
# they became the slew repair's wire buffers (two HB1xp67 of 100 and 134 ps
# on lane 0's table address, -153.2 ps after the ECO in release 1.0).
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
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

foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_report_file $build/reports/eco.congestion.rpt
repair_antennas -iterations 5 -ratio_margin 20
detailed_route -output_drc $build/reports/eco.drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    flow_failure "detailed routing after the ECO ends with $violations violations"
}
check_antennas -report_file $build/reports/eco.antenna.rpt
global_connect
check_placement -verbose
write_stage eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco
