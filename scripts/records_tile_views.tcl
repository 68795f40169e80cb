foreach name {RECORD_CORNER RECORD_TILE_NETLIST RECORD_TILE_SPEF RECORD_SDC RECORD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "records tile views: $name is not set"
  }
}
foreach name {RECORD_TILE_NETLIST RECORD_TILE_SPEF RECORD_SDC} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "records tile views: $name $::env($name) cannot be read"
  }
}
set corner $::env(RECORD_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  error "records tile views: corner $corner is not slow, typical or fast"
}
set report_file $::env(RECORD_REPORT)
file delete $report_file
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

# the kit's cells of one corner, as the views read them, and never a view of the tile
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
}

# routed netlist and its extracted parasitics
read_verilog $::env(RECORD_TILE_NETLIST)
link_design oei_tile
if {[llength [get_lib_cells -quiet */oei_tile]] > 0} {
  error "records tile views: a library holds a cell oei_tile, so the session would time the view"
}
read_spef $::env(RECORD_TILE_SPEF)

# a driver whose net has no load is left out of the parasitics
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "records tile views: cannot read the annotation report:\n$text"
}
set other 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {[string match Found* $name] || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
    incr other
  }
}

# the views' own constraints, read once the tree stands so that the budgets count from the mean
# clock arrival. The output loads they set are timed only once the parasitics are read again
set ::clock_tree_built 1
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RECORD_TILE_SPEF)

# the view leaves the clock uncertainty to the top's constraints
unset_clock_uncertainty [all_clocks]

proc number {value what} {
  if {![string is double -strict $value]} {
    error "records tile views: $what is '$value', not a number"
  }
  return $value
}

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_clock {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

proc insertion {label} {
  set pins [all_registers -clock [get_clocks clk] -clock_pins]
  if {[llength $pins] == 0} {
    error "records tile views: no register on clk"
  }
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [number [get_property $pin arrival_max_rise] "late clock arrival at [get_full_name $pin]"]
    lappend early [number [get_property $pin arrival_min_rise] "early clock arrival at [get_full_name $pin]"]
  }
  format "insertion clk %s registers %d late %.2f %.2f early %.2f %.2f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]
}

# every port against the ideal edge at clk
set period [number [get_property [get_clocks clk] period] "period of clk"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach port $inputs {
  unset_input_delay -clock clk $port
  set_input_delay 0 -clock clk $port
}
foreach port $outputs {
  unset_output_delay -clock clk $port
  set_output_delay 0 -clock clk $port
}

set report [list "corner $corner" "unannotated_drivers $unannotated other $other"]
foreach library [get_libs *] {
  lappend report "library [get_name $library]"
}

# setup and hold at each input, derated as the view's checks are
foreach port $inputs {
  set name [get_full_name $port]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set start [number [get_property $port $property] "$property of $name"]
    if {abs($start) < 1e20 && abs($start) > 0.01} {
      error "records tile views: $name still arrives at $start ps after its delay was set to 0"
    }
  }
  set timed 0
  foreach side {max min} {
    set path [worst_path -from $port -path_delay $side]
    if {$path eq ""} {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[string first / $endpoint] < 0} {
      error "records tile views: $name reaches the port $endpoint through logic alone"
    }
    set timed 1
    set slack [number [get_property $path slack] "$side slack from $name"]
    if {$side eq "max"} {
      lappend report [format "setup %s clk %.2f" $name [expr {$period - $slack}]]
    } else {
      lappend report [format "hold %s clk %.2f" $name [expr {-$slack}]]
    }
  }
  if {!$timed} {
    lappend report "untimed $name"
  }
}
lappend report [insertion derated]

# clock to output and the insertion delay without the derates, which the top applies to them
unset_timing_derate
foreach port $inputs {
  unset_input_delay -clock clk $port
}
foreach port $outputs {
  set name [get_full_name $port]
  set timed 0
  foreach side {max min} {
    set path [worst_path -to $port -path_delay $side]
    if {$path eq ""} {
      continue
    }
    set timed 1
    set slack [number [get_property $path slack] "$side slack to $name"]
    if {$side eq "max"} {
      lappend report [format "output_max %s %s %.2f" $name [path_clock $path startpoint] [expr {$period - $slack}]]
    } else {
      lappend report [format "output_min %s %s %.2f" $name [path_clock $path startpoint] $slack]
    }
  }
  if {!$timed} {
    lappend report "untimed $name"
  }
}
lappend report [insertion nominal]

set file [open $report_file w]
puts $file [join $report \n]
close $file
puts "records tile views: [llength $report] lines in $report_file"
