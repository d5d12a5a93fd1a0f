# Shared by the ECO stage's sessions: flow/eco.tcl repairs a round and routes
# it once in its own session, and at the top flow/eco_shift.tcl repairs
# shift-mode hold in a last round (ECO_ROUND=shift); flow/eco_route.tcl routes
# a round again in a fresh session when the first routing stopped.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {route eco} 2 {eco eco2} shift {eco eco_shift}} $round] source tag
# The round's placed database, its destroyed wires not yet routed, and the
# pins on which its routing stopped, one a line.
set unrouted $build/$tag.unrouted.odb
set access_file $build/$tag.access.txt

# Opens a database for a round. With spef, the extracted wires are read
# before the constraints, as sign-off reads them, so that the port budgets
# count from the register that sign-off picks (at_mean_arrival): on
# route-18's final top, functional setup at SS read +9.4 ps with the
# constraints read first and +6.0 ps with the wires first, at
# host_row[41]_reg/D, where sign-off read +6.4 ps (scratch sessions).
proc eco_open {input {spef ""}} {
    global place_flavors
    open_stage $input {ss ff}

    # The tree's root nets keep their double-spacing rule, and the router reads
    # their routed wires against the rails as spacing violations in a fresh
    # session (57 on route-15's partition, all against VDD or VSS). It then
    # ripped up the clock roots and their neighbours across the die for several
    # iterations, and there it stopped on pins without an access point
    # (DRT-1231), even with one net routed again. Without the rule the same
    # routing read one violation and routed clean in two iterations. The wires
    # stay as routed, and sign-off's DRC does not flag them.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    set ::clock_tree_built 1
    if {$spef ne ""} {
        read_spef $spef
    }
    read_constraints func
    set_propagated_clock [all_clocks]
    set_layers
    set_dont_use_cells $place_flavors
}

# The nets of the given cells and of every cell within halo um of them, but a
# neighbour's clock net only where one of the given cells is on it: a clock
# net routed again moves its arrivals after the tree was balanced, and
# route-12's top would have routed 86 clock nets again, trunk nets among
# them, for cells that sat beside one of its buffers or flops (the partition,
# in a scratch run on route-12's routing: 210 nets instead of 221, routed
# clean, setup +36.5 ps and hold +0.4 ps after one round, where 221 nets read
# -0.9 ps of hold).
proc eco_dirty_nets {changed halo} {
    set block [ord::get_db_block]
    set own {}
    foreach inst $changed {
        dict set own [$inst getName] 1
    }
    set halo [expr {round($halo * 1000)}]
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set dirty {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set neighbour [expr {![dict exists $own [$inst getName]]}]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]
                        && !($neighbour && [$net getSigType] eq "CLOCK")} {
                        dict set dirty [$net getName] $net
                    }
                }
                break
            }
        }
    }
    return $dirty
}

proc eco_destroy_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The sorted pins of a net, to find the nets that a repair rewired.
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Runs the detailed router once. Returns the pin that it found without an
# access point (DRT-1231), as the database names it, or "open" for a net
# that it left open (DRT-0206), or an empty string when it routed; any other
# stop is an error. The router prints the open net's name outside the
# logger, so flow/eco.sh reads it from the session's output. The router is never run twice in one
# session: a second call routes incrementally on the state of the first, and
# after a stop that state is stale (route-11's top: every net routed again in
# the session that had stopped, and the 323 violations left by the stopped
# routing stood unchanged through all 64 iterations).
proc eco_detailed_route {tag} {
    global build
    # tee takes the command as a list and substitutes nothing in it.
    if {![catch {tee -variable output [list detailed_route -output_drc $build/reports/$tag.drc.rpt \
            -droute_end_iter 64 -verbose 1]} message]} {
        return ""
    }
    if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
        puts "ECO: the detailed router stopped on $pin ($message)"
        return $pin
    }
    # A net that the router left open (DRT-0206, route-14's second round on
    # net18130, "1 pin not visited") is handled like a pin without access:
    # its cells' surroundings are routed again.
    if {[string match *DRT-0206* $message]} {
        puts "ECO: the detailed router left a net open ($message)"
        return "open"
    }
    error "the detailed router stopped ($message)"
}

# After routing: the checks, the database, and the extracted wires.
proc eco_write_result {tag} {
    global build platform
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        flow_failure "detailed routing after the ECO ends with $violations violations"
    }
    check_wired "the ECO's routing ($tag)"
    check_antennas -report_file $build/reports/$tag.antenna.rpt
    global_connect
    check_placement -verbose
    write_stage eco

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
    report_stage $tag
    puts "ECO: slew violations [sta::max_slew_violation_count], capacitance violations\
        [sta::max_capacitance_violation_count] after routing"
}

# The cells' masters and the nets' pins before a repair, so that
# eco_place_changes and eco_changed_nets can find what it changed.
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pins {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [eco_net_pins $net]
        }
    }
    return [dict create masters $masters pins $pins]
}

# Legalizes a repair: only new and resized cells move, the others are locked
# around the detailed placement. Returns the new and resized cells.
proc eco_place_changes {snapshot} {
    set masters [dict get $snapshot masters]
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $changed
}

# The nets to route again after a repair: those of the new and resized cells
# and their neighbours (eco_dirty_nets), and every net whose pins changed. A
# buffer that the setup repair removes leaves no changed cell behind, and the
# net that survives it gains the buffer's loads without a wire to them: in
# route-15's first round the router left such a net open (DRT-0206, _09841_,
# "1 pin not visited").
proc eco_changed_nets {changed snapshot halo} {
    set pins [dict get $snapshot pins]
    set dirty [eco_dirty_nets $changed $halo]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [eco_net_pins $net])} {
            dict set dirty $name $net
        }
    }
    return $dirty
}

# Routes a repaired round: the nets that eco_changed_nets finds lose their
# wires, the incremental global routing that the round started ends, and the
# detailed router routes them (eco_route_round).
proc eco_route_changes {changed snapshot} {
    global build tag eco_neighbour_halo
    set dirty [eco_changed_nets $changed $snapshot $eco_neighbour_halo]
    eco_destroy_wires $dirty
    puts "ECO: $tag: [dict size $dirty] nets routed again"
    # A fresh session's incremental routing reports a little congestion that
    # the detailed router clears (route-8, partition), so only its violations
    # count.
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/$tag.congestion.rpt
    repair_antennas -iterations 5 -ratio_margin 20
    eco_route_round
}

# Routes a repaired round once, after keeping its placed database. If the
# router stops on a pin without an access point (DRT-1231: route-10's
# partition on above_key[147]_reg/SI, route-11's top on
# u_lane1.read_state[0]_reg/SE, neither a cell that the ECO changed), the
# session records the pin and ends with status 3, and flow/eco.sh has
# flow/eco_route.tcl route the round again in a fresh session; a net left
# open ends it with status 4.
proc eco_route_round {} {
    global unrouted access_file tag
    write_db $unrouted
    file delete -force $access_file
    set pin [eco_detailed_route $tag]
    if {$pin eq "open"} {
        exit 4
    }
    if {$pin ne ""} {
        set output [open $access_file w]
        puts $output $pin
        close $output
        exit 3
    }
    eco_write_result $tag
}
