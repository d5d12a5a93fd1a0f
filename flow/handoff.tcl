source flow/common.tcl
set handoff $::env(HANDOFF)
file mkdir $handoff

# A writer that fails may still leave the session running, so each view is
# removed before it is written and looked at afterwards.
proc check_written {files} {
    foreach file $files {
        if {![file exists $file] || [file size $file] == 0} {
            error "$file was not written"
        }
    }
    puts "Written: [join $files {, }]"
}

# TIMING MODEL
# One corner a session, as in flow/views.tcl: with several loaded, every
# model takes the slow corner's clock-to-output.
if {$::env(HANDOFF_VIEW) eq "liberty"} {
    # The top's SDC sets a global 'corner' of its own while it reads the
    # session's libraries, so this session's corner has a name of its own.
    set view_corner $::env(CORNER)
    open_stage final $view_corner

    # write_timing_model counts the driving cell of the clock ports into every
    # arc, so the model is written from a copy of the SDC without driving cells.
    set input [open constraints/$level.func.sdc]
    set text [read $input]
    close $input
    set sdc $build/handoff.$view_corner.sdc
    set output [open $sdc w]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $output $line
        }
    }
    close $output
    read_constraints func $sdc
    set_propagated_clock [all_clocks]

    # ASAP7 has one set of extraction rules, so TT reads the SS file.
    read_spef $build/final.[dict get {ss ss tt ss ff ff} $view_corner].spef
    set_clock_latency -source 0 [all_clocks]
    set model $handoff/${top_module}_$view_corner.lib
    file delete $model
    write_timing_model -library_name ${top_module}_$view_corner -cell_name $top_module $model
    check_written $model
}

# MODE CONSTRAINTS
# Port budgets count from the mean arrival of the routed tree, so the SPEF is
# read and the tree counts as built before the mode's SDC.
if {$::env(HANDOFF_VIEW) eq "sdc"} {
    set mode $::env(MODE)
    open_stage final ss
    read_spef $build/final.ss.spef
    set ::clock_tree_built 1
    read_constraints $mode constraints/$level.$mode.sdc
    set_propagated_clock [all_clocks]
    set sdc $handoff/$level.$mode.sdc
    file delete $sdc
    write_sdc -no_timestamp $sdc
    check_written $sdc
}

# ABSTRACT AND NETLISTS
if {$::env(HANDOFF_VIEW) eq "abstract"} {
    set_thread_count $::env(NUM_THREADS)
    read_db $build/final.odb
    set lef $handoff/$top_module.lef
    set netlist $handoff/$top_module.v
    set supply_netlist $handoff/$top_module.pg.v
    set readme $handoff/README.txt
    file delete $lef $netlist $supply_netlist $readme
    write_abstract_lef -bloat_occupied_layers $lef
    check_written $lef

    # Supply pins
    set input [open $lef]
    set text [read $input]
    close $input
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin]} {
            error "$lef has no pin $net"
        }
        if {![regexp "USE $use ;" $pin]} {
            error "pin $net in $lef is not USE $use"
        }
        foreach layer $pdn_pin_layers {
            if {![regexp "LAYER $layer ;" $pin]} {
                error "pin $net in $lef has no shape on $layer"
            }
        }
    }
    puts "Supply pins VDD and VSS on [join $pdn_pin_layers { and }]"

    # The netlist with supplies keeps the taps, decaps and fillers for LVS.
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
    write_verilog -include_pwr_gnd $supply_netlist
    check_written [list $netlist $supply_netlist]

    set output [open $readme w]
    puts $output "$top_module.gds is the routed stream of $top_module with the layouts of the ASAP7 standard\
        cells[expr {[llength $partitions] ? " and of [join $partitions {, }]" : ""}] merged."
    puts $output "The kit ships no layout for its SRAM and register-file macros\
        ([join [lsort [concat $macros $synth_partition_macros]] {, }]), so their cells in the stream are empty.\
        Their LEF abstracts and Liberty views are in \$FLOW_HOME/platforms/asap7."
    close $output
    check_written $readme
}
