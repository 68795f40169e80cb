set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libraries.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# the west edge between the two sram rows opens onto the spine
set span_bottom 0
set span_top $die_height
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "oei_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > [$die yMax] / 2} {
    set span_top [expr {min($span_top, [um [$box yMin]] - $row_halo_y)}]
  } else {
    set span_bottom [expr {max($span_bottom, [um [$box yMax]] + $row_halo_y)}]
  }
}

# every pin where the reference abstract has it
proc place_reference_pins {lef} {
  set in [open $lef]
  set text [read $in]
  close $in
  set placed 0
  foreach {all name layer x0 y0 x1 y1} [regexp -all -inline -line -- \
      {^  PIN (\S+)\n(?:    [^\n]*\n)*?    PORT\n      LAYER (\S+) ;\n        RECT (\S+) (\S+) (\S+) (\S+) ;} $text] {
    if {$name in {VDD VSS}} {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    error "$lef places $placed pins, the design has $ports"
  }
  puts "pins placed from $lef: $placed"
}

if {[info exists top_pin_reference]} {
  place_reference_pins $top_pin_reference
} else {
  # interfaces in data flow order, each a stretch of the span in proportion to its pins
  set total 0
  foreach {group patterns} $pin_groups {
    set ports($group) [get_ports $patterns]
    incr total [llength $ports($group)]
  }
  set top $span_top
  foreach {group patterns} $pin_groups {
    set bottom [expr {$top - ($span_top - $span_bottom) * [llength $ports($group)] / $total}]
    set_io_pin_constraint -pin_names $ports($group) -region [format "left:%.3f-%.3f" $bottom $top]
    set_io_pin_constraint -pin_names $ports($group) -group -order
    puts [format "%-7s %3d pins, y %.3f to %.3f um" $group [llength $ports($group)] $bottom $top]
    set top $bottom
  }

  # clk enters at the southeast corner, on a track of the clock pin layer
  set track_pitch 0.064
  set track_offset 0.016
  set clock_x [expr {$track_offset + $track_pitch * floor(($die_width - $edge_margin / 2 - $track_offset) / $track_pitch)}]
  place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0.5] -force_to_die_boundary

  place_pins -hor_layers $pin_hor_layers -ver_layers {M5 M7} \
    -exclude top:* -exclude bottom:* -exclude right:*
}

save_stage 2_pins
