source flow/common.tcl
open_stage gplace ss
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop's domain is the clock port that reaches its CLK pin through buffers,
# clock gates and the functional side of the clock muxes.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A A1} {
            set next [[$driver getInst] findITerm $pin]
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set domains [dict create]
foreach flop [instances_of SDFH*] {
    dict lappend domains [clock_root [$flop findITerm CLK]] $flop
}
dict for {domain flops} $domains {
    puts "Domain [expr {$domain eq "" ? "unknown" : $domain}]: [llength $flops] scan flops"
}

# ORDER
# Flops of one domain are chained in a serpentine over horizontal stripes,
# starting at the stripe and the side nearest the chain's scan input.
proc serpentine {flops start_x start_y} {
    global scan_stripe
    set die [[ord::get_db_block] getDieArea]
    set down [expr {$start_y > ([$die yMin] + [$die yMax]) / 2}]
    set stripe_height [expr {round($scan_stripe * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set stripes [dict create]
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend stripes [expr {$y / $stripe_height}] [list $x $flop]
    }
    set order {}
    set rows [lsort -integer [dict keys $stripes]]
    if {$down} {
        set rows [lreverse $rows]
    }
    set east [expr {$start_x < ([$die xMin] + [$die xMax]) / 2}]
    foreach row $rows {
        set sorted [lsort -integer -index 0 [dict get $stripes $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 1]
        }
        set east [expr {!$east}]
    }
    return $order
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# STITCHING
# A chain that changes functional domain gets a DLLx1 lockup latch at the
# change, clocked by the domain that launches into it, so that shift hold holds
# across trees of different insertion delay.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $build/reports/scan.rpt w]
set chain_file [open $build/scan_chains.txt w]
set assigned 0

foreach {chain chain_domains} $scan_chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    lassign [pin_location $input] start_x start_y

    set elements {}
    set latches 0
    foreach domain $chain_domains {
        if {![dict exists $domains $domain]} {
            continue
        }
        set order [serpentine [dict get $domains $domain] $start_x $start_y]
        incr assigned [llength $order]
        if {[llength $elements]} {
            set previous [lindex $elements end]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            lappend elements $latch
            incr latches
        }
        lappend elements {*}$order
        lassign [[lindex $order end] getLocation] start_x start_y
    }
    if {![llength $elements]} {
        flow_failure "scan chain $chain has no flops"
        continue
    }

    # Nor may a first stage launch into a lockup latch, which would be a second
    # load on it. It trades places with an earlier flop of its domain.
    for {set index 1} {$index < [llength $elements]} {incr index} {
        set latch [lindex $elements $index]
        set before [lindex $elements [expr {$index - 1}]]
        if {![string match DLL* [[$latch getMaster] getName]]
            || ![string match $scan_sync_first_stage [$before getName]]} {
            continue
        }
        for {set other [expr {$index - 2}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $elements $other]
            if {[string match DLL* [[$candidate getMaster] getName]]} {
                break
            }
            if {![string match $scan_sync_first_stage [$candidate getName]]} {
                lset elements $other $before
                lset elements [expr {$index - 1}] $candidate
                [$latch findITerm CLK] disconnect
                [$latch findITerm CLK] connect [[$candidate findITerm CLK] getNet]
                break
            }
        }
    }

    # No chain may end on the first stage of a synchronizer.
    set last [lindex $elements end]
    if {[string match $scan_sync_first_stage [$last getName]]} {
        for {set index [expr {[llength $elements] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $elements $index]
            if {[$candidate findITerm SI] ne "NULL"
                && ![string match $scan_sync_first_stage [$candidate getName]]} {
                set elements [lreplace $elements $index $index $last]
                lset elements end $candidate
                break
            }
        }
    }

    set input_net [$input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $input_net
    }
    set previous_net $input_net
    set index 0
    foreach element $elements {
        set data_pin [expr {[string match DLL* [[$element getMaster] getName]] ? "D" : "SI"}]
        set output_pin [expr {$data_pin eq "D" ? "Q" : "QN"}]
        [$element findITerm $data_pin] connect $previous_net
        set previous_net [output_net [$element findITerm $output_pin] "scan_chain_${chain}_$index"]
        puts $chain_file "$chain $index [$element getName] $output_pin"
        incr index
    }

    # The RTL ties scan_out low until insertion. Its tie net keeps the port's
    # name, which would short it to the chain in a written netlist, so it is
    # renamed.
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL" && [$tie_net getName] eq [$output getName]} {
        $tie_net rename "scan_out_tie_$chain"
    }
    $output connect $previous_net

    puts $report [format "Chain %d: %d elements, %d lockup latches, domains %s" \
        $chain [llength $elements] $latches $chain_domains]
}
close $chain_file
close $report

set scan_flops [llength [instances_of SDFH*]]
if {$assigned != $scan_flops} {
    flow_failure "[expr {$scan_flops - $assigned}] scan flops are on no chain"
}

global_connect
check_constraints
check_supplies unplaced
write_stage stitch
