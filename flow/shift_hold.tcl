source flow/common.tcl
set_thread_count $::env(NUM_THREADS)

# SHIFT-MODE HOLD
# Sign-off times hold in shift mode as well, where every scan flop still has
# its D hold check and the scan clock reaches the trees through the clock
# muxes. Release 1.0 missed it by up to 15 ps at FF on 25 host inputs into
# their port registers, since the repair had seen the functional mode only.
#
# The repair runs with both modes loaded, as four scenes (each mode at SS and
# FF), so that a hold buffer for shift mode keeps the functional paths' setup
# at the margin of the setup repair. Repaired in shift mode alone (route-17),
# 74 hold buffers took functional setup at SS from +10.8 to -58.1 ps on these
# estimates: one of them, 110 ps on host_ch0_col[15] into host_col[15]_reg,
# whose capture register is 81 ps early at SS and 30 ps late at FF. Routing
# then read -73.2 ps and the ECO recovered it by threshold-voltage swaps.
# Each mode's constraints are the files that flow/mode_sdc.tcl wrote.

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
read_db $build/groute.odb
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode $build/groute.$mode.sdc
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

proc report_scenes {stage} {
    global build scenes
    set file $build/reports/$stage.timing.rpt
    file delete $file
    foreach scene $scenes {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes [get_scenes $scene] \
                -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                error "$stage: no $delay path in scene $scene"
            }
            puts [format "%s: %s worst %s slack %.1f ps at %s" $stage $scene \
                [dict get {max setup min hold} $delay] [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
            report_checks -path_delay $delay -scenes [get_scenes $scene] -sort_by_slack -group_path_count 2 \
                -fields {slew cap fanout} -digits 1 >> $file
        }
    }
    report_cell_counts $stage
}

global_route -congestion_report_file $build/reports/shift.congestion.rpt
estimate_parasitics -global_routing
report_scenes shift

# REPAIR
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $groute_setup_margin -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/shift.incremental.rpt
estimate_parasitics -global_routing
report_scenes shift_repaired
write_stage groute
