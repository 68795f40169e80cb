# clocks, test enables and scan chains of the new cells
set flow_dir [file dirname [info script]]
source $flow_dir/../oei_top/settings.tcl
source $flow_dir/../oei_top/stage.tcl
source $flow_dir/../oei_top/scan.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
source $flow_dir/../oei_top/libraries.tcl
source $build_dir/pending.tcl
read_db $build_dir/2_place.odb
read_sdc $::env(OEI_TOP_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set released {}
set file [open $build_dir/released_cells.txt]
foreach name [split [read $file] "\n"] {
  dict set released $name 1
}
close $file

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc nearest {inst candidates} {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [center [lindex $candidate 0]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# a gate named in eco_early_gates moves to the middle of its registers and takes the nearest
# tile-column tap
proc early_tap {block inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO clock: [$inst getName] drives no register"
  }
  $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  set taps {}
  foreach net [$block getNets] {
    if {[string match $::eco_early_taps [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend taps [list [$iterm getInst] $net]
        }
      }
    }
  }
  if {[llength $taps] == 0} {
    error "ECO clock: no net matches $::eco_early_taps"
  }
  return [nearest $inst $taps]
}

# the net of a clock's port, ahead of the released tree's first buffer
proc port_tap {block root} {
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL"} {
    error "ECO clock: no port $root"
  }
  list $bterm [$bterm getNet]
}

# released clock gates and flops of each clock, the flops only where no gate drives their net
set gates {}
set flops {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set root [clock_root [$inst findITerm CLK]]
    dict lappend gates $root [list $inst [[$inst findITerm CLK] getNet] [[$inst findITerm SE] getNet]]
  } elseif {[string match SDFH* $master]} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend flops $root [list $inst $net [[$inst findITerm SE] getNet] $gated]
  }
}
dict for {root list} $flops {
  puts "ECO clock: $root has [llength $list] released scan flops and [llength [expr {[dict exists $gates $root] ? [dict get $gates $root] : {}}]] clock gates"
}

# a new gate hangs beside the nearest released gate of its clock, which the tree reaches early,
# so that its registers come out balanced with the released gated ones. Without one, it and any
# new flop take the nearest ungated leaf
set new_gated_nets {}
# flops under a released gate's tree, found through its buffers
proc gated_flops {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        lappend found [list $inst $net]
      } elseif {![$master isBlock] && ![$master isSequential]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

foreach entry $clock_pins {
  lassign $entry name pin ref
  lassign [split $ref :] kind root
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO clock: no cell $name"
  }
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  if {$kind eq "gate"} {
    set gate [$block findInst [string map {[ \\[ ] \\]} $root]]
    if {$gate eq "NULL"} {
      error "ECO clock: no released gate $root"
    }
    # of the leaves nearest the flop, the one with the fewest sinks, so that no leaf slows
    set leaves {}
    foreach leaf [gated_flops $gate] {
      if {[dict exists $released [[lindex $leaf 0] getName]]} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves] == 0} {
      error "ECO clock: $root drives no released flop"
    }
    lassign [center $inst] x y
    set ranked {}
    foreach leaf $leaves {
      lassign [center [lindex $leaf 0]] lx ly
      lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] [lindex $leaf 1]]
    }
    set choices {}
    foreach entry [lsort -real -index 0 $ranked] {
      set leaf_net [lindex $entry 1]
      if {[lsearch -exact $choices $leaf_net] < 0} {
        lappend choices $leaf_net
      }
      if {[llength $choices] == $eco_leaf_choices} {
        break
      }
    }
    set net [lindex [lsort -integer -index 1 [lmap leaf_net $choices {list $leaf_net [llength [$leaf_net getITerms]]}]] 0 0]
    set source [list [lindex $leaves 0 0] $net]
  } elseif {$is_gate && [dict exists $eco_early_gates $name]} {
    set source [early_tap $block $inst]
    set net [lindex $source 1]
  } elseif {$is_gate && [dict exists $gates $root]} {
    set source [nearest $inst [dict get $gates $root]]
    set net [lindex $source 1]
  } elseif {$is_gate} {
    set source [port_tap $block $root]
    set net [lindex $source 1]
  } else {
    # a flop takes the nearest ungated leaf that has room left, judged by its driver's place, so
    # that no leaf takes more than a few new loads
    if {![info exists leaf_drivers($root)]} {
      set leaf_drivers($root) {}
      foreach leaf [lsearch -all -inline -index 3 [dict get $flops $root] 0] {
        set leaf_net [lindex $leaf 1]
        if {[info exists seen($leaf_net)]} {
          continue
        }
        set seen($leaf_net) 1
        foreach candidate [$leaf_net getITerms] {
          if {[$candidate isOutputSignal]} {
            lappend leaf_drivers($root) [list [$candidate getInst] $leaf_net]
          }
        }
      }
    }
    set free {}
    foreach entry $leaf_drivers($root) {
      set leaf_net [lindex $entry 1]
      if {![info exists leaf_added($leaf_net)] || $leaf_added($leaf_net) < $eco_leaf_loads} {
        lappend free $entry
      }
    }
    set source [nearest $inst $free]
    set net [lindex $source 1]
    incr leaf_added($net)
  }
  [$inst findITerm $pin] connect $net
  lappend touched_nets [$net getName]
  puts "ECO clock: $name/$pin on [$net getName] beside [[lindex $source 0] getName]"
  if {$is_gate} {
    lappend new_gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# test enables from the nearest released gate, scan enables from the nearest released flop
foreach entry $test_pins {
  lassign $entry name pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set all_gates [concat {*}[dict values $gates]]
  set net [lindex [nearest $inst $all_gates] 2]
  [$inst findITerm $pin] connect $net
  lappend touched_nets [$net getName]
}
set scan_flops {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $released [$inst getName]]} {
    lappend scan_flops $inst
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
      error "ECO clock: [$inst getName] is clocked by '$root'"
    }
    # the nearest released flop's scan enable that has room left, since func mode's constant
    # hides these nets from design repair
    set free {}
    foreach entry [dict get $flops $root] {
      set enable [lindex $entry 2]
      if {![info exists enable_added($enable)] || $enable_added($enable) < $eco_enable_loads} {
        lappend free $entry
      }
    }
    set net [lindex [nearest $inst $free] 2]
    incr enable_added($net)
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $net
    lappend touched_nets [$net getName]
    dict lappend new_flops $root $inst
  }
}
set port_net [[$block findBTerm $scan_enable_port] getNet]
puts "ECO clock: [llength $scan_flops] new scan flops"

# the kit's netlist gate is swapped for the released tree's stronger one
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach net $new_gated_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $gate_master
    }
  }
}

# scan: each clock's new flops enter the chain of that clock at the link nearest to them, in
# nearest-neighbour order
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  # hold buffers may stand between two links
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [chain_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc chain_order {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {$net ne "NULL"} {
    set next [chain_next $net 0]
    if {$next eq ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return $order
}

dict for {root new} $new_flops {
  foreach {clock range} $scan_chains {
    if {$clock eq $root} {
      lassign $range first count
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $new {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $new]}]
  set cy [expr {$sum_y / [llength $new]}]
  set best_chain -1
  set best_index -1
  set best_distance 1e30
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set order [chain_order $block $chain]
    for {set k 0} {$k < [llength $order] - 1} {incr k} {
      # a synchronizer's first stage keeps its single scan load
      if {[string match $sync_first_stage [[lindex $order $k] getName]]} {
        continue
      }
      lassign [center [lindex $order $k]] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_chain $chain
        set best_index $k
        set best_order $order
      }
    }
  }
  set from [lindex $best_order $best_index]
  set to [lindex $best_order [expr {$best_index + 1}]]

  # nearest-neighbour walk from the link's first flop
  set path {}
  set here $from
  set left $new
  while {[llength $left] > 0} {
    set next [lindex [nearest $here [lmap inst $left {list $inst}]] 0]
    lappend path $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here $next
  }
  # the new flops take the link's net as it reaches the next flop, hold buffers included
  set source [[$to findITerm SI] getNet]
  foreach inst $path {
    [$inst findITerm SI] connect $source
    lappend touched_nets [$source getName]
    set source [scan_net $block [$inst findITerm QN] "eco_scan_[$inst getId]"]
  }
  set iterm [$to findITerm SI]
  lappend touched_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $source
  lappend touched_nets [$source getName]
  puts "ECO scan: [llength $path] flops on $root join chain $best_chain after [$from getName], which now holds [llength [chain_order $block $best_chain]] flops"
}

# a new gate with many registers is cloned, each clone driving a group of them by place, so that
# its registers need no tree under the gate and come out near the released gated ones
foreach net $new_gated_nets {
  set gate ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } else {
      lassign [center [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [expr {int(ceil(double([llength $sinks]) / $eco_gate_sinks))}]
  if {$groups <= 1} {
    continue
  }
  set sinks [lsort -real -index 1 $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
  for {set k 1} {$k < $groups} {incr k} {
    set group [lrange $sinks [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$k"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone$k"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $clone_net
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    $clone setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $clone setPlacementStatus PLACED
    lappend touched_nets [[$gate findITerm CLK] getNet] [[$gate findITerm ENA] getNet]
  }
  # the gate itself moves to its own group
  set group [lrange $sinks 0 [expr {$size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $group {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  $gate setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
  puts "ECO clock: [$gate getName] cloned into $groups gates of up to $size registers"
}

# every new gate, moved or cloned, takes the clock beside the released gate or leaf nearest to it
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $released [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set root [clock_root $iterm]
  if {[dict exists $eco_early_gates [$inst getName]]} {
    set source [early_tap $block $inst]
  } elseif {[dict exists $gates $root]} {
    set source [nearest $inst [dict get $gates $root]]
  } else {
    # a clock without released gates has a tree of plain buffers down to its flops. A gate on one
    # of its leaves adds its own gate and tree behind both levels, and the APB registers ended 85 ps
    # after the released ones (run oei_top_perf_7), so the gate takes the port's net instead and its
    # tree ends level with the released one
    set source [port_tap $block $root]
  }
  set net [lindex $source 1]
  lappend touched_nets [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
  puts "ECO clock: [$inst getName]/CLK on [$net getName] beside [[lindex $source 0] getName]"
}
set touched_nets [lmap net $touched_nets {expr {[string match *dbNet* $net] ? [$net getName] : $net}}]

# trees under the new gates, with the released tree's buffers. Every released cell is held first,
# because the tree builder legalizes its buffers and moved two released cells when they were free
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets [lmap net $new_gated_nets {$net getName}] -buf_list $clock_buffers -max_skew $clock_max_skew
# a gate on an early tap waits behind the released trunk's pad buffers, which stand beside it
dict for {name pads} $eco_early_gates {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  for {set k 0} {$k < $pads} {incr k} {
    insert_buffer -buffer_cell $clock_pad_buffer -load_pins $name/CLK -location [list [um [expr {int($x)}]] [um [expr {int($y)}]]] \
      -buffer_name eco_clk_pad -net_name eco_clk_pad_net
  }
  set net [[$inst findITerm CLK] getNet]
  for {set k 0} {$k < $pads} {incr k} {
    lappend touched_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [$iterm getInst]
      }
    }
    set net [[$pad findITerm A] getNet]
  }
  puts "ECO clock: $name waits behind $pads pads on [$net getName]"
}
detailed_placement -max_displacement $eco_max_displacement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

set pending [open $build_dir/pending.tcl a]
puts $pending [list set touched_nets [lsort -unique $touched_nets]]
close $pending
save_stage 3_clock
