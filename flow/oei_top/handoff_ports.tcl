if {![info exists ::env(HANDOFF_REPORT)] || $::env(HANDOFF_REPORT) eq ""} {
  error "handoff ports: HANDOFF_REPORT is not set"
}
set report_file $::env(HANDOFF_REPORT)
file delete $report_file
source [file dirname [info script]]/handoff_flat.tcl

# the model leaves the clock uncertainties to the chip's constraints
unset_clock_uncertainty [all_clocks]

proc number {value what} {
  if {![string is double -strict $value]} {
    error "handoff ports: $what is '$value', not a number"
  }
  return $value
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# insertion delay to every register of both levels, late and early
proc insertion {label} {
  set lines {}
  foreach clock {clk apb_clk} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    set late {}
    set early {}
    foreach pin $pins {
      lappend late [number [get_property $pin arrival_max_rise] "late clock arrival at [get_full_name $pin]"]
      lappend early [number [get_property $pin arrival_min_rise] "early clock arrival at [get_full_name $pin]"]
    }
    if {[llength $late] == 0} {
      error "handoff ports: no register on $clock"
    }
    lappend lines [format "insertion %s %s registers %d late %.2f %.2f early %.2f %.2f" $clock $label [llength $pins] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
  return $lines
}

proc path_clock {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# each port against the ideal edge of every clock at its clock port, as the model is. The model
# keeps no crossing between the clocks, so the flat session drops them too
set clocks [lmap clock [all_clocks] {get_name $clock}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk apb_clk}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
foreach port [concat $inputs $outputs] {
  set command [expr {[lsearch -exact $outputs $port] >= 0 ? "output" : "input"}]
  set add {}
  foreach clock $clocks {
    unset_${command}_delay -clock $clock $port
    set_${command}_delay 0 -clock $clock {*}$add $port
    set add -add_delay
  }
}

proc on_instance {pin} {
  expr {[string first / [get_full_name $pin]] >= 0}
}

proc period {clock} {
  number [get_property [get_clocks $clock] period] "period of $clock"
}

set report {}
lappend report "corner $corner"

# setup and hold at each input, by the worst path to a register of each clock
foreach port $inputs {
  set name [get_full_name $port]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    # a side that an exception leaves untimed has no arrival
    set start [number [get_property $port $property] "$property of $name"]
    if {abs($start) < 1e20 && abs($start) > 0.01} {
      error "handoff ports: $name still arrives at $start ps after its delay was set to 0"
    }
  }
  set timed 0
  foreach side {max min} {
    array unset worst
    foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set timed 1
      set clock [path_clock $path endpoint]
      set slack [get_property $path slack]
      if {$clock ne "" && [on_instance [get_property $path endpoint]] && (![info exists worst($clock)] || $slack < $worst($clock))} {
        set worst($clock) $slack
      }
    }
    foreach clock [lsort [array names worst]] {
      if {$side eq "max"} {
        lappend report [format "setup %s %s %.2f" $name $clock [expr {[period $clock] - $worst($clock)}]]
      } else {
        lappend report [format "hold %s %s %.2f" $name $clock [expr {-$worst($clock)}]]
      }
    }
  }
  if {!$timed} {
    lappend report "untimed $name"
  }
}
puts "handoff ports: inputs done at [clock format [clock seconds] -format %T]"

# the model counts the derates into its setup and hold checks, where the chip's derates cannot
# reach, and gives its delays nominal, for the chip to derate; the rest is timed without them
lappend report {*}[insertion derated]
unset_timing_derate

# input to output through logic alone
foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach path [find_timing_paths -from $port -to $outputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set clock [path_clock $path endpoint]
      set slack [get_property $path slack]
      set value [expr {$side eq "max" ? [period $clock] - $slack : $slack}]
      lappend report [format "through_%s %s %s %s %.2f" $side $name [get_full_name [get_property $path endpoint]] $clock $value]
    }
  }
}

# clock to output, latest and earliest, with the inputs no longer launching
foreach port $inputs {
  foreach clock $clocks {
    unset_input_delay -clock $clock $port
  }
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
    set clock [path_clock $path startpoint]
    set slack [get_property $path slack]
    if {$side eq "max"} {
      lappend report [format "output_max %s %s %.2f" $name $clock [expr {[period $clock] - $slack}]]
    } else {
      lappend report [format "output_min %s %s %.2f" $name $clock $slack]
    }
  }
  if {!$timed} {
    lappend report "untimed $name"
  }
}

# insertion delay, with the derates and without
lappend report {*}[insertion nominal]

set file [open $report_file w]
puts $file [join $report \n]
close $file
puts "handoff ports: [llength $report] lines in $report_file"
