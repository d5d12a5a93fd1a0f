# SESSIONS WITH BOTH MODES
# The top's shift-mode hold repairs (flow/shift_hold.tcl at global routing,
# flow/eco_shift.tcl on the routed wires) load the functional and the shift
# mode as four OpenSTA scenes, each mode at SS and FF, so that no hold buffer
# for shift mode takes a functional path's setup below the repair's setup
# margin. Repaired in shift mode alone (route-17), 74 hold buffers took
# functional setup at SS from +10.8 to -58.1 ps at global routing. Each
# mode's constraints are the files that flow/mode_sdc.tcl wrote from the same
# stage: the sign-off helper's at_mean_arrival works in one mode a session.

# Opens a stage's database with both modes' constraints and the scenes
# func_ss, func_ff, shift_ss and shift_ff.
proc open_scenes {stage} {
    global build platform place_flavors scenes
    set_thread_count $::env(NUM_THREADS)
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
    read_db $build/$stage.odb
    set ::clock_tree_built 1
    foreach mode {func shift} {
        read_sdc -mode $mode $build/$stage.$mode.sdc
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
}

# Prints each scene's worst setup and hold slack and writes their paths to
# reports/STAGE.timing.rpt. Returns {scene {max slack min slack}} in ps.
proc report_scenes {stage} {
    global build scenes
    set file $build/reports/$stage.timing.rpt
    file delete $file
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
            report_checks -path_delay $delay -scenes [get_scenes $scene] -sort_by_slack -group_path_count 2 \
                -fields {slew cap fanout} -digits 1 >> $file
        }
    }
    report_cell_counts $stage
    return $worst
}
