source flow/common.tcl
set mode $::env(MODE)
set stage $::env(SDC_STAGE)

# ONE MODE'S CONSTRAINTS ON THE ROUTED WIRES
# As flow/mode_sdc.tcl writes them at global routing, for the ECO's session
# with both modes (flow/eco_shift.tcl), here from a routed stage and its
# extracted wires: the port budgets count from the mean arrival of the routed
# tree, so the SPEF is read before the SDC, as sign-off reads it.
open_stage $stage ss
read_spef $build/$stage.spef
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
