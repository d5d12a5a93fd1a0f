source flow/common.tcl
set mode $::env(MODE)

# ONE MODE'S CONSTRAINTS, AS OPENSTA HOLDS THEM
# Written for a session that loads both modes (flow/shift_hold.tcl). The port
# budgets count from a register that the sign-off helper's at_mean_arrival
# picks, and the helper works in one mode a session: with the functional
# constraints loaded, reading the shift SDC into a second mode stops on the
# first port that already has an input delay with a reference pin. OpenSTA
# writes each budget with its reference pin, so the written files need no
# helper. The session opens the stage that the repair reads and takes the
# same corner as the budgets at sign-off (SS).
open_stage groute ss
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set sdc $build/groute.$mode.sdc
file delete $sdc
write_sdc -no_timestamp $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
    error "$sdc was not written"
}
puts "Written: $sdc"
