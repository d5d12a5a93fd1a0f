source flow/common.tcl
open_stage route {ss ff}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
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
