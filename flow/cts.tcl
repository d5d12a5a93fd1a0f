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

# A macro joins the leaf whose buffer is nearest, among the leaves of the
# registers that shared its net and sit in its own module (route-7 hung lane
# 2's SRAM on a lane-3 leaf 90 um away).
proc nearest_register_net {iterm partners} {
    lassign [$iterm getAvgXY] found x y
    set module [lindex [split [[$iterm getInst] getName] .] 0]
    set own {}
    foreach partner $partners {
        if {[lindex [split [[$partner getInst] getName] .] 0] eq $module} {
            lappend own $partner
        }
    }
    if {[llength $own]} {
        set partners $own
    }
    set best ""
    foreach partner $partners {
        set net [$partner getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getOrigin] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set found_net $net
        }
    }
    return $found_net
}

# CLOCK TREE
# Clock wires are estimated on M5 (read_constraints).
repair_clock_inverters
set tree_nets {}
if {$cts_trunk_driver ne ""} {
    source flow/trunk.tcl
    set tree_nets [list -clk_nets [build_trunk]]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] \
    -sink_clustering_enable -repair_clock_nets {*}$cts_options {*}$tree_nets

foreach pair $macro_clock_pins {
    lassign $pair iterm partners
    $iterm connect [nearest_register_net $iterm $partners]
}

if {$cts_trunk_driver ne ""} {
    reach_leaves [lindex $tree_nets 1]
}

# LOCKUP LATCHES
# A lockup latch is transparent while its clock is low, so the clock table
# takes it at the falling edge, which reaches the partition's leaves 11 ps
# after the rising one and the flat design's 23 ps after (route-12: the
# partition's latch at 538.4 ps set the flat clk_core skew at 106.3 ps, where
# the flops alone span 83.5 ps). Each latch leaves its leaf for the net that
# drives the leaf's buffer, one stage earlier (36 ps on route-12's partition).
# The latch then opens and closes earlier than the last flop of its chain
# segment, which only adds to the hold margin of the flop-to-latch path, and
# the latch-to-flop path keeps half a cycle.
proc lift_lockup_latches {} {
    global cts_buffers
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni $cts_buffers} {
            puts "CTS: [$inst getName] stays on [$leaf getName], which no tree buffer drives"
            continue
        }
        set parent [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        puts "CTS: [$inst getName] moved from [$leaf getName] to [$parent getName]"
    }
}
lift_lockup_latches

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
