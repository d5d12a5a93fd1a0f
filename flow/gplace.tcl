source flow/common.tcl
open_stage pdn ss
read_constraints func
set_layers
set_dont_use_cells $place_flavors

# GLOBAL PLACEMENT
# Buffers from synthesis go before the timing-driven placement, which sizes and
# buffers nets virtually on its own.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

report_stage gplace
write_stage gplace
