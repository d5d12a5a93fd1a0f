source flow/common.tcl
set corner $::env(CORNER)
set source_stage $::env(VIEWS_FROM)
file mkdir $build/views

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
open_stage [expr {$source_stage eq "finish" ? "final" : $source_stage}] $corner

# CONSTRAINTS
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the view is written from a copy of the SDC without driving cells.
set input [open $::env(FUNC_SDC)]
set text [read $input]
close $input
set sdc $build/views/$level.views.sdc
set output [open $sdc w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $output $line
    }
}
close $output
read_constraints func $sdc

if {$source_stage in {cts route finish}} {
    set_propagated_clock [all_clocks]
}
if {$source_stage eq "finish"} {
    # One set of extraction rules serves every corner.
    read_spef $build/final.ss.spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
# The top's clock slew at the pins (flow/ppr_channel.cfg.tcl, VIEWS), so that the clock tree path and every arc behind
# a clock pin carry it.
foreach {port transition} [dict get $view_clock_transition $corner] {
    lassign $transition rise fall
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
}

# VIEWS
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    $build/views/${top_module}_$corner.lib
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top_module.lef
}
