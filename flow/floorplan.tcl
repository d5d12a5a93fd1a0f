source flow/common.tcl
set_thread_count $::env(NUM_THREADS)

# DESIGN
read_libraries ss
foreach file [lef_files] {
    read_lef $file
}
read_verilog $build/synth.v
link_design $top_module

# OUTLINE, MACROS, TAPS AND PINS
source flow/$level.floorplan.tcl

# CHECKS
check_macros
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    flow_failure "[llength $unplaced] pins are not placed" $unplaced
}

report_design_area
write_stage floorplan
