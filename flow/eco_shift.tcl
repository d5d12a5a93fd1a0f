source flow/common.tcl
source flow/eco_common.tcl
source flow/scenes.tcl

# SHIFT-MODE HOLD ON THE ROUTED WIRES
# The top's last ECO round (ECO_ROUND=shift in flow/eco.sh), after the rounds
# that repair the functional mode. Shift-mode hold is repaired at global
# routing (flow/shift_hold.tcl), on estimates. On route-17's top, shift-mode
# hold at FF read up to 14.8 ps worse routed and extracted than on the
# global-route estimates (median 0.5 ps, 2,852 endpoints within 60 ps), so
# the routed database is repaired here with both modes loaded, and no hold
# buffer takes a functional path's setup below the ECO's setup margin.
open_scenes $source
set block [ord::get_db_block]
# The clock roots' non-default rule is taken off, as in every ECO session
# (eco_open).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# EXTRACTED TIMING
# As in flow/eco.tcl: placement estimates for the nets that the repair makes,
# the routed wires from the SPEF over them, and global routes for the
# incremental routing.
global_route -congestion_report_file $build/reports/$tag.congestion.rpt
estimate_parasitics -placement
read_spef $build/$source.spef
set worst [report_scenes ${tag}_routed]
set shift_hold [expr {min([dict get $worst shift_ss min], [dict get $worst shift_ff min])}]
if {$shift_hold >= $eco_hold_margin} {
    puts "ECO: shift mode: hold $shift_hold ps at the margin or above, nothing to repair"
    exit
}

# REPAIR
set snapshot [eco_snapshot]
global_route -start_incremental
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 5
set changed [eco_place_changes $snapshot]
puts "ECO: shift mode: [llength $changed] new or resized cells"
if {[llength $changed] == 0} {
    puts "ECO: shift mode: the repair changed nothing"
    exit
}
eco_route_changes $changed $snapshot
report_scenes ${tag}_scenes
