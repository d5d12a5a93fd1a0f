source flow/common.tcl
open_stage place {ss ff}
read_constraints func
set_layers
set_dont_use_cells $place_flavors
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which reaches them well
# ahead of the registers. Their clock pins leave the clock nets for the build
# and join afterwards the leaf net of the nearest register that shared their
# net.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch $macros [$master getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
            continue
        }
        set partners {}
        foreach other [$net getITerms] {
            if {[string match SDFH* [[[$other getInst] getMaster] getName]]
                && [[$other getMTerm] getName] eq "CLK"} {
                lappend partners $other
            }
        }
        if {![llength $partners]} {
            flow_failure "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
            continue
        }
        lappend macro_clock_pins [list $iterm $partners]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

proc nearest_register_net {iterm partners} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach partner $partners {
        lassign [[$partner getInst] getOrigin] partner_x partner_y
        set distance [expr {abs($partner_x - $x) + abs($partner_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set net [$partner getNet]
        }
    }
    return $net
}

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is far below the
# platform's average clock wire.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable -repair_clock_nets {*}$cts_options

foreach pair $macro_clock_pins {
    lassign $pair iterm partners
    $iterm connect [nearest_register_net $iterm $partners]
}

detailed_placement
set_propagated_clock [all_clocks]

# Port budgets count from the mean register arrival, so the constraints are
# read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $build/reports/cts.latency.rpt

# INPUT DELAY CHAINS
# Ports timed at the pin from the clock's edge (the read tap) reach their
# registers a whole insertion delay before the clock does, and every
# picosecond of hold bought at FF costs three to four of setup at SS. Each such
# bit gets a chain of delay cells, grown one cell at a time while hold is
# short, with a smaller cell for the last few picoseconds. The cells sit at
# their register, where their loads are smallest and their delays most alike
# at the two corners.
proc capture_registers {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach pattern $ports {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                set buffer [$iterm getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} {
                    continue
                }
                foreach load [[[$buffer findITerm Y] getNet] getITerms] {
                    set inst [$load getInst]
                    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                        lappend found [list $load $buffer]
                    }
                }
            }
        }
    }
    return $found
}

proc worst_hold {chains corner} {
    set pins [lmap chain $chains {get_pins [[[lindex $chain 0] getInst] getName]/D}]
    set path [find_timing_paths -path_delay min -to $pins -corner $corner -group_path_count 1]
    return [get_property $path slack]
}

proc add_delay_cell {chains master step} {
    set block [ord::get_db_block]
    set grown {}
    foreach chain $chains {
        set iterm [lindex $chain 0]
        set name [regsub -all {\W} [[$iterm getInst] getName] _]
        set net [$iterm getNet]
        set cell [odb::dbInst_create $block $master "delay_${step}_$name"]
        set output [odb::dbNet_create $block "delay_${step}_${name}_net"]
        $iterm disconnect
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $iterm connect $output
        lappend grown [concat $chain [list $cell]]
    }
    return $grown
}

proc gather_chains {chains} {
    foreach chain $chains {
        lassign [[[lindex $chain 0] getInst] getOrigin] x y
        foreach cell [lrange $chain 2 end] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }
}

if {[llength $cts_delay_ports]} {
    set chains [capture_registers $cts_delay_ports]
    if {![llength $chains]} {
        flow_failure "no register captures $cts_delay_ports"
    }
    set delay [[ord::get_db] findMaster $cts_delay_cell]
    set fill [[ord::get_db] findMaster $cts_delay_fill_cell]
    foreach corner {ss ff} {
        set before($corner) [worst_hold $chains $corner]
    }
    set chains [add_delay_cell $chains $delay 0]
    gather_chains $chains
    estimate_parasitics -placement
    foreach corner {ss ff} {
        set gain($corner) [expr {[worst_hold $chains $corner] - $before($corner)}]
        puts [format "Delay chain at %s: %.1f ps before, %+.1f ps a cell" $corner $before($corner) $gain($corner)]
    }
    set cells [list $cts_delay_cell]
    for {set step 1} {$step < 16} {incr step} {
        set short 0
        set large 0
        foreach corner {ss ff} {
            set slack [worst_hold $chains $corner]
            if {$slack < $cts_hold_margin} {
                set short 1
            }
            if {$cts_hold_margin - $slack > 0.6 * $gain($corner)} {
                set large 1
            }
        }
        if {!$short} {
            break
        }
        set master [expr {$large ? $delay : $fill}]
        set chains [add_delay_cell $chains $master $step]
        lappend cells [$master getName]
        gather_chains $chains
        estimate_parasitics -placement
    }
    puts [format "Delay chains: %d registers behind %s, hold %.1f ps at SS and %.1f ps at FF" \
        [llength $chains] [join $cells ", "] [worst_hold $chains ss] [worst_hold $chains ff]]
}

# REPAIR
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

check_supplies
report_stage cts
report_clock_skew >> $build/reports/cts.timing.rpt
write_stage cts
