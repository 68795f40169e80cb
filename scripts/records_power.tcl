foreach name {RECORD_TOP_NETLIST RECORD_TOP_SPEF RECORD_TILE_NETLIST RECORD_TILE_SPEF RECORD_SDC RECORD_VCD RECORD_SCOPE RECORD_REPORT RECORD_INSTANCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "records power: $name is not set"
  }
}
foreach name {RECORD_TOP_NETLIST RECORD_TOP_SPEF RECORD_TILE_NETLIST RECORD_TILE_SPEF RECORD_SDC RECORD_VCD} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "records power: $name $::env($name) cannot be read"
  }
}
file delete $::env(RECORD_REPORT) $::env(RECORD_INSTANCES)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# typical libraries, the corner of the SRAM macros' only views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# both levels flat, each tile's parasitics under its own instance
read_verilog $::env(RECORD_TILE_NETLIST)
read_verilog $::env(RECORD_TOP_NETLIST)
link_design oei_top
set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == oei_tile" *] {get_full_name $cell}]]
if {[llength $tiles] == 0} {
  error "records power: no oei_tile instance in $::env(RECORD_TOP_NETLIST)"
}
read_spef $::env(RECORD_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(RECORD_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]

sta::with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
  error "records power: cannot read the annotation report:\n$text"
}
set report [list "tiles [llength $tiles]" "unannotated_drivers $missing"]

# activity of the workload, simulated through the flat netlist from its ports
if {![info exists ::env(RECORD_ACTIVITY)] || ![file readable $::env(RECORD_ACTIVITY)]} {
  error "records power: RECORD_ACTIVITY names no readable script"
}
sta::with_output_to_variable text {
  source $::env(RECORD_ACTIVITY)
}
puts $text
foreach line [split [string trim $text] \n] {
  if {[string match Group* $line]} {
    break
  }
  if {[string trim $line] ne ""} {
    lappend report "profile [string trim $line]"
  }
}

sta::with_output_to_variable text {report_power -digits 6}
puts $text
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "records power: cannot read the power report:\n$text"
}
lappend report "total $internal $switching $leakage $total"
foreach group {Sequential Combinational Clock Macro Pad} {
  if {![regexp "\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "records power: no $group row in the power report"
  }
  lappend report "group [string tolower $group] $internal $switching $leakage $total"
}

# every leaf cell, with its master for the grouping by level and flavour
set corner [sta::cmd_corner]
set file [open $::env(RECORD_INSTANCES) w]
puts $file "instance\tmaster\tinternal\tswitching\tleakage"
set leaves 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master eq "oei_tile"} {
    continue
  }
  lassign [sta::instance_power $cell $corner] internal switching leakage
  puts $file "[get_full_name $cell]\t$master\t$internal\t$switching\t$leakage"
  incr leaves
}
close $file
lappend report "leaves $leaves"

set file [open $::env(RECORD_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
