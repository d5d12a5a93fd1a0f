source flow/common.tcl
source flow/eco_common.tcl
# The stage runs twice: the first round repairs the routed database, the second
# repairs what the first round's own routing left (ECO_ROUND=2). In route-11
# the partition's first round closed hold at +3.5 ps on estimates for the
# nets it changed, and read -0.9 ps once they were routed and extracted.
eco_open $source $build/$source.spef
set block [ord::get_db_block]

# EXTRACTED TIMING
# The repair reads the routed wires, not the estimates that the global
# routing repair closed on (route-7 lost 20 ps between the two). The wires
# come from the extraction session (flow/extract.tcl) by SPEF for both
# corners: taken as it stands in this session, extraction read a hold miss of
# 113 ps where the SPEF gives 19 ps (route-9), and it changes the wires that
# this session writes. The nets that the repair changes need estimates of
# their own, so they are estimated first and the SPEF read over them: with
# the SPEF alone, the repair saw no wire on its new nets and left two BUFx2
# wire buffers on lane 0's table address at -35.3 ps (scratch run on release
# 1.0's routing). The estimates are placement's Steiner trees, not the global
# routes: with global-route estimates, repair_design builds each net's tree
# from this session's global routes, and route-13's second round stopped
# (RSZ-0074) on a net whose global route reached seven of its eight loads. On
# that round's database, the repair with placement estimates left no slew or
# capacitance violation, setup +10.6 ps and hold +4.4 ps before routing
# (scratch run). The global routes are still made, for the incremental
# routing of the changed nets.
global_route -congestion_report_file $build/reports/$tag.congestion.rpt
estimate_parasitics -placement
read_spef $build/$source.spef
report_stage [expr {$round == 1 ? "routed" : "eco[expr {$round - 1}]"}]

# REPAIR
# Nothing changes when the routed design meets timing and its electrical
# limits. Otherwise only new and resized cells move, and only their nets lose
# their wires and are routed again.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts "ECO: routed slew violations $slew_violations, capacitance violations $capacitance_violations"
if {$worst_setup >= 0 && $worst_hold >= 0 && $slew_violations == 0 && $capacitance_violations == 0} {
    puts "ECO: round $round: the design meets (setup $worst_setup ps, hold $worst_hold ps), nothing to repair"
    if {$source ne "eco"} {
        file copy -force $build/$source.odb $build/eco.odb
        file copy -force $build/$source.spef $build/eco.spef
    }
    exit
}

set snapshot [eco_snapshot]
# The incremental global routing starts before the repair, so that it sees the
# nets that the repair creates. Started after it, the global router left two
# of route-15's new nets in its second round without a route (net25045 and
# net25050, a wire buffer's and a hold buffer's output), and the detailed
# router passed over them in silence.
global_route -start_incremental

# Case analysis makes scan_en and test_mode constants, and repair_design
# leaves constant nets alone, while sign-off's slew check reads them all the
# same: the repair log's scan-enable tree stood at 175 ps after route-12's
# first round. The case is lifted while repair_design runs, as at placement,
# and set again as the functional constraints set it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
# No buffer is removed: in the top's first round of route-17 the incremental
# global router stopped at the setup repair's first move (GRT-0703, "No
# segment was found in the routing that connects to the pin position"), and
# the same session with -skip_buffer_removal repaired setup -12.0 to +15.3 ps
# by three swaps of threshold voltage and went on to route (scratch runs on
# the same routed database).
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
# The kit's delay cells serve the hold repair only: allowed from the start,
# they became the slew repair's wire buffers (two HB1xp67 of 100 and 134 ps
# on lane 0's table address, -153.2 ps after the ECO in release 1.0).
foreach cell $cts_hold_delay_cells {
    foreach flavor $place_flavors {
        unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$flavor]
    }
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

set changed [eco_place_changes $snapshot]
puts "ECO: round $round: [llength $changed] new or resized cells"

# Routing every net again moved the routed top's setup from -4.7 to -27.7 ps
# (release 1.0's routing, scratch run), so only the nets of new and resized
# cells are routed again, with those of their neighbours (a neighbour's pin
# can lose its access beside a new cell, and the router then stops:
# DRT-1231, partition) and every net whose pins changed. The placed round is
# kept before routing, and a routing that stops is routed again in fresh
# sessions (eco_route_round).
eco_route_changes $changed $snapshot
