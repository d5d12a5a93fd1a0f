# PARTITION INSERTION
# The mean of the earliest and latest register behind a partition clock pin, as the partition's timing view states
# it in its clock tree path.
proc partition_view_insertion {corner pin} {
  # Before the partition has views (an early check on the synthesized netlist) it is a black box without arcs,
  # and no tap path is timed.
  set view build/ppr_channel/views/ppr_channel_$corner.lib
  if {![file exists $view]} {
    return 0.0
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body]
  if {[llength $values] != 4} {
    error "no clock tree path for $pin in the $corner view of ppr_channel"
  }
  return [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}

# The range {early late} of a partition pin's insertion: a session with one corner takes that corner's view for
# both, and one with several (the flow) takes the fast view for the minimum and the slow view for the maximum.
proc partition_insertion {pin} {
  set corners {}
  foreach library [get_libs *] {
    if {[regexp {_(SS|TT|FF)_nldm} [get_name $library] match corner]} {
      lappend corners [string tolower $corner]
    }
  }
  set corners [lsort -unique $corners]
  if {[llength $corners] == 1} {
    set insertion [partition_view_insertion $corners $pin]
    return [list $insertion $insertion]
  }
  return [list [partition_view_insertion ff $pin] [partition_view_insertion ss $pin]]
}
