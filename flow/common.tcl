set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.cfg.tcl
source flow/libraries.tcl

# LIBRARIES
proc read_libraries {corners} {
    global platform
    source $platform/liberty_suppressions.tcl
    set options {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set options [list -corner $corner]
        }
        foreach file [concat [liberty_files $corner {L R SL}] [macro_liberty_files] [partition_liberty_files $corner]] {
            read_liberty {*}$options $file
        }
    }
}

# SESSION
proc open_stage {input corners} {
    global build
    set_thread_count $::env(NUM_THREADS)
    read_libraries $corners
    read_db $build/$input.odb
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb
}

proc set_dont_use_cells {flavors} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
    foreach flavor {L R SL} {
        if {[lsearch $flavors $flavor] < 0} {
            set_dont_use *_ASAP7_75t_$flavor
        }
    }
}

# CONSTRAINTS
# Warnings about objects that match nothing are collected while the SDC is
# read, so a stale name stops the flow instead of dropping a constraint.
proc read_constraints {mode {sdc ""}} {
    global platform
    if {$sdc eq ""} {
        set sdc $::env([string toupper $mode]_SDC)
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
        flow_failure "$sdc names objects that match nothing" $unmatched
    }

    source $platform/setRC.tcl
    # Clock wires are estimated on M5, as the trees route on M4 and up. The
    # platform's average clock wire (51 ohm/um against M5's 19) had the
    # balancing at the tree stage align the top's own leaves to the partitions'
    # pins 82 ps too late, so they came out early once extracted (route-9:
    # port registers at 453 ps against a mean of 529 ps at SS).
    set_wire_rc -clock -layer M5
}

proc set_layers {} {
    global platform signal_layers clock_layers
    set ::env(MIN_ROUTING_LAYER) [lindex $signal_layers 0]
    set ::env(MAX_ROUTING_LAYER) [lindex $signal_layers 1]
    set ::env(MIN_CLK_ROUTING_LAYER) [lindex $clock_layers 0]
    source $platform/fastroute.tcl
}

# CHECKS
proc flow_failure {message {details {}}} {
    foreach line [lrange $details 0 19] {
        puts "  $line"
    }
    if {[info exists ::env(FLOW_CHECKS)] && $::env(FLOW_CHECKS) eq "warn"} {
        puts "Warning: $message"
    } else {
        error $message
    }
}

# The detailed router passes over a net that has no global route without a
# word, so after each routing every net with two pins or more must have a wire.
proc check_wired {stage} {
    set unwired {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unwired [$net getName]
        }
    }
    if {[llength $unwired]} {
        flow_failure "$stage: [llength $unwired] nets have no wire after routing" $unwired
    }
}

proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {[string trim $text] ne ""} {
        flow_failure "check_setup reports unconstrained or unclocked objects" [split $text "\n"]
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[lsearch {R0 MY} [$inst getOrient]] < 0 && [string match fakeram7_64x256 [$master getName]]} {
            lappend faults "$name is turned ([$inst getOrient]), so its M4 pins cannot be reached"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    if {[llength $faults]} {
        flow_failure "illegal macro placement" $faults
    }
}

# Before legalization cells sit off their rails, so the grid check then covers
# fixed cells only.
proc check_supplies {{stage placed}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        flow_failure "[llength $faults] supply pins are unconnected" $faults
    }
    foreach net {VDD VSS} {
        set options [expr {$stage eq "placed" ? "" : "-floorplanning"}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            flow_failure "power grid of $net: $message"
        }
    }
}

# NET NAMES
# Port buffering can leave a core-side net with a port's name. In a written
# netlist that name is the port, which would short the buffer, so such nets
# are renamed.
proc rename_port_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set bterm [$block findBTerm [$net getName]]
        if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
            $net rename "[$net getName]_core"
            incr renamed
        }
    }
    puts "Nets renamed off port names: $renamed"
}

# REPORTS
proc report_stage {stage} {
    global build
    set file $build/reports/$stage.timing.rpt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 2 -digits 1 >> $file
    report_design_area >> $file
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
        $stage $worst $total $hold]
    report_design_area
    report_cell_counts $stage
}

proc report_cell_counts {stage} {
    global build
    set counts [dict create cells 0 physical 0 flops 0 buffers 0 L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            continue
        }
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts physical
            continue
        }
        dict incr counts cells
        if {[regexp {^(SDF|DFF|DLL|DHL)} $name]} {
            dict incr counts flops
        }
        if {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffers
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $name match flavor]} {
            dict incr counts $flavor
        }
    }
    set cells [dict get $counts cells]
    set text [format "%s: %d cells (%d registers, %d buffers), %d taps and endcaps;\
        LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $stage $cells [dict get $counts flops] \
        [dict get $counts buffers] [dict get $counts physical] \
        [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
        [expr {100.0 * [dict get $counts SL] / $cells}]]
    puts $text
    set channel [open $build/reports/$stage.cells.rpt w]
    puts $channel $text
    close $channel
}

# DESIGN QUERIES
proc instances_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Scan twin of a plain flop, or nothing for every other cell.
proc scan_master {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name match size flavor]} {
        return SDFHx${size}_ASAP7_75t_$flavor
    }
    return ""
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step {origin 0}} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

proc snap_up {value step {origin 0}} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc snap_down {value step {origin 0}} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Standard cell area of the netlist as it stands after the scan swap, in um2.
proc scan_cell_area {} {
    set area 0.0
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_master [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Pin region along one die edge, given as fractions of the edge from its west
# or south end.
proc edge_span {edge from to} {
    set die [[ord::get_db_block] getDieArea]
    if {$edge eq "top" || $edge eq "bottom"} {
        set start [microns [$die xMin]]
        set length [microns [$die dx]]
    } else {
        set start [microns [$die yMin]]
        set length [microns [$die dy]]
    }
    format "%s:%.3f-%.3f" $edge [expr {$start + $from * $length}] [expr {$start + $to * $length}]
}
