proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc dbu {um} {
  ord::microns_to_dbu $um
}

proc load_stage {stage {clock_tree_built 0}} {
  global build_dir platform_dir
  read_db $build_dir/$stage.odb
  set ::clock_tree_built $clock_tree_built
  read_constraints
  source $platform_dir/setRC.tcl
  if {$clock_tree_built} {
    # the reset bounds take the mean clock arrival when the constraints are read, so they are read
    # again once the tree has wires
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    read_constraints
    set_propagated_clock [all_clocks]
  }
}

# with both corners loaded, shift mode is timed beside func so that scan paths get hold repair
proc read_constraints {} {
  global lib_dir
  if {![info exists ::corner_tags]} {
    read_sdc $::env(OEI_TOP_SDC)
    return
  }
  read_sdc -mode func $::env(OEI_TOP_SDC)
  read_sdc -mode shift $::env(OEI_TOP_SHIFT_SDC)
  set scenes [lmap scene [sta::scenes] {$scene name}]
  dict for {corner tag} $::corner_tags {
    if {"shift_$corner" ni $scenes} {
      set tile_lib [string map [list _slow.lib _$corner.lib] $::env(OEI_TILE_LIB)]
      define_scene shift_$corner -mode shift -liberty [corner_liberty_files $lib_dir $tag $tile_lib]
    }
  }
  set_mode func
}

# a grade may keep hold delay off the long branches behind its stream inputs. A net of their fanout
# cones that drives logic with less setup slack than the guard's is held, after its other loads
# (capture ends, that is register data pins and macro inputs, and pins with slack to give) get a
# buffer of their own. Hold repair then delays a short branch where it leaves the long one, and a
# long branch only on the net into its capture end. Returns the held nets
proc guard_port_cones {} {
  if {![llength $::hold_guard_ports]} {
    return {}
  }
  set ends [dict create]
  foreach pin [all_registers -data_pins] {
    dict set ends [get_full_name $pin] 1
  }
  foreach cell [get_cells *] {
    if {![get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      dict set ends [get_full_name $pin] 1
    }
  }
  set block [ord::get_db_block]
  set held {}
  set split 0
  # the walk returns the ports too, whose nets the port buffers' inputs name
  set nets {}
  foreach pin [get_fanout -flat -from [get_ports $::hold_guard_ports]] {
    if {![get_property $pin is_port]} {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  set nets [lsort -unique $nets]
  foreach name $nets {
    # loads that may take hold delay: capture ends, and pins with setup slack to give
    set free {}
    set critical 0
    set only_capture 1
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set full [get_full_name $pin]
      set capture [dict exists $ends $full]
      if {!$capture} {
        set only_capture 0
      }
      set slack [get_property $pin slack_max]
      if {!$capture && [string is double -strict $slack] && $slack < $::hold_guard_slack} {
        incr critical
      } else {
        lappend free $full
      }
    }
    if {$only_capture || !$critical} {
      continue
    }
    if {[llength $free]} {
      set x 0.0
      set y 0.0
      foreach pin $free {
        lassign [[$block findITerm $pin] getAvgXY] found px py
        set x [expr {$x + [um $px]}]
        set y [expr {$y + [um $py]}]
      }
      set n [llength $free]
      insert_buffer -net $name -load_pins $free -buffer_cell $::hold_guard_buffer \
        -location [list [expr {$x / $n}] [expr {$y / $n}]] -buffer_name port_split -net_name port_split_net
      incr split
    }
    lappend held $name
  }
  set held [get_nets $held]
  set_dont_touch $held
  puts "port cones: [llength $nets] nets, [llength $held] held, $split split"
  return $held
}

# a grade may free slower buffers for hold repair alone, because a hold buffer sits on a path
# that has setup slack to give
proc repair_hold {args} {
  if {[llength $::hold_buffer_cells]} {
    unset_dont_use $::hold_buffer_cells
  }
  # a grade may keep hold delay off the input ports' own nets. Such a net has only the port's
  # buffer as its load, so a hold buffer there delays every branch behind the port, the long ones too
  set port_nets {}
  if {$::hold_off_port_nets} {
    set port_nets [get_nets -of_objects [all_inputs -no_clocks]]
    set_dont_touch $port_nets
  }
  set cone_nets [guard_port_cones]
  repair_timing -hold {*}$args
  if {[llength $port_nets]} {
    unset_dont_touch $port_nets
  }
  if {[llength $cone_nets]} {
    unset_dont_touch $cone_nets
  }
  if {[llength $::hold_buffer_cells]} {
    set_dont_use $::hold_buffer_cells
  }
}

# a grade may change flavours first, so that a cell is sized up only where that was not enough
proc repair_setup {args} {
  if {$::flavour_first} {
    repair_timing -setup -sequence vt_swap {*}$args
  }
  repair_timing -setup {*}$args
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# buffers that repairs put inside a unit's region join that unit, so that legalizing keeps them there
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "join_regions: $joined cells joined their regions"
}

# standard cells against the rows they may use, for the whole top and for each region
proc report_row_use {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  puts [format "rows %.0f um2, %d cells of %.0f um2, row use %.1f%%" \
    $row_area $cells $cell_area [expr {100.0 * $cell_area / $row_area}]]
  foreach group [$block getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "region %-10s %5d cells of %.0f um2" [$group getName] [llength [$group getInsts]] $area]
  }
}

# register, tile and macro clock pins below a clock net, through buffers and clock gates
proc clock_leaves {net_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $net_name]]
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $leaves
}

# the tile's insertion delay from the max_clock_tree_path arc of its view, at a slew of the leaves
proc tile_insertion {liberty_file slew} {
  set file [open $liberty_file]
  set liberty [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $liberty -> template values]} {
    error "no max_clock_tree_path arc in $liberty_file"
  }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $liberty -> slews]} {
    error "no index for $template in $liberty_file"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    if {$slew <= $s1} {
      set v0 [lindex $values [expr {$i - 1}]]
      set v1 [lindex $values $i]
      return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
  return [lindex $values end]
}

# latency of each leaf as its flops see it, the tile's insertion added at a tile's pin
proc leaf_latency {pin tile_delay} {
  set latency [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $latency]} {
    error "no clock arrival at $pin"
  }
  if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq "oei_tile"} {
    set latency [expr {$latency + $tile_delay}]
  }
  return $latency
}

# insertion delay and skew of registers, tiles and srams below a clock net
proc report_clock_leaves {net_name tile_delay} {
  foreach group {registers tiles srams} {
    set values($group) {}
  }
  foreach pin [clock_leaves $net_name] {
    set ref [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    if {$ref eq "oei_tile"} {
      set group tiles
    } elseif {[string match fakeram* $ref]} {
      set group srams
    } else {
      set group registers
    }
    lappend values($group) [leaf_latency $pin $tile_delay]
  }
  set all {}
  foreach group {registers tiles srams} {
    if {[llength $values($group)] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values($group)]
    set high [tcl::mathfunc::max {*}$values($group)]
    puts [format "clock %s %-9s %5d pins, latency %.0f to %.0f ps" $net_name $group [llength $values($group)] $low $high]
    set all [concat $all $values($group)]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "clock %s all       %5d pins, latency %.0f to %.0f ps, skew %.0f ps" $net_name [llength $all] $low $high [expr {$high - $low}]]
}
