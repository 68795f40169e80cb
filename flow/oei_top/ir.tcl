set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libraries.tcl
load_stage $::env(IR_STAGE)

# a lower limit may be given, so that the check can be seen to fail
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set ir_limit_pct $::env(IR_LIMIT_PCT)
}

# the platform leaves m8 and m9 without resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# macros draw their budgets, the top's cells what their libraries give
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_w $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power_w $master]
  }
}

# bumps on a square grid for each rail, on that rail's m9 straps
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
foreach net {VDD VSS} {
  lassign [dict get $bump_origin $net] x0 y0
  set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set file [open $build_dir/bumps_$net.csv w]
  set bumps 0
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size $volts]
      incr bumps
    }
  }
  close $file
  puts "$net bumps: $bumps"
}

set failed 0
set report {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.csv \
    -voltage_file $build_dir/ir_$net.csv -error_file $build_dir/ir_$net.err

  # worst pin against the supply, from the voltage file
  set file [open $build_dir/ir_$net.csv]
  gets $file
  set worst 0.0
  set pins 0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict [string trim $volts]]} {
      error "ir_$net.csv: cannot read '$line'"
    }
    set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $file
  if {$pins == 0} {
    error "ir_$net.csv holds no pins"
  }
  set percent [expr {100.0 * $worst / $supply_voltage}]
  set line [format "ir %s: worst %.2f mV, %.2f%% of %.2f V over %d pins, limit %.1f%%" \
    $net [expr {1000 * $worst}] $percent $supply_voltage $pins $ir_limit_pct]
  puts $line
  lappend report $line
  if {$percent > $ir_limit_pct} {
    set failed 1
  }
}
if {$failed} {
  error "static drop over the top's share"
}
set file [open $build_dir/reports/ir_$::env(IR_STAGE).rpt w]
puts $file [join $report \n]
close $file
