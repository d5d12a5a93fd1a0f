# DESIGN
# A partition database is timed on its own with placement parasitics, which is only a dry run of the table.
if {[info exists database]} {
    source flow/common.tcl
    read_libraries $corner
    read_db $database
    set ::clock_tree_built 1
    read_constraints func $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    source [file join [file dirname [info script]] flat_design.tcl]
}

# CLOCK GATE ENABLES
# Gate slacks keep the sign-off derates, which are taken out below for the tree figures.
proc figure {value} {
    if {[string is double -strict $value] && abs($value) < 1e9} {
        return [format %.1f $value]
    }
    return untimed
}

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"] {
    set name [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[llength $enable] != 1 || [llength $clock_pin] != 1} {
        puts "PROBLEM $name has no ENA or CLK pin"
        continue
    }
    set clocks [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
    puts [format "GATE %s %s %s %s %s" $name [get_property $gate ref_name] \
        [expr {[llength $clocks] ? [join $clocks ,] : "none"}] \
        [figure [get_property $enable slack_max]] [figure [get_property $enable slack_min]]]
}

# CLOCK ARRIVALS
# The budgets are nominal delays at each corner, so the tree is measured without OCV derates. Each register is
# taken at its active edge: the falling edge for negative-edge flops and for low-transparent latches.
unset_timing_derate

proc arrival {pin cell clock} {
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise"}]
    expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}
}

set arrivals {}
set skipped {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || ![string match *_ASAP7_75t_* $cell]} {
        dict incr skipped $cell
        continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]} {
        puts "PROBLEM [get_full_name $pin] is on $cell, which is no known register"
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set clock [lindex $clocks 0]
    dict lappend arrivals [get_name $clock] [arrival $pin $cell $clock]
}
if {[llength $unclocked]} {
    puts "PROBLEM [llength $unclocked] register clock pins see no clock or several, first [lindex $unclocked 0]"
}
dict for {cell count} $skipped {
    puts "NOTE skipped $count clock pins of $cell"
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
        continue
    }
    if {![dict exists $arrivals $name]} {
        puts "CLOCK $name 0"
        continue
    }
    set values [dict get $arrivals $name]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "CLOCK %s %d %.1f %.1f %.1f" $name [llength $values] [tcl::mathfunc::min {*}$values] $mean \
        [tcl::mathfunc::max {*}$values]]
}

# GATE LEAVES
# Asked for by scripts/gate_table. The leaves of a gate are the register and macro clock pins reached from its
# output through buffers and inverters, and any other cell on the way stops the table. A macro's write clock has
# timing checks only, so all_registers leaves it out, and every macro pin on the tree is taken as a leaf.
if {[info exists gate_leaves]} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            dict set sinks [get_full_name $pin] 1
        }
    }
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"] {
        set name [get_full_name $gate]
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} {
            puts "PROBLEM the clock pin of $name sees [llength $clocks] clocks"
            continue
        }
        set clock [lindex $clocks 0]
        set values {}
        set queue [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
        while {[llength $queue]} {
            set queue [lassign $queue driver]
            set pins [$driver connected_pin_iterator]
            while {[$pins has_next]} {
                set load [$pins next]
                if {![$load is_load] || [$load is_hierarchical]} {
                    continue
                }
                set cell [get_property [$load instance] ref_name]
                if {[dict exists $sinks [get_full_name $load]] || ![string match *_ASAP7_75t_* $cell]} {
                    lappend values [arrival $load $cell $clock]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
                    lappend queue {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
                } else {
                    puts "PROBLEM $name reaches [get_full_name $load] on $cell, which is no buffer or register"
                }
            }
            $pins finish
        }
        if {![llength $values]} {
            puts "PROBLEM $name reaches no register"
            continue
        }
        puts [format "LEAVES %s %.1f %d %.1f %.1f %.1f" $name [arrival $clock_pin ICG $clock] [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
}
puts DONE
