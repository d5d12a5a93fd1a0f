source flow/common.tcl
source flow/eco_common.tcl
set_thread_count $::env(NUM_THREADS)

# SHIFT-MODE HOLD ON THE ROUTED WIRES
# The top's last ECO round, after flow/eco.sh. The ECO's rounds repair the
# functional mode; shift-mode hold is repaired at global routing
# (flow/shift_hold.tcl), on estimates. On route-17's top, shift-mode hold at
# FF read up to 14.8 ps worse routed and extracted than on the global-route
# estimates (median 0.5 ps, 2,852 endpoints within 60 ps), so the routed
# database is repaired here with both modes loaded, as four scenes, and no
# hold buffer takes a functional path's setup below the ECO's setup margin.
# Each mode's constraints are the files that flow/write_mode_sdc.tcl wrote
# from the ECO's database and its extracted wires.

# SESSION
source $platform/liberty_suppressions.tcl
foreach corner {ss ff} {
    set liberty($corner) {}
    foreach file [concat [liberty_files $corner {L R SL}] [partition_liberty_files $corner]] {
        read_liberty $file
        lappend liberty($corner) $file
    }
}
# The SRAMs' one typical view serves both corners.
foreach file [macro_liberty_files] {
    read_liberty $file
    lappend liberty(ss) $file
    lappend liberty(ff) $file
}
read_db $build/eco.odb
set block [ord::get_db_block]
# The clock roots' non-default rule is taken off, as in every ECO session
# (flow/eco_common.tcl, eco_open).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $build/eco.$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set scenes {}
foreach mode {func shift} {
    foreach corner {ss ff} {
        define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
        lappend scenes ${mode}_$corner
    }
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layers
set_dont_use_cells $place_flavors

proc eco_scene_slacks {stage} {
    global scenes
    set worst {}
    foreach scene $scenes {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes [get_scenes $scene] \
                -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                error "$stage: no $delay path in scene $scene"
            }
            set slack [sta::time_sta_ui [$path slack]]
            dict set worst $scene $delay $slack
            puts [format "%s: %s worst %s slack %.1f ps at %s" $stage $scene \
                [dict get {max setup min hold} $delay] $slack [get_full_name [$path pin]]]
        }
    }
    return $worst
}

# EXTRACTED TIMING
# As in flow/eco.tcl: placement estimates for the nets that the repair makes,
# the routed wires from the SPEF over them, and global routes for the
# incremental routing.
global_route -congestion_report_file $build/reports/eco_shift.congestion.rpt
estimate_parasitics -placement
read_spef $build/eco.spef
set worst [eco_scene_slacks eco_shift_routed]
set shift_hold [expr {min([dict get $worst shift_ss min], [dict get $worst shift_ff min])}]
if {$shift_hold >= $eco_hold_margin} {
    puts "ECO: shift mode: hold $shift_hold ps at the margin or above, nothing to repair"
    exit
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set net_pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set net_pins_before [$net getName] [eco_net_pins $net]
    }
}
global_route -start_incremental
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 5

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
puts "ECO: shift mode: [llength $changed] new or resized cells"
if {[llength $changed] == 0} {
    puts "ECO: shift mode: the repair changed nothing"
    exit
}
set dirty [eco_dirty_nets $changed $eco_neighbour_halo]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $net_pins_before $name]
                              || [dict get $net_pins_before $name] ne [eco_net_pins $net])} {
        dict set dirty $name $net
    }
}
eco_destroy_wires $dirty
puts "ECO: shift mode: [dict size $dirty] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_shift.congestion.rpt
repair_antennas -iterations 5 -ratio_margin 20
set pin [eco_detailed_route eco_shift]
if {$pin ne ""} {
    error "the detailed router stopped in the shift-mode round ($pin)"
}
eco_write_result eco_shift
eco_scene_slacks eco_shift
