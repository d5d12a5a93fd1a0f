# CLOCK BRANCH BALANCING
# The tree builder builds one tree below each clock gate and one for the
# ungated registers, and balances them against each other only coarsely (417
# ps of skew on clk_core, route-3). This stage balances them by construction:
# every branch point of a balanced clock, that is each clock gate, each
# partition clock pin and each leaf buffer, is timed by the mean arrival of
# the registers below it, and branches that arrive early get buffers in front
# of them until they reach the target. The target is a high percentile of the
# leaf arrivals, so that a few late leaves do not lift the whole tree; late
# leaves stay as they are. Balancing only adds buffers in front of branch
# points: no register changes its net, since one moved to a leaf under another
# clock gate changes its function (route-6 and a first try of route-7 moved
# three ungated registers onto the analysis gate's tree, which the sign-off
# equivalence check found). A partition's registers count at its pin's
# arrival plus the mean of the internal insertion that its timing view states.
#
# Sourced by cts.tcl, and by groute.tcl to balance again on the global
# routes; reads cts_balance_clocks, cts_balance_cell,
# cts_balance_percentile and cts_balance_tolerance.

# Buffers, inverters and the scan clock muxes (AO22) pass the clock on.
proc balance_is_buffer {master} {
    return [regexp {^(BUF|INV|HB|CKINV|AO22)} [$master getName]]
}

proc balance_is_gate {master} {
    return [string match ICG* [$master getName]]
}

# Internal insertion of each partition clock pin: the mean of the rising
# min_clock_tree_path and max_clock_tree_path values of its SS view.
proc partition_insertion {partition} {
    set channel [open build/$partition/views/${partition}_ss.lib]
    set text [read $channel]
    close $channel
    set insertion {}
    foreach {match pin body} [regexp -all -inline {pin\("([^"]+)"\)\s*\{((?:[^{}]|\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\})*)\}} $text] {
        set values {}
        foreach {all type value} [regexp -all -inline \
            {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body] {
            lappend values $value
        }
        if {[llength $values] == 2} {
            dict set insertion $pin [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
        }
    }
    if {![dict size $insertion]} {
        flow_failure "no clock tree path in the SS view of $partition"
    }
    return $insertion
}

# Sinks below an instance input: register and macro clock pins, found through
# buffers and inverters, and the input pins of clock gates (which count as
# sinks with their own subtree).
proc balance_walk {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[balance_is_buffer $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[balance_walk [$output getNet]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc balance_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival of a sink: a register's clock pin, a partition pin plus its
# internal insertion, or a clock gate's mean over its own registers.
proc sink_arrivals {iterm insertion} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins [balance_pin_name $iterm]]
    if {[balance_is_gate $master]} {
        set values {}
        set output [$inst findITerm GCLK]
        foreach sink [balance_walk [$output getNet]] {
            lappend values {*}[sink_arrivals $sink $insertion]
        }
        return $values
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[$master isBlock]} {
        set name [[$iterm getMTerm] getName]
        if {![dict exists $insertion [$master getName] $name]} {
            return {}
        }
        set arrival [expr {$arrival + [dict get $insertion [$master getName] $name]}]
    }
    return [list $arrival]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Balance points: each clock gate's and partition pin's input, and the input
# of each buffer that drives register clock pins directly.
proc balance_points {root_net insertion} {
    set points {}
    set pending [list $root_net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[balance_is_buffer $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[balance_is_gate $master]} {
                lappend points [list gate $iterm]
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[$master isBlock]} {
                if {[dict exists $insertion [$master getName] [[$iterm getMTerm] getName]]} {
                    lappend points [list partition $iterm]
                }
            } else {
                lappend registers $iterm
            }
        }
        if {[llength $registers] && $driver ne "NULL" && [balance_is_buffer [[$driver getInst] getMaster]]
            && [[$driver getInst] findITerm A] ne "NULL"} {
            lappend points [list leaf [[$driver getInst] findITerm A] $registers]
        }
    }
    return $points
}

# A gate is judged by its latest register, so that its late end meets the
# target and its leaves are lifted after; a leaf or a partition pin by its
# mean.
proc point_figure {point insertion} {
    set values [point_arrivals $point $insertion]
    if {![llength $values]} {
        return ""
    }
    if {[lindex $point 0] eq "gate"} {
        return [tcl::mathfunc::max {*}$values]
    }
    return [mean $values]
}

proc point_arrivals {point insertion} {
    lassign $point kind iterm registers
    switch $kind {
        gate {
            return [sink_arrivals $iterm $insertion]
        }
        partition {
            return [sink_arrivals $iterm $insertion]
        }
        leaf {
            set values {}
            foreach register $registers {
                lappend values {*}[sink_arrivals $register $insertion]
            }
            return $values
        }
    }
}

# One buffer in front of a branch point; the point keeps its pin.
proc pad_point {iterm master serial} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    # A second balancing (at global routing) counts from 1 again.
    set name "clock_balance_$serial"
    while {[$block findInst $name] ne "NULL"} {
        append name _1
    }
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getOrigin] x y
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc clock_summary {clock insertion label} {
    set block [ord::get_db_block]
    set net [[$block findBTerm [get_name [get_property [get_clocks $clock] sources]]] getNet]
    set values {}
    foreach sink [balance_walk $net] {
        lappend values {*}[sink_arrivals $sink $insertion]
    }
    set sorted [lsort -real $values]
    puts [format "Clock balance %s, %s: %d sinks, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock $label [llength $values] [lindex $sorted 0] [lindex $sorted end] [mean $values] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    return $values
}

proc balance_clocks {{parasitics placement}} {
    global cts_balance_clocks cts_balance_cell cts_balance_percentile cts_balance_tolerance partitions
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cts_balance_cell]
    if {$master eq "NULL"} {
        flow_failure "no cell $cts_balance_cell"
        return
    }
    set insertion {}
    foreach partition $partitions {
        dict set insertion $partition [partition_insertion $partition]
    }
    # Nominal delays: the derates of the constraints are left out here.
    unset_timing_derate
    set serial 0
    foreach clock $cts_balance_clocks {
        set source [get_name [get_property [get_clocks $clock] sources]]
        set root [[$block findBTerm $source] getNet]
        set values [lsort -real [clock_summary $clock $insertion "after the tree builder"]]
        set target [lindex $values [expr {int($cts_balance_percentile * ([llength $values] - 1))}]]
        puts [format "Clock balance %s: target %.1f ps (%.0f%% of the sinks)" $clock $target \
            [expr {100 * $cts_balance_percentile}]]

        # Gates and partition pins first, then the leaves below them.
        foreach kinds {{gate partition} {leaf}} {
            for {set round 0} {$round < 12} {incr round} {
                set padded 0
                foreach point [balance_points $root $insertion] {
                    if {[lsearch $kinds [lindex $point 0]] < 0} {
                        continue
                    }
                    set figure [point_figure $point $insertion]
                    if {$figure ne "" && $figure < $target - $cts_balance_tolerance} {
                        pad_point [lindex $point 1] $master [incr serial]
                        incr padded
                    }
                }
                if {!$padded} {
                    break
                }
                estimate_parasitics -$parasitics
            }
            puts "Clock balance $clock: [join $kinds {, }] padded, $serial buffers so far"
        }
        clock_summary $clock $insertion "balanced"
    }
    return $serial
}
