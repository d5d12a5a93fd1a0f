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

# BRANCH BALANCING
source flow/balance.tcl
if {[llength $cts_balance_clocks]} {
    balance_clocks
    detailed_placement
    # The constraints bring back the derates that balancing left out.
    read_constraints func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
report_clock_latency > $build/reports/cts.latency.rpt

# INPUT DELAY CHAINS
# Ports timed at the pin from the clock's edge (the read tap) reach their
# registers a whole insertion delay before the clock does, and every
# picosecond of hold bought at FF costs about three of setup at SS. Each such
# bit gets a chain of delay cells sized to its own hold, since the bits' hold
# before the chains spreads over 80 ps (route-2). The cells sit at their
# register, where their loads are smallest and their delays most alike at the
# two corners.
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

proc chain_hold {chain corner} {
    set pin [get_pins [[[lindex $chain 0] getInst] getName]/D]
    set path [find_timing_paths -path_delay min -to $pin -corner $corner]
    return [get_property $path slack]
}

proc chain_setup {chain} {
    set pin [get_pins [[[lindex $chain 0] getInst] getName]/D]
    set path [find_timing_paths -path_delay max -to $pin -corner ss]
    return [get_property $path slack]
}

proc add_delay_cell {chain master step} {
    set block [ord::get_db_block]
    set iterm [lindex $chain 0]
    set name [regsub -all {\W} [[$iterm getInst] getName] _]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $master "delay_${step}_$name"]
    set output [odb::dbNet_create $block "delay_${step}_${name}_net"]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    lassign [[$iterm getInst] getOrigin] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return [concat $chain [list $cell]]
}

if {[llength $cts_delay_ports]} {
    set chains [capture_registers $cts_delay_ports]
    if {![llength $chains]} {
        flow_failure "no register captures $cts_delay_ports"
    }
    set delay [[ord::get_db] findMaster $cts_delay_cell]
    set fill [[ord::get_db] findMaster $cts_delay_fill_cell]

    # The hold gain of a cell is measured on the first register that needs one.
    set probe ""
    foreach chain $chains {
        if {[chain_hold $chain ff] < $cts_delay_margin} {
            set probe $chain
            break
        }
    }
    if {$probe ne ""} {
        foreach corner {ss ff} {
            set before($corner) [chain_hold $probe $corner]
        }
        set grown [add_delay_cell $probe $delay probe]
        detailed_placement
        estimate_parasitics -placement
        foreach corner {ss ff} {
            set gain($corner) [expr {[chain_hold $grown $corner] - $before($corner)}]
            puts [format "Delay cell at %s: %+.1f ps of hold" $corner $gain($corner)]
        }
        set index [lsearch -exact $chains $probe]
        set chains [lreplace $chains $index $index $grown]
    }

    # Each register's chain grows on its own while its hold is short of the
    # margin, with the smaller cell for the last few picoseconds, so that no
    # bit carries more delay, and so loses more setup at SS, than it needs.
    for {set step 1} {$probe ne "" && $step < 16} {incr step} {
        set grew 0
        set next {}
        foreach chain $chains {
            set short 0
            set large 0
            foreach corner {ss ff} {
                set slack [chain_hold $chain $corner]
                if {$slack < $cts_delay_margin} {
                    set short 1
                }
                if {$cts_delay_margin - $slack > 0.6 * $gain($corner)} {
                    set large 1
                }
            }
            if {$short} {
                set chain [add_delay_cell $chain [expr {$large ? $delay : $fill}] $step]
                incr grew
            }
            lappend next $chain
        }
        set chains $next
        if {!$grew} {
            break
        }
        # Stacked on their register the cells would see no wire; they are
        # legalized before each measurement, which spreads them a few microns.
        detailed_placement
        estimate_parasitics -placement
    }
    set lengths {}
    set worst_hold {}
    set worst_setup {}
    foreach chain $chains {
        dict incr lengths [expr {[llength $chain] - 2}]
        foreach corner {ss ff} {
            lappend worst_hold [chain_hold $chain $corner]
        }
        lappend worst_setup [chain_setup $chain]
    }
    puts [format "Delay chains: %d registers, cells a register and count %s, worst hold %.1f ps, worst setup at SS %.1f ps" \
        [llength $chains] [lsort -integer -stride 2 $lengths] [tcl::mathfunc::min {*}$worst_hold] \
        [tcl::mathfunc::min {*}$worst_setup]]
    # Chains of small cells can leave slow edges on their wires.
    repair_design
}

# REPAIR
# Hold repair may use the kit's delay cells where the level allows them: the
# top's port and macro paths need 50 to 80 ps each, which buffers would pay
# with four times the cells (cts-4).
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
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
