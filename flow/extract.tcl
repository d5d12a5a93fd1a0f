source flow/common.tcl
open_stage route {ss}

# The routed database is extracted in a session of its own and never written
# here, since extraction reorders the wires and drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
