foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name $::env($name) cannot be read"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set corner_code [dict get {slow SS fast FF} $corner]
file delete $::env(FLAT_REPORT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# libraries of one corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# both levels' netlists, the tile linked as its gates
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design oei_top

set file [open $::env(FLAT_TOP_NETLIST)]
set tiles [lsort -dictionary [lmap {all name} [regexp -all -inline {\moei_tile\s+\\?(\S+)\s*\(} [read $file]] {set name}]]
close $file
if {[llength $tiles] == 0} {
  error "flat timing: no oei_tile instance in $::env(FLAT_TOP_NETLIST)"
}

# parasitics, each tile's under its own instance
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/oei_top_$mode.sdc
set_propagated_clock [all_clocks]

# every driver with a load must carry parasitics, or the figures below mean nothing. A driver
# that drives nothing (an unused adder output) has no wire to extract, so it is counted apart
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> found]} {
  error "flat timing: cannot read the annotation report:\n$text"
}
set missing 0
set unloaded 0
foreach line [split [lindex [regexp -inline {unannotated drivers\.(.*?)Found \d+ partially} $text] 1] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
      continue
    }
  }
  puts "unannotated driver with a load: $name"
  incr missing
}
if {$missing + $unloaded != $found} {
  error "flat timing: the annotation report names [expr {$missing + $unloaded}] drivers, not $found:\n$text"
}
set report {}
lappend report "corner $corner"
lappend report "mode $mode"
lappend report "unannotated_nets $missing"
lappend report "unloaded_drivers $unloaded"

proc escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc number {value what} {
  if {![string is double -strict $value]} {
    error "flat timing: $what is '$value', not a number"
  }
  return $value
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# accumulator loop of each tile, register to register through the 128-bit add
foreach tile $tiles {
  set acc [get_cells -quiet "[escape $tile]/u_acc_bank.acc*"]
  if {[llength $acc] == 0} {
    error "flat timing: no accumulator registers in $tile"
  }
  set slack [worst_slack -from $acc -to $acc -path_delay max]
  lappend report [format "acc_loop %s setup_ps %.1f registers %d" $tile [number $slack "accumulator slack of $tile"] [llength $acc]]
}

# insertion delay at every register, grouped by tile and the top's own
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner top
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      set owner $tile
      break
    }
  }
  set clock [get_property $pin clocks]
  if {[llength $clock] != 1} {
    continue
  }
  set clock [get_name $clock]
  lappend latency($owner,$clock) [number [get_property $pin arrival_max_rise] "clock arrival at $name"]
}
foreach owner [concat top $tiles] {
  set found 0
  foreach clock {clk apb_clk} {
    if {![info exists latency($owner,$clock)]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$latency($owner,$clock)]
    set high [tcl::mathfunc::max {*}$latency($owner,$clock)]
    lappend report [format "clock %s %s registers %d latency_ps %.1f %.1f skew_ps %.1f" \
      $owner $clock [llength $latency($owner,$clock)] $low $high [expr {$high - $low}]]
    set found 1
  }
  if {!$found} {
    error "flat timing: no clocked registers in $owner"
  }
}
# the top's own registers of clk, grouped by the clock tap that their tree hangs from, traced
# back through the tree's buffers and the clock gates
proc clock_tap {pin} {
  global tap_of_net
  set net [get_nets -of_objects $pin]
  set trail {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net_name [get_full_name $net]
    if {[info exists tap_of_net($net_name)]} {
      set tap $tap_of_net($net_name)
      break
    }
    lappend trail $net_name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set tap untraced
      break
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[string match clk_tap_* $cell_name]} {
      set tap [string range $cell_name 8 end]
      break
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input && name == CLK"]
    if {[llength $input] == 0} {
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    if {[llength $input] != 1} {
      set tap untraced
      break
    }
    set net [get_nets -of_objects $input]
  }
  if {![info exists tap]} {
    set tap untraced
  }
  foreach name $trail {
    set tap_of_net($name) $tap
  }
  return $tap
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string first / $name] != [string last / $name]} {
    continue
  }
  set clock [get_property $pin clocks]
  if {[llength $clock] != 1 || [get_name $clock] ne "clk"} {
    continue
  }
  lappend tap_latency([clock_tap $pin]) [get_property $pin arrival_max_rise]
}
foreach tap [lsort -dictionary [array names tap_latency]] {
  set low [tcl::mathfunc::min {*}$tap_latency($tap)]
  set high [tcl::mathfunc::max {*}$tap_latency($tap)]
  lappend report [format "clock_tap %s registers %d latency_ps %.1f %.1f skew_ps %.1f" \
    $tap [llength $tap_latency($tap)] $low $high [expr {$high - $low}]]
}
if {[info exists tap_latency(untraced)]} {
  error "flat timing: [llength $tap_latency(untraced)] registers of clk trace to no clock tap"
}

# each clock over every register of both levels
foreach clock {clk apb_clk} {
  set all {}
  foreach key [array names latency *,$clock] {
    set all [concat $all $latency($key)]
  }
  if {[llength $all] == 0} {
    error "flat timing: no register of $clock"
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  lappend report [format "clock all %s registers %d latency_ps %.1f %.1f skew_ps %.1f" \
    $clock [llength $all] $low $high [expr {$high - $low}]]
}

# whole design
lappend report [format "worst setup_ps %.1f" [number [worst_slack -path_delay max] "worst setup slack"]]
lappend report [format "worst hold_ps %.1f" [number [worst_slack -path_delay min] "worst hold slack"]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# every section must be there before the report is written
foreach section {corner mode unannotated_nets unloaded_drivers acc_loop {clock top} {clock all clk} {clock all apb_clk} clock_tap {worst setup_ps} {worst hold_ps}} {
  if {[lsearch -glob $report "$section *"] < 0} {
    error "flat timing: section '$section' is missing"
  }
}
if {[llength [lsearch -all -glob $report "acc_loop *"]] != [llength $tiles]} {
  error "flat timing: accumulator slack missing for some tiles"
}
set file [open $::env(FLAT_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
