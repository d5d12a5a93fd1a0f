# OUTLINE
# The core holds the scan netlist at the starting utilization beside the two
# register files and their halos. It is a little wider than tall, so that four
# partitions in a row leave a north band for the top's SRAMs in a 3:1 die.
set site_width 0.054
set row_height 0.27
set macro_area 0.0
foreach macro $macros {
    set master [[ord::get_db] findMaster $macro]
    set macro_area [expr {$macro_area + ([microns [$master getWidth]] + 2 * $macro_halo)
        * ([microns [$master getHeight]] + 2 * $macro_halo)}]
}
set cell_area [scan_cell_area]
set core_area [expr {$cell_area / $floorplan_utilization + $macro_area}]
set core_width [snap [expr {sqrt($core_area / $floorplan_aspect)}] 0.432]
set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
puts [format "Outline from the netlist: cells %.0f um2, macros with halo %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# The outline was fixed at RTL freeze, so a later netlist keeps it.
if {[llength $floorplan_core]} {
    lassign $floorplan_core core_width core_height
    puts [format "Outline: core %.2f x %.2f um as frozen, %.1f%% starting utilization" $core_width $core_height \
        [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
}
lassign $floorplan_margin margin_x margin_y

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The record FIFO sits in the north-east corner, between the merge buffer and
# the record pins, with its pins facing west into the core. The read-address
# FIFO sits at the south centre between the BIST and compare, its pins facing
# compare in the east.
set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set record_ram [lindex [instances_of fakeregfile_64x64] 0]
set record_master [$record_ram getMaster]
set record_x [snap_down [expr {$core_right - [microns [$record_master getWidth]]}] $site_width $core_left]
set record_y [snap_down [expr {$core_top - [microns [$record_master getHeight]]}] $row_height $core_bottom]
place_macro -macro_name [$record_ram getName] -orientation R0 -location [list $record_x $record_y]

set address_ram [lindex [instances_of fakeregfile_32x46] 0]
set address_master [$address_ram getMaster]
set address_x [expr {($core_left + $core_right - [microns [$address_master getWidth]]) / 2}]
set address_y [expr {$core_bottom + 0.15 * $core_height}]
place_macro -macro_name [$address_ram getName] -orientation MY \
    -location [list [snap $address_x $site_width $core_left] [snap $address_y $row_height $core_bottom]]

foreach inst [instances_of fakeregfile_*] {
    $inst setPlacementStatus FIRM
}

# TAPS
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
source $platform/openRoad/tapcell.tcl

# PINS
# South edge, west to east: write data, DFI command words, read tap. North
# edge, west to east: scan, register bus, host words, clocks, repair
# handshake and fence, records and region enables. The north edge above the
# record FIFO stays free.
set record_edge [expr {($record_x - $macro_halo) / ($core_width + 2 * $margin_x)}]

set pin_groups [list \
    [edge_span bottom 0.02 0.44] {dfi_wrdata* dfi_wrdata_en} \
    [edge_span bottom 0.44 0.56] {dfi_row* dfi_col*} \
    [edge_span bottom 0.56 0.98] {tap_rddata* tap_rddata_valid} \
    [edge_span bottom 0.74 0.77] {clk_ch rst_ch_n} \
    [edge_span top 0.02 0.08] {scan_in* scan_out* scan_en test_mode} \
    [edge_span top 0.08 0.36] {cfg_*} \
    [edge_span top 0.36 0.47] {host_row* host_col*} \
    [edge_span top 0.47 0.53] {clk_core clk_core_test rst_core_n test_clock_request} \
    [edge_span top 0.53 0.62] {rep_* fence_ready} \
    [edge_span top 0.62 $record_edge] {rec_* analysis_request analysis_enable channel_clock_request}]
set grouped {}
foreach {region patterns} $pin_groups {
    set_io_pin_constraint -region $region -pin_names $patterns
    foreach port [get_ports $patterns] {
        lappend grouped [get_name $port]
    }
}
set ungrouped {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $grouped [$bterm getName]] < 0} {
        lappend ungrouped [$bterm getName]
    }
}
if {[llength $ungrouped]} {
    flow_failure "[llength $ungrouped] ports have no edge in the floorplan" $ungrouped
}

place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1
