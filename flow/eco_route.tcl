source flow/common.tcl
source flow/eco_common.tcl
# An ECO round whose detailed routing stopped on a pin without an access point
# (DRT-1231), or that left a net open (DRT-0206), routed again in a fresh session from the round's placed
# database, which flow/eco.tcl kept. Each attempt destroys, besides the
# round's own unrouted nets, the wires of every recorded pin's cell and of its
# neighbours: the answer to that error in the ASAP7 notes of 'signoff help
# closing' (40 hold buffers then routed clean). After eco_access_retries
# attempts every net is routed again, as the route stage routes; only that
# last attempt may not stop.
eco_open [file rootname [file tail $unrouted]]
set block [ord::get_db_block]

set input [open $access_file]
set pins [split [string trim [read $input]] "\n"]
close $input
set full [expr {[llength $pins] > $eco_access_retries}]

if {$full} {
    puts "ECO: round $round, attempt [expr {[llength $pins] + 1}]: every net is routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
} else {
    set cells {}
    foreach pin $pins {
        if {[regexp {^net (\S+)$} $pin -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "the database holds no net $name"
            }
            foreach iterm [$net getITerms] {
                lappend cells [$iterm getInst]
            }
            continue
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "the database holds no pin $pin"
        }
        lappend cells [$iterm getInst]
    }
    set dirty [eco_dirty_nets $cells $eco_neighbour_halo]
    eco_destroy_wires $dirty
    puts "ECO: round $round, attempt [expr {[llength $pins] + 1}]: [dict size $dirty] nets around\
        [llength $cells] pins without access routed again"
}
global_route -congestion_report_file $build/reports/$tag.congestion.rpt
repair_antennas -iterations 5 -ratio_margin 20
set pin [eco_detailed_route $tag]
if {$pin eq "open" && !$full} {
    exit 4
}
if {$pin ne ""} {
    if {$full} {
        error "routing every net again stopped on $pin"
    }
    set output [open $access_file a]
    puts $output $pin
    close $output
    exit 3
}
eco_write_result $tag
