source flow/common.tcl
open_stage scan ss

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps across the core. The top
# adds M7 straps over everything, partitions included, and those are its pins.
define_pdn_grid -name core -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$pdn_top_layer eq "M7"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $pdn_m7_pitch -offset 1.0
    # The solver draws a partition's current at the middle of each of its M6
    # pins, so a VDD and VSS pair of straps runs over the middle of each
    # partition. The regular pitch left up to 6 um of pin between the middle
    # and an M7 strap, 10 mV at the partition's own power.
    set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]
    foreach partition $partitions {
        foreach inst [instances_of $partition] {
            set box [$inst getBBox]
            set middle [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $core_left}]
            add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $pdn_m7_pitch \
                -offset [expr {$middle - 0.592}] -number_of_straps 1
        }
    }
    # Default V6 arrays break the cut spacing rule, so the cuts are spread.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# MACRO GRIDS
# Macro supply pins are M4 bars, and each bar carries its share of the macro's
# current sideways to the nearest M5 strap, so the macros get straps of their
# own, tied to the core's M6 straps above them. The grid's halo ends a row
# inside the rows' cut: a rail on the cut's edge, inside a wider halo, loses
# its via stacks and is fed only from its far ends (36 mV in route-7).
define_pdn_grid -name rams -macro -cells $macros -halo $pdn_macro_halo -orient {R0 MY MX R180}
add_pdn_stripe -grid rams -layer M5 -width $pdn_macro_m5_width -spacing $pdn_macro_m5_spacing \
    -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

foreach partition $partitions {
    define_pdn_grid -name $partition -macro -cells $partition -orient {R0 MY MX R180}
    add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_supplies unplaced
write_stage pdn
