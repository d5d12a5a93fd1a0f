# CLOCK TRUNK
# The tree builder clusters the whole of clk_core at once and leaves far
# leaves late (up to 695 ps at the estimate, route-7), which balancing cannot
# lift. So the trunk is built here: placed buffers from the clock mux to a hub
# at the centre of the analysis region, a spine along the partitions' north
# edge with a tap over each partition's clk_core pin, and below gate_analysis
# the same split over the four lanes. Each gate sits at the centroid of its
# region. The tree builder then builds only the subtrees below the taps and
# the gates, and balancing pads the early ones.
#
# Sourced by cts.tcl; reads cts_trunk_driver, cts_trunk_buffer,
# cts_trunk_repeat, cts_trunk_spine_offset, cts_trunk_analysis_gate, cts_trunk_log_gate,
# cts_trunk_test_gates, cts_trunk_other_clocks, cts_leaf_reach, cts_leaf_fanout
# and cts_leaf_offset.

proc trunk_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [trunk_location [$iterm getInst]] item_x item_y
        set x [expr {$x + $item_x}]
        set y [expr {$y + $item_y}]
    }
    set count [llength $iterms]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc trunk_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# One placed buffer driving a new clock net from the given net.
proc trunk_buffer {name x y input} {
    global cts_trunk_buffer
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cts_trunk_buffer] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    lappend ::trunk_cells $cell
    return $output
}

# Buffers from one point to another, first down or up and then across, with
# a repeater every cts_trunk_repeat um, since one BUFx12 over 140 um of wire
# took 128 ps (cts-5).
proc trunk_route {name from_x from_y to_x to_y input} {
    global cts_trunk_repeat
    set step [expr {round($cts_trunk_repeat * 1000)}]
    set length [expr {abs($to_y - $from_y) + abs($to_x - $from_x)}]
    set count [expr {max(0, int(ceil(double($length) / $step)) - 1)}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        set rise [expr {abs($to_y - $from_y)}]
        if {$along <= $rise} {
            set x $from_x
            set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
        } else {
            set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise)}]
            set y $to_y
        }
        set input [trunk_buffer ${name}_repeater$index $x $y $input]
    }
    return [trunk_buffer $name $to_x $to_y $input]
}

proc trunk_place {inst x y} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
}

# Index of the tap nearest in x.
proc trunk_nearest {x columns} {
    set best 0
    for {set index 1} {$index < [llength $columns]} {incr index} {
        if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $best])} {
            set best $index
        }
    }
    return $best
}

proc build_trunk {} {
    global cts_trunk_driver cts_trunk_spine_offset cts_trunk_analysis_gate cts_trunk_log_gate \
        cts_trunk_test_gates cts_trunk_other_clocks
    set block [ord::get_db_block]
    set ::trunk_cells {}

    # Partition pins, west to east
    set channels {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^u_channel(\d)$} [$inst getName] match channel]} {
            dict set channels $channel $inst
        }
    }
    set columns {}
    foreach channel [lsort -integer [dict keys $channels]] {
        set pin [[dict get $channels $channel] findITerm clk_core]
        lassign [$pin getAvgXY] found x pin_y
        lappend columns $x
    }
    set centre [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
    set spine_y [expr {$pin_y + round($cts_trunk_spine_offset * 1000)}]

    set driver [$block findInst $cts_trunk_driver]
    set root [[$driver findITerm Y] getNet]
    set analysis [$block findInst $cts_trunk_analysis_gate]
    set log [$block findInst $cts_trunk_log_gate]
    set analysis_net [[$analysis findITerm GCLK] getNet]
    set analysis_sinks [trunk_sinks $analysis_net]
    lassign [trunk_centroid $analysis_sinks] analysis_x analysis_y

    # Sorting the root's sinks
    set registers {}
    set partition_pins {}
    foreach iterm [trunk_sinks $root] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend partition_pins $iterm
        } elseif {[string match ICG* [$master getName]]} {
            continue
        } elseif {[$master isSequential]} {
            lappend registers $iterm
        } else {
            flow_failure "[$inst getName]/[[$iterm getMTerm] getName] on the clk_core trunk is neither a register, a gate nor a partition"
        }
        $iterm disconnect
    }

    # Root, hub and spine
    lassign [trunk_location $driver] driver_x driver_y
    set root_y [expr {$driver_y - 2000}]
    set trunk [trunk_buffer clock_trunk_root $driver_x $root_y $root]
    set hub [trunk_route clock_trunk_hub $driver_x $root_y $centre $analysis_y $trunk]
    set half [expr {[llength $columns] / 2}]
    set spines {}
    foreach side {west east} group [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
        set x [expr {([lindex $group 0] + [lindex $group end]) / 2}]
        dict set spines $side [list $x [trunk_route clock_trunk_$side $centre $analysis_y $x $spine_y $hub]]
    }

    # Each tap drives its partition's clk_core pin, its test gate and one
    # buffer for the tree builder's subtree of ungated registers, so that
    # balancing pads each of the three on its own.
    set taps {}
    set leaf_roots {}
    foreach x $columns channel [lsort -integer [dict keys $channels]] {
        set side [expr {$channel < $half ? "west" : "east"}]
        lassign [dict get $spines $side] spine_x spine_net
        set tap [trunk_route clock_trunk_tap$channel $spine_x $spine_y $x $spine_y $spine_net]
        lappend taps $tap
        lappend leaf_roots [trunk_buffer clock_trunk_leaves$channel $x $spine_y $tap]
    }

    # Gates and partitions on the taps
    foreach channel [lsort -integer [dict keys $channels]] tap $taps {
        set inst [dict get $channels $channel]
        set gate [$block findInst [format $cts_trunk_test_gates $channel]]
        if {$gate eq "NULL"} {
            flow_failure "no test gate for channel $channel"
            continue
        }
        [$gate findITerm CLK] connect $tap
        lassign [[$inst findITerm clk_core_test] getAvgXY] found x y
        trunk_place $gate $x [expr {$y + 1000}]
    }
    foreach iterm $partition_pins {
        regexp {^u_channel(\d)$} [[$iterm getInst] getName] match channel
        $iterm connect [lindex $taps $channel]
    }
    foreach iterm $registers {
        lassign [trunk_location [$iterm getInst]] x y
        $iterm connect [lindex $leaf_roots [trunk_nearest $x $columns]]
    }

    # Analysis and log gates on the hub
    # Each gate drives one buffer beside it, since the gate's own output took
    # 64 ps into the two analysis spines at global routing (cts-5).
    [$analysis findITerm CLK] connect $hub
    trunk_place $analysis $analysis_x $analysis_y
    foreach iterm $analysis_sinks {
        $iterm disconnect
    }
    set analysis_root [trunk_buffer clock_analysis_root $analysis_x $analysis_y $analysis_net]
    [$log findITerm CLK] connect $hub
    set log_net [[$log findITerm GCLK] getNet]
    set log_sinks [trunk_sinks $log_net]
    lassign [trunk_centroid $log_sinks] log_x log_y
    trunk_place $log $log_x $log_y
    foreach iterm $log_sinks {
        $iterm disconnect
    }
    set log_root [trunk_buffer clock_log_root $log_x $log_y $log_net]
    foreach iterm $log_sinks {
        $iterm connect $log_root
    }
    set analysis_spines {}
    foreach side {west east} group [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
        set x [expr {([lindex $group 0] + [lindex $group end]) / 2}]
        dict set analysis_spines $side [list $x \
            [trunk_route clock_analysis_$side $analysis_x $analysis_y $x $analysis_y $analysis_root]]
    }
    set lanes {}
    foreach x $columns channel [lsort -integer [dict keys $channels]] {
        set side [expr {$channel < $half ? "west" : "east"}]
        lassign [dict get $analysis_spines $side] spine_x spine_net
        lappend lanes [trunk_route clock_analysis_tap$channel $spine_x $analysis_y $x $analysis_y $spine_net]
    }
    foreach iterm $analysis_sinks {
        lassign [trunk_location [$iterm getInst]] x y
        $iterm connect [lindex $lanes [trunk_nearest $x $columns]]
    }

    detailed_placement
    foreach cell $::trunk_cells {
        $cell setPlacementStatus FIRM
    }
    puts [format "Clock trunk: %d buffers, %d registers and %d partition pins on %d taps, %d registers on %d lane taps" \
        [llength [lsearch -all -inline -glob [lmap cell $::trunk_cells {$cell getName}] clock_*]] \
        [llength $registers] [llength $partition_pins] [llength $taps] [llength $analysis_sinks] [llength $lanes]]

    # The tree builder's nets: the taps, the gates' own nets and the other clocks
    set nets [concat $leaf_roots $lanes [list $log_root]]
    foreach name $cts_trunk_other_clocks {
        lappend nets [[[$block findInst $name] findITerm Y] getNet]
    }
    return [lmap net $nets {$net getName}]
}

# LEAF REACH
# A sink further than cts_leaf_reach from its leaf buffer moves to the nearest
# leaf below the same tree net, so that it keeps its gate (route-7: 358 ps of
# slew on registers 90 um from their leaf).
proc tree_leaves {net} {
    set leaves {}
    set driving 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            # The tree builder's dummy loads drive nothing.
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend leaves {*}[tree_leaves $output]
        } else {
            set driving 1
        }
    }
    if {$driving} {
        if {[$net getFirstOutput] eq "NULL"} {
            flow_failure "clock net [$net getName] drives sinks and has no driver"
        } else {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sink_distance {iterm net} {
    lassign [$iterm getAvgXY] found x y
    lassign [[[$net getFirstOutput] getInst] getOrigin] driver_x driver_y
    return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc leaf_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc reach_leaves {tree_nets} {
    global cts_leaf_reach cts_leaf_fanout cts_leaf_offset cts_trunk_other_clocks
    set block [ord::get_db_block]
    set other_nets [lmap inst $cts_trunk_other_clocks {[[[$block findInst $inst] findITerm Y] getNet] getName}]
    set reach [expr {round($cts_leaf_reach * 1000)}]
    set moved 0
    set left 0
    set centred 0
    foreach name $tree_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_failure "the tree net $name is gone after the tree builder"
            continue
        }
        set leaves [tree_leaves $net]
        foreach leaf $leaves {
            foreach iterm [$leaf getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
                    || [sink_distance $iterm $leaf] <= $reach} {
                    continue
                }
                # A leaf takes no more sinks than the fanout limit allows (release 1.0: one leaf drove 34 pins
                # against 32 after this step).
                set best $leaf
                foreach other $leaves {
                    if {[sink_distance $iterm $other] < [sink_distance $iterm $best]
                        && [leaf_loads $other] < $cts_leaf_fanout} {
                        set best $other
                    }
                }
                if {$best ne $leaf} {
                    $iterm disconnect
                    $iterm connect $best
                    incr moved
                }
                if {[sink_distance $iterm $best] > $reach} {
                    incr left
                }
            }
        }

        # A leaf buffer of the other clocks moves to the centre of its sinks when the tree builder left it further
        # off: release 1.0 drove the APB read data registers from 45 um away, at 61.9 ps of clock slew at TT
        # against 60 ps. On clk_core every such move made the balanced tree's latest leaf 15 ps later (scratch
        # run), so a clk_core leaf moves only when a sink lies beyond the reach: in route-15 the H-tree of the
        # trunk's leaves1 net left three leaf buffers in one column 33 to 47 um from the centres of their sinks
        # (up to 167 ps of clock slew at TT after routing). With this rule three leaves moved, the worst register
        # clock pin at TT fell from 113 to 67 ps on the clock tree's estimates, the latest register arrival stayed
        # at 523.5 ps at SS, and global routing repaired to +22.7 ps and +7.9 ps (scratch run on route-15's
        # placement; +25.4 ps and +9.5 ps without it).
        set core_net [expr {[lsearch -exact $other_nets $name] < 0}]
        set offset [expr {round($cts_leaf_offset * 1000)}]
        foreach leaf $leaves {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal] || [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            if {!$count} {
                continue
            }
            set driver [[$leaf getFirstOutput] getInst]
            lassign [$driver getOrigin] driver_x driver_y
            if {$core_net} {
                set farthest 0
                foreach iterm [$leaf getITerms] {
                    if {![$iterm isOutputSignal]} {
                        lassign [$iterm getAvgXY] found sink_x sink_y
                        set farthest [expr {max($farthest, abs($sink_x - $driver_x) + abs($sink_y - $driver_y))}]
                    }
                }
                if {$farthest <= $reach} {
                    continue
                }
            }
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            if {abs($driver_x - $x) + abs($driver_y - $y) > $offset} {
                $driver setLocation $x $y
                $driver setPlacementStatus PLACED
                incr centred
            }
        }
    }
    puts "Leaf reach: $moved sinks moved to a nearer leaf of their tree net, $left still over $cts_leaf_reach um,\
        $centred leaf buffers moved to the centre of their sinks"

    # A macro clock pin, and the register pins that are still beyond the reach, leave their leaf for a copy of its
    # buffer, driven from the same net and placed at their centre. A fakeram7_64x256 clock pin takes 25 fF, as much
    # as its leaf's 25 registers and their wire together: in route-15 the four fail-row SRAMs' pins read 64 to 65.5 ps
    # of clock slew at TT, against 60 ps, at 25 to 29 um from their leaf buffer. Two register-file synchronizer flops
    # were 55 and 78 um from theirs with no nearer leaf of their tree net to take them (61.4 ps at TT on the clock
    # tree's estimates).
    set split 0
    foreach name $tree_nets {
        foreach leaf [tree_leaves [$block findNet $name]] {
            set registers 0
            set macro_pins {}
            set far {}
            foreach iterm [$leaf getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isOutputSignal] || [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    continue
                }
                if {[$master isBlock]} {
                    lappend macro_pins $iterm
                } elseif {[sink_distance $iterm $leaf] > $reach} {
                    lappend far $iterm
                } else {
                    incr registers
                }
            }
            if {!$registers} {
                continue
            }
            foreach iterm $macro_pins {
                split_leaf $leaf [list $iterm]
                incr split
            }
            if {[llength $far]} {
                split_leaf $leaf $far
                incr split
            }
        }
    }
    puts "Leaf splits: $split leaf buffers added for macro clock pins and sinks beyond $cts_leaf_reach um"
}

proc split_leaf {leaf iterms} {
    set block [ord::get_db_block]
    set driver [[$leaf getFirstOutput] getInst]
    set serial 0
    while {[$block findInst "clock_leaf_split_$serial"] ne "NULL"} {
        incr serial
    }
    set name "clock_leaf_split_$serial"
    set cell [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$cell findITerm A] connect [[$driver findITerm A] getNet]
    [$cell findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $output
    }
    $cell setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $cell setPlacementStatus PLACED
    puts "Leaf split: $name takes [llength $iterms] sinks of [$leaf getName]:\
        [join [lmap iterm $iterms {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }]"
}
