source flow/common.tcl
open_stage eco {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# FILL
# The placer wants fillers of each threshold flavor in the rows.
set fillers {}
foreach flavor $place_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
rename_port_nets
write_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_sdc -no_timestamp $build/final.sdc

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.ss.spef
file copy -force $build/final.ss.spef $build/final.ff.spef
read_spef $build/final.ss.spef
report_stage finish
