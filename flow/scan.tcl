source flow/common.tcl
open_stage floorplan ss

# SCAN FLOPS
# scan_replace fails on this kit, so every plain flop is replaced here by its
# scan twin under the same name. The twin has CLK, D and QN like the plain
# flop, which has no Q either, plus SI and SE. Chains are stitched after global
# placement, when the flops have their places.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_master [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    if {$status ni {NONE UNPLACED}} {
        $flop setOrient $orient
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    incr swapped
}
puts "Scan flops: $swapped"

set remaining [llength [instances_of DFF*]]
puts "Flops left without scan: $remaining (asynchronous reset)"

write_stage scan
