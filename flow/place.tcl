source flow/common.tcl
open_stage stitch ss
read_constraints func
set_layers
set_dont_use_cells $place_flavors

# PORTS AND TIES
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# TEST CONTROLS
# Case analysis makes scan_en and test_mode constants, which buffer_ports and
# repair_design leave unbuffered, so it is lifted while the ports are buffered
# and their trees are built. With it set, buffer_ports passed over both ports
# (route-16: 361 of 363 inputs buffered). The shift SDCs leave test_mode to
# the timer since 0b511d0, and sign-off's electrical check then failed the
# partition's test_mode, which met the clock gate's SE pin with no buffer.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
read_constraints func
if {$place_repair_timing} {
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split" -setup_margin 0
}

# LEGALIZATION
# Repair buffers on nets across a partition land over it and can be far from
# the nearest free row.
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

rename_port_nets
check_constraints
check_supplies
report_stage place
write_def $build/place.def
write_stage place
