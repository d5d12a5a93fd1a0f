# LIBRARIES
# Both levels' macros are read, because the partition's netlist takes the place of its timing view.
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
set level_macros {}
foreach level $levels {
    source flow/$level.cfg.tcl
    lappend level_macros {*}$macros
}
set macros [lsort -unique $level_macros]
suppress_msg 1212
foreach file [concat [liberty_files $corner {L R SL}] [macro_liberty_files]] {
    read_liberty $file
}

# NETLISTS
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

# PARASITICS
# The partition's SPEF is read once for every copy, under the copy's instance path. A stale SPEF names nets that
# the netlist no longer has, and OpenSTA only warns about those, so the warnings are collected and stop the run.
foreach {path spef} $parasitics {
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$options $spef} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "reading $spef: $message"
    }
    set missing [regexp -all -line -inline {^.*not found.*$} $text]
    if {[llength $missing]} {
        error "$spef names [llength $missing] objects that the netlist does not have"
    }
}

# A driver without loads has no wire to extract, so it is left out of the count. A net with several drivers is
# counted apart: the netlist joins there what the SPEF keeps as separate nets.
proc net_counts {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            return {1 1}
        }
        set pin [sta::get_port_pin $port]
    }
    set loads 0
    set drivers 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load]} {
            incr loads
        }
        if {[$other is_driver]} {
            incr drivers
        }
    }
    $pins finish
    return [list $loads $drivers]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
puts -nonewline $text
set counts {}
set section ""
set unannotated 0
set partial 0
set joined 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set section [expr {$partly eq "" ? "whole" : "partial"}]
        dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lassign [net_counts $name] loads drivers
        if {$drivers > 1} {
            incr joined
        } elseif {$section eq "partial"} {
            incr partial
        } elseif {$loads} {
            incr unannotated
        }
    }
}
if {[dict size $counts] != 2} {
    error "report_parasitic_annotation printed no driver counts"
}
puts "ANNOTATION $unannotated $partial $joined"

# CONSTRAINTS
# Port budgets count from the mean register arrival, so the tree counts as built when the SDC is read.
set ::clock_tree_built 1

# The top's read taps and channel chains count from a partition's clk_ch pin, a pin of the macro at the top but a
# hierarchical pin here, where OpenSTA crashed on it as a reference pin (route-9). The first cell input that its net
# reaches inside the copy stands for it.
proc flat_leaf_pin {pin} {
    set copy [lindex [split [get_full_name $pin] /] 0]
    foreach load [get_pins -of_objects [get_nets [get_full_name $pin]]] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]
            && [string match $copy/* [get_full_name $load]]} {
            return $load
        }
    }
    error "no cell input behind [get_full_name $pin]"
}

# The top's port budgets count from the mean clock arrival at the top's own registers: its sign-off times the
# partitions by their views, as macros, which at_mean_arrival (the sign-off's sdc.tcl) leaves out with the SRAMs.
# Flat, the copies' registers and the macros' clock pins count too, and at SS they lift the mean: route-16's flat
# reference for clk_core was u_channel2/last_column[0]_reg, 504.6 ps late, where the top's sign-off counts from
# u_lane3.read_mask[25]_reg. A reference that at_mean_arrival chose here is therefore replaced by the register that
# it would choose among the top's own registers, ranked as it ranks them; the choice is printed with its clock.
proc flat_top_reference {clock} {
    global levels macros
    if {[info exists ::flat_top_reference($clock)]} {
        return $::flat_top_reference($clock)
    }
    set copies [lmap cell [get_cells * -filter "ref_name == [lindex $levels 0]"] {get_full_name $cell}]
    if {![llength $copies]} {
        error "no copy of [lindex $levels 0] in the flat design"
    }
    set all [::clock_arrival::latencies $macros]
    if {![dict exists $all $clock]} {
        error "no register of $clock for the top's port budgets"
    }
    set pins {}
    set times {}
    dict for {pin corners} [dict get $all $clock] {
        if {[lindex [split [sta::get_full_name $pin] /] 0] in $copies} {
            continue
        }
        dict set pins $pin $corners
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} {
            continue
        }
        set off 0
        dict for {corner time} [dict get $rising $clock] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        error "no upright register of $clock for the top's port budgets"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts "NOTE port budgets of $clock count from $label, the top's own registers' mean\
        ([dict size $pins] registers, [join [lmap {corner mean} $means {format "%s %.1f ps" $corner [sta::time_sta_ui $mean]}] {, }])"
    set ::flat_top_reference($clock) $pin
    return $pin
}

proc flat_reference_pin {arguments} {
    global levels
    set index [lsearch -exact $arguments -reference_pin]
    if {$index < 0} {
        return $arguments
    }
    set pin [lindex $arguments $index+1]
    if {[get_property $pin is_hierarchical]} {
        lset arguments $index+1 [flat_leaf_pin $pin]
    } elseif {[llength $levels] > 1} {
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        if {[info exists ::clock_arrival::chosen($clock,[get_full_name $pin])]} {
            lset arguments $index+1 [flat_top_reference $clock]
        }
    }
    return $arguments
}
rename set_input_delay flat_set_input_delay
proc set_input_delay {args} {
    flat_set_input_delay {*}[flat_reference_pin $args]
}
rename set_output_delay flat_set_output_delay
proc set_output_delay {args} {
    flat_set_output_delay {*}[flat_reference_pin $args]
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    error "reading $sdc: $message"
}
set unmatched [regexp -all -line -inline {^.*(?:not found|matched no|no matches).*$} $text]
if {[llength $unmatched]} {
    error "$sdc names [llength $unmatched] objects that match nothing"
}
# Exceptions that end on the partitions' pins belong to the top's own run on the partition views. Flat, those pins are
# no endpoints, so OpenSTA drops the exceptions, and the dropped pins are listed.
set dropped {}
foreach {line pin} [regexp -all -line -inline {^.*'([^']+)' is not a valid (?:start|end)point.*$} $text] {
    lappend dropped $pin
}
if {[llength $dropped]} {
    puts "NOTE [file tail $sdc] names [llength $dropped] hierarchical pins in exceptions that flat timing drops:\
        [join [lsort -unique $dropped] {, }]"
}
# PARTITION CROSSINGS
# Each partition's own constraints bound its crossings between the core and channel clocks by one period and take
# hold off them (ppr_channel.func.sdc and ppr_channel.shift.sdc, CROSSINGS). Flat, a copy's channel clock is the top's
# clk_ch<c> in func mode, and in shift mode scan_clk through the copy's channel clock mux, where it gets a clock of its
# own as the partition's scan_clk_ch; the same exceptions then stand between those clocks and the core clocks.
# In shift mode they stand between registers only, those of the core trees and those of the copy's channel tree. The
# top has no scan_clk_ch: it budgets its chain ports on scan_clk and times them into the partitions' pins at the scan
# period, and a port of the top lies in no partition's scope. Between clocks, the exceptions also caught the top's
# channel chains (scan_in and scan_out 1, 3, 5 and 7) and bounded each by one core period on top of its 2,000 ps port
# budget: -2,394 ps at SS once shift mode clocked the gated registers (route-16's layout under the shift SDCs of
# 0b511d0).
if {[llength $levels] > 1} {
    set mode [lindex [split [file tail $sdc] .] end-1]
    if {$mode ne "func"} {
        foreach copy {0 1 2 3} {
            set mux [get_pins -quiet u_top_clocks.u_mux_ch$copy.u_mux/Y]
            if {[llength $mux]} {
                create_generated_clock -name scan_clk_ch$copy -source [get_ports scan_clk] -divide_by 1 $mux
            }
        }
        # all_registers -clock counts the registers of a generated clock under its master as well (all 22,900 under
        # scan_clk in route-16), so the core trees' registers are scan_clk's less those of each generated clock.
        set generated {}
        foreach clock [all_clocks] {
            if {[get_full_name $clock] ne "scan_clk"} {
                foreach register [all_registers -clock $clock] {
                    dict set generated [get_full_name $register] 1
                }
            }
        }
        set core_registers {}
        foreach register [all_registers -clock [get_clocks scan_clk]] {
            if {![dict exists $generated [get_full_name $register]]} {
                lappend core_registers $register
            }
        }
    }
    set applied 0
    foreach copy {0 1 2 3} {
        if {$mode eq "func"} {
            set core [get_clocks -quiet clk_core]
            set channel [get_clocks -quiet clk_ch$copy]
        } else {
            set core $core_registers
            set channel {}
            if {[llength [get_clocks -quiet scan_clk_ch$copy]]} {
                set channel [all_registers -clock [get_clocks scan_clk_ch$copy]]
            }
        }
        if {![llength $core] || ![llength $channel]} {
            continue
        }
        incr applied
        set_max_delay 943 -ignore_clock_latency -from $core -to $channel
        set_max_delay 943 -ignore_clock_latency -from $channel -to $core
        set_false_path -hold -from $core -to $channel
        set_false_path -hold -from $channel -to $core
    }
    puts "NOTE the partitions' crossing exceptions stand between the core clock and $applied copies' channel clocks ($mode)"
}
set_propagated_clock [all_clocks]
