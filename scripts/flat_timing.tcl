source [file join [file dirname [info script]] flat_design.tcl]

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
