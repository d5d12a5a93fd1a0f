source [file join [file dirname [info script]] flat_design.tcl]

# CLOCK COVERAGE
# A register clock pin that no rising clock edge reaches has no setup or hold check on it (every register here takes
# the rising edge, and a lockup latch sees both), so it is counted, and the script that runs this session fails on
# any. (The standalone sta disables the clock gates' rising CLK to GCLK arc with SE held at 1, which in shift mode
# left the gated registers of route-16 with falling edges only.)
set unclocked {}
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
        lappend unclocked [get_full_name $pin]
    }
}
puts [format "CLOCKED %d %d %s" [llength $unclocked] [llength $register_pins] [lindex [lsort $unclocked] 0]]

# SLACK
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "SLACK %s %.1f %.1f %d" $check $worst $total [sta::endpoint_violation_count $side]]
}

# WORST PATHS
proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

foreach {check side} {setup max hold min} {
    set ranked {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack] {
        lappend ranked [list [get_property $path_end slack] $path_end]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
        lassign $entry slack path_end
        puts [format "PATH %s %.1f %s %s %s %s" $check $slack \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
            [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]]
    }
}

report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
puts DONE
