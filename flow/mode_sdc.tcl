source flow/common.tcl
set mode $::env(MODE)
set stage $::env(SDC_STAGE)

# ONE MODE'S CONSTRAINTS, AS OPENSTA HOLDS THEM
# Written for the sessions that load both modes (flow/scenes.tcl), from the
# stage that they repair: groute for flow/shift_hold.tcl, eco for
# flow/eco_shift.tcl. The port budgets count from a register that the
# sign-off helper's at_mean_arrival picks, and the helper works in one mode a
# session: with the functional constraints loaded, reading the shift SDC into
# a second mode stops on the first port that already has an input delay with
# a reference pin. OpenSTA writes each budget with its reference pin, so the
# written files need no helper. The session takes the same corner as the
# budgets at sign-off (SS). On a routed stage the extracted wires are read
# before the SDC, as sign-off reads them; at global routing the register is
# picked as flow/groute.tcl picked it, before the wires are estimated.
open_stage $stage ss
if {$stage ne "groute"} {
    read_spef $build/$stage.spef
}
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set sdc $build/$stage.$mode.sdc
file delete $sdc
write_sdc -no_timestamp $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
    error "$sdc was not written"
}
puts "Written: $sdc"
