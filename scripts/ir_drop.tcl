# DESIGN
source flow/common.tcl
read_libraries tt
read_db $database
set ::clock_tree_built 1
read_constraints func $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# OpenSTA only warns about nets that the SPEF names and the database lacks, so those warnings stop the run.
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    error "reading $spef: $message"
}
set missing [regexp -all -line -inline {^.*not found.*$} $text]
if {[llength $missing]} {
    error "$spef names [llength $missing] objects that the database does not have"
}

# ACTIVITY
# A default activity, not a workload: every input makes one transition in ten clock cycles. Clock nets keep the
# activity of their waveforms, one full cycle a period.
set_power_activity -input -activity 0.1

# INSTANCE POWER
# The solver takes each instance's power from OpenSTA. A macro or partition whose Liberty has no power would
# draw nothing from the grid, so it stops the run.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
puts [format "POWER design %.6g" $total]
set unpowered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        puts [format "POWER %s %.6g" [$inst getName] $watts]
        if {!($watts > 0)} {
            lappend unpowered [$inst getName]
        }
    }
}
if {!($total > 0) || [llength $unpowered]} {
    error "no power in the Liberty of [expr {[llength $unpowered] ? [join $unpowered {, }] : {the design}}]"
}

# RAILS
# The platform leaves M8 and M9 without resistance (PSM-0021). The extraction rules' values are set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach {net volts} {VDD 0.7 VSS 0} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        error "the database has no net $net"
    }
    if {[llength [$found getBTerms]] == 0} {
        error "net $net has no supply pin to feed the grid"
    }
    set_pdnsim_net_voltage -net $net -voltage $volts
}

foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
    puts "RAIL $net $out/$net.voltage.csv"
}
puts DONE
