foreach name {HANDOFF_SDC HANDOFF_SDC_ALONE HANDOFF_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff sdc slacks: $name is not set"
  }
}
set sdc $::env(HANDOFF_SDC)
set alone $::env(HANDOFF_SDC_ALONE)
set report_file $::env(HANDOFF_REPORT)
file delete $report_file
source [file dirname [info script]]/handoff_block.tcl

# A packaged file is read alone, as by a timer that has no sign-off helper. The helper is installed
# on this machine, so any source in the file is made to fail here rather than found.
set report {}
if {$alone} {
  rename source handoff_source
  proc source {args} {
    error "the constraints source [lindex $args end]"
  }
} else {
  set ::clock_tree_built 1
}

puts "handoff sdc slacks: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "handoff sdc slacks: fault: $message"
  lappend report "fault read: [string map {\n { }} $message]"
} else {
  if {!$alone} {
    set_propagated_clock [all_clocks]
  }

  # worst setup and hold slack through every port
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    lappend report "setup $name [get_property $port slack_max]" "hold $name [get_property $port slack_min]"
  }
}
lappend report "end [llength $report]"

set file [open $report_file w]
puts $file [join $report \n]
close $file
puts "handoff sdc slacks: done, [llength $report] lines in $report_file"
