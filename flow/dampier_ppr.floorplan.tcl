# OUTLINE
# The die holds the four partitions, the SRAMs and the top's own cells at the
# starting utilization, as sign-off counts it (cells, taps and macros over the
# core), and is three times as wide as tall. The partitions sit side by side
# in the middle of the south edge, and the band above them holds the upright
# fail-row SRAMs under the north edge with a macro-free corridor below them.
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set grid_x 0.432
set channels [instances_of ppr_channel]
set partition_master [[lindex $channels 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set table_master [[ord::get_db] findMaster fakeram7_64x256]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]

set sram_area 0.0
foreach macro $macros {
    set master [[ord::get_db] findMaster $macro]
    set sram_area [expr {$sram_area + [llength [instances_of $macro]] * [microns [$master getWidth]] \
        * [microns [$master getHeight]]}]
}
set top_area [scan_cell_area]
set used_area [expr {4 * $partition_width * $partition_height + $sram_area + $top_area}]

set margin $floorplan_core_margin
set strip [expr {$floorplan_strip_rows * $row_height}]
set row_width [expr {4 * $partition_width + 3 * $floorplan_channel}]
set core_height [expr {sqrt($used_area / $floorplan_utilization / 3.0)}]
set die_height [snap [expr {$core_height + 2 * $margin}] [expr {2 * $row_height}]]
set die_width [snap [expr {3 * $die_height}] $grid_x]
puts [format "Outline from the netlist: die %.2f x %.2f um" $die_width $die_height]

# The outline was fixed at RTL freeze, so a later netlist keeps it.
if {[llength $floorplan_die]} {
    lassign $floorplan_die die_width die_height
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
if {$core_width < $row_width} {
    flow_failure [format "the partitions need %.2f um, the core is %.2f um wide" $row_width $core_width]
}
set row_offset [snap_down [expr {($core_width - $row_width) / 2}] $grid_x 0]
set corridor [expr {$core_height - $strip - $partition_height - $table_height - $macro_halo}]
puts [format "Outline: die %.2f x %.2f um, partitions %.2f x %.2f um from %.2f um, corridor %.2f um" \
    $die_width $die_height $partition_width $partition_height $row_offset $corridor]
puts [format "Starting utilization: %.0f um2 of cells and macros, %.1f%% of the core" \
    $used_area [expr {100 * $used_area / ($core_width * $core_height)}]]
if {$corridor < $floorplan_corridor} {
    flow_failure [format "the return-bus corridor is %.2f um, below %.2f um" $corridor $floorplan_corridor]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# PARTITIONS
# All four in the same orientation, channel order from west to east, on the
# south strip. Their origins sit on the M5 track and site grids, so the pins
# of every copy are on the top's tracks.
set partition_bottom [expr {$core_bottom + $strip}]
set partition_top [expr {$partition_bottom + $partition_height}]
set column_left {}
foreach inst $channels {
    regexp {u_channel(\d)} [$inst getName] match channel
    set x [expr {$core_left + $row_offset + $channel * ($partition_width + $floorplan_channel)}]
    place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $partition_bottom]
    $inst setPlacementStatus FIRM
    dict set column_left $channel $x
}

# SRAMS
# Each fail-row SRAM stands upright under the north edge, its M4 pins facing
# its lane beside it. Lanes 0 to 2 sit west of their SRAMs. Lane 3 sits east
# of its SRAM, so that the east end of the band, like the west end, is free for
# a return-bus stage and its ports. The repair-log SRAM stands at the centre,
# over the channel between partitions 1 and 2 and against lane 1's SRAM, so
# that no short row is left between them. It is mirrored, so its pins face the
# repair scheduler east of it.
set sram_bottom [snap_down [expr {$core_top - $table_height}] $row_height $core_bottom]
set lane_span {}
foreach inst [instances_of fakeram7_64x256] {
    regexp {u_lane(\d)} [$inst getName] match channel
    set left [dict get $column_left $channel]
    if {$channel == 3} {
        place_macro -macro_name [$inst getName] -orientation MY -location [list $left $sram_bottom]
        dict set lane_span $channel [list [expr {$left + $table_width + $macro_halo}] \
            [expr {$left + $partition_width}]]
    } else {
        set x [snap_down [expr {$left + $partition_width - $table_width}] $site_width $core_left]
        place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $sram_bottom]
        dict set lane_span $channel [list $left [expr {$x - $macro_halo}]]
    }
}

set log_ram [lindex [instances_of fakeram7_256x32] 0]
set log_height [microns [[$log_ram getMaster] getHeight]]
set neighbour [$block findInst u_lane1.u_table.u_macro]
set log_x [microns [[$neighbour getBBox] xMax]]
place_macro -macro_name [$log_ram getName] -orientation MY \
    -location [list $log_x [snap_down [expr {$core_top - $log_height}] $row_height $core_bottom]]

foreach inst [instances_of fakeram7_*] {
    $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut around the blocks, with the SRAM pin side's halo in x and two
# rows in y, so the strip under the partitions keeps most of its rows. Row
# pieces shorter than 14 um, in the channels between partitions and between
# facing SRAMs, would get no tap and are removed.
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo_y
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo_y \
    -row_min_width 14
source $platform/openRoad/tapcell.tcl

# PINS
# Every south port sits right under the partition pin that it feeds or that
# drives it. North ports of channel c sit over its lane. The return bus enters
# and leaves through the band, above the partitions, and the APB and scan
# ports sit above it at the west end.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![regexp {^(dfi|tap)_ch} [$bterm getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ppr_channel"} {
            set box [$iterm getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0.12] \
                -pin_size {0.024 0.24} -force_to_die_boundary
        }
    }
}

proc partition_pin_x {channel pin} {
    set inst [[ord::get_db_block] findInst u_channel$channel]
    set box [[$inst findITerm $pin] getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

foreach channel {0 1 2 3} {
    set x [partition_pin_x $channel clk_ch]
    set_io_pin_constraint -region [edge_span bottom [expr {($x - 3) / $die_width}] [expr {($x + 3) / $die_width}]] \
        -pin_names "clk_ch$channel rst_ch${channel}_n"
    lassign [dict get $lane_span $channel] west east
    set_io_pin_constraint -region [edge_span top [expr {$west / $die_width}] [expr {$east / $die_width}]] \
        -pin_names "host_ch${channel}_row* host_ch${channel}_col* fence_ready\[$channel\]"
}
set_io_pin_constraint -region [edge_span top 0.48 0.52] -pin_names {clk_core rst_core_n}

set band_bottom [expr {$partition_top + $macro_halo}]
set band_from [expr {$band_bottom / $die_height}]
set band_split [expr {$band_from + 0.75 * (1 - $band_from)}]
set_io_pin_constraint -region [edge_span left $band_from $band_split] -pin_names {ret_in_*}
set_io_pin_constraint -region [edge_span left $band_split 0.98] \
    -pin_names {apb_* clk_apb rst_apb_n scan_clk scan_en test_mode scan_in* scan_out*}
set_io_pin_constraint -region [edge_span right $band_from 0.98] -pin_names {ret_out_*}

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1

# FIXED CELLS
# The placer cannot spread cells inside a region on this die, so the few cells
# whose place the plan fixes are placed here and held: each return-bus stage
# in a column beside its ports, in the order of their pins, each clk_ch mux in
# the strip right under its partition's clk_ch pin, and each gate_test right
# above its partition's clk_core_test pin. Each flop gets the width of the
# largest size of its scan twin, so that timing repair can resize it in place.
proc fill_rows {insts x_from x_to y_from} {
    global site_width row_height core_bottom core_left core_top
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set taken {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {NONE UNPLACED}} {
            set box [$other getBBox]
            if {[$box xMax] > [dbu $x_from] && [$box xMin] < [dbu $x_to] && [$box yMax] > [dbu $y_from]} {
                lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set start [dbu [snap_up $x_from $site_width $core_left]]
    set x $start
    set y [dbu [snap_up $y_from $row_height $core_bottom]]
    set gap [dbu $site_width]
    foreach inst $insts {
        set master [$inst getMaster]
        set twin [scan_master [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster [regsub {x[0-9]+_} $twin x4_]]
        }
        set width [$master getWidth]
        set orient ""
        while {$orient eq ""} {
            if {$y > [dbu $core_top]} {
                error "no free sites for [$inst getName] in x [list $x_from $x_to] above $y_from"
            }
            if {$x + $width > [dbu $x_to]} {
                set x $start
                incr y [dbu $row_height]
                continue
            }
            set next [expr {$x + $gap}]
            foreach segment [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
                lassign $segment row_left row_right row_orient
                if {$x >= $row_left && $x + $width <= $row_right} {
                    set orient $row_orient
                }
            }
            foreach box $taken {
                lassign $box x0 y0 x1 y1
                if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + [dbu $row_height]} {
                    set orient ""
                    set next [dbu [snap_up [microns $x1] $site_width $core_left]]
                    break
                }
            }
            if {$orient eq ""} {
                set x $next
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [dbu $row_height]}]]
        incr x [expr {$width + $gap}]
    }
}

# Registers that a port reaches through at most two buffers or inverters, in
# the order of the ports' pins from south to north.
proc registers_at_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set pin_y [[$bterm getBBox] yMin]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                        continue
                    }
                    if {[string match *DFF* $master]} {
                        dict set found [$inst getName] [list $pin_y $inst]
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        foreach other [$inst getITerms] {
                            if {[$other getNet] ne "NULL" && $other ne $iterm
                                && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [dict values $found]] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc lowest_pin {pattern} {
    set lowest ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set y [microns [[$bterm getBBox] yMin]]
            if {$lowest eq "" || $y < $lowest} {
                set lowest $y
            }
        }
    }
    return $lowest
}

proc cells_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set stage_width [expr {$floorplan_return_columns * 1.6}]
set west_stage [registers_at_ports ret_in_*]
set east_stage [registers_at_ports ret_out_*]
fill_rows $west_stage [expr {$core_left + 3}] [expr {$core_left + 3 + $stage_width}] [lowest_pin ret_in_*]
fill_rows $east_stage [expr {$core_right - 3 - $stage_width}] [expr {$core_right - 3}] [lowest_pin ret_out_*]
puts "Return bus: [llength $west_stage] registers at the west edge, [llength $east_stage] at the east edge"
if {[llength $west_stage] != [llength $east_stage] || ![llength $west_stage]} {
    flow_failure "the return-bus stages were not found from their ports"
}

foreach channel {0 1 2 3} {
    set x [partition_pin_x $channel clk_ch]
    fill_rows [cells_matching u_top_clocks.u_mux_ch$channel.*] [expr {$x - 2}] [expr {$x + 4}] \
        [expr {$partition_bottom - 4 * $row_height}]
    set x [partition_pin_x $channel clk_core_test]
    fill_rows [cells_matching u_top_clocks.gate_test$channel.*] [expr {$x - 1}] [expr {$x + 3}] \
        [expr {$partition_top + 2 * $row_height}]
}
