foreach name {RECORD_CORNER RECORD_TOP_NETLIST RECORD_TOP_SPEF RECORD_TILE_NETLIST RECORD_TILE_SPEF RECORD_SDC RECORD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "records paths: $name is not set"
  }
}
foreach name {RECORD_TOP_NETLIST RECORD_TOP_SPEF RECORD_TILE_NETLIST RECORD_TILE_SPEF RECORD_SDC} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "records paths: $name $::env($name) cannot be read"
  }
}
set corner $::env(RECORD_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  error "records paths: corner $corner is neither slow nor fast"
}
set corner_code [dict get {slow SS fast FF} $corner]
file delete $::env(RECORD_REPORT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# libraries of one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib.gz]
  }
}
# the SRAM macros have typical views only, which the constraints derate
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# both levels flat, each tile's parasitics under its own instance
read_verilog $::env(RECORD_TILE_NETLIST)
read_verilog $::env(RECORD_TOP_NETLIST)
link_design oei_top
set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == oei_tile" *] {get_full_name $cell}]]
if {[llength $tiles] == 0} {
  error "records paths: no oei_tile instance in $::env(RECORD_TOP_NETLIST)"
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
  error "records paths: cannot read the annotation report:\n$text"
}
set report [list "corner $corner" "unannotated_drivers $missing" "tiles [llength $tiles]"]

proc escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc need {what objects} {
  if {[llength $objects] == 0} {
    error "records paths: no $what in the design"
  }
  return $objects
}

# registers and pins of the classes
set acc {}
foreach tile $tiles {
  set cells [get_cells -quiet "[escape $tile]/u_acc_bank.acc*"]
  if {[llength $cells] == 0} {
    error "records paths: no accumulator registers in $tile"
  }
  set acc [concat $acc $cells]
}
set feed_pins {}
foreach tile $tiles {
  set feed_pins [concat $feed_pins [need "feed inputs of $tile" [get_pins -quiet "[escape $tile]/feed_*"]]]
}
# registers keep the names that synthesis gave them
set spine [concat [need "u_spine_west registers" [get_cells -quiet {u_spine_west.*$_DFF*}]] \
  [need "u_spine_mid registers" [get_cells -quiet {u_spine_mid.*$_DFF*}]]]
set cdc [need "u_cdc registers" [get_cells -quiet {u_cdc_*$_DFF*}]]
set srams [need "SRAM macros" [get_cells -quiet -filter "ref_name =~ fakeram*" *]]

# class, checks and find_timing_paths options; hold is false between the clocks
set classes [list \
  load_inputs {setup hold} [list -from [need "load inputs" [get_ports -quiet -filter "direction == input" load_*]]] \
  load_outputs {setup hold} [list -to [need "load outputs" [get_ports -quiet -filter "direction == output" load_*]]] \
  result_inputs {setup hold} [list -from [need "result inputs" [get_ports -quiet -filter "direction == input" res_*]]] \
  result_outputs {setup hold} [list -to [need "result outputs" [get_ports -quiet -filter "direction == output" res_*]]] \
  apb_inputs {setup hold} [list -from [need "APB inputs" [get_ports -quiet -filter "direction == input" apb_*]]] \
  apb_outputs {setup hold} [list -to [need "APB outputs" [get_ports -quiet -filter "direction == output" apb_*]]] \
  spine_launch {setup hold} [list -from $spine] \
  spine_capture {setup hold} [list -to $spine] \
  tile_feed {setup hold} [list -through $feed_pins] \
  sram_outputs {setup hold} [list -from $srams] \
  crossing_launch {setup hold} [list -from $cdc] \
  crossing_capture {setup hold} [list -to $cdc] \
  apb_to_core {setup} [list -from [get_clocks apb_clk] -to [get_clocks clk]] \
  core_to_apb {setup} [list -from [get_clocks clk] -to [get_clocks apb_clk]] \
  accumulator {setup hold} [list -from $acc -to $acc] \
]

# the worst path of each class
set missing_classes {}
foreach {class checks options} $classes {
  foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend report "path\t$class\t$check\tnone"
      lappend missing_classes "$class $check"
      continue
    }
    set start_clock [get_property $worst startpoint_clock]
    set end_clock [get_property $worst endpoint_clock]
    lappend report [format "path\t%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $class $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [get_full_name [get_property $worst endpoint]] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]]
  }
}

set file [open $::env(RECORD_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
if {[llength $missing_classes] > 0} {
  error "records paths: no path for [join $missing_classes {, }]"
}
