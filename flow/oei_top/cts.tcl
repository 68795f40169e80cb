set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libraries.tcl
load_stage 6_detail_place

set_dont_use $dont_use_cells

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers

# the platform prices clock wires at 51 ohm/um, the tree's own layers have far less
set_wire_rc -clock -layer $clock_wire_layer

proc place_new {name cell x y} {
  make_instance $name $cell
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# spine and tile columns as placed
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set spine_bottom 0
set spine_top [um [$die yMax]]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "oei_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, [um [$box yMin]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [um [$box yMax]])}]
  }
  dict set columns [um [$box xMin]] [um [$box xMax]]
}
set columns [lsort -real -stride 2 -index 0 $columns]
set array_west [lindex $columns 0]
set trunk_y [expr {($spine_bottom + $spine_top) / 2}]

# the trunk feeds from the southeast corner west along the spine to a root halfway to the west
# region, and two branches leave the root, one west to the middle of the west region and one back
# east to the east end. No tap is then more than half the run from the root. With one trunk from
# the east end, the wire delay of the whole run, which changes less between the corners than the
# pad cells that balance it, left the west taps 89 ps after the east ones at FF
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set x_east [expr {$die_width - $edge_margin - $clock_trunk_inset}]
set west_middle [expr {$array_west / 2}]
set x_root [expr {($x_east + $west_middle) / 2}]
# equal stages of at most the trunk step
set half_stages [expr {int(ceil(($x_east - $x_root) / $clock_trunk_step))}]
set step [expr {($x_east - $x_root) / $half_stages}]
set inverted {}
set k 0
proc trunk_stage {k x y input} {
  global clock_trunk_cell inverted
  place_new clk_trunk_$k $clock_trunk_cell $x $y
  connect_pin $input clk_trunk_$k/A
  make_net clk_trunk_net_$k
  connect_pin clk_trunk_net_$k clk_trunk_$k/Y
  # each stage inverts
  dict set inverted clk_trunk_net_$k [expr {$input eq "clk" || ![dict get $inverted $input]}]
  return clk_trunk_net_$k
}
set net clk
for {set i 0} {$i <= $half_stages} {incr i} {
  set net [trunk_stage $k [expr {$x_east - $i * $step}] $trunk_y $net]
  incr k
}
set root_net $net
# branch stages as {x net}, from the root outward, each net driving toward the next stage
set west_trunk [list [list $x_root $root_net]]
set east_trunk [list [list $x_root $root_net]]
set net $root_net
for {set i 1} {$i <= $half_stages} {incr i} {
  set x [expr {$x_root - $i * $step}]
  set net [trunk_stage $k $x $trunk_y $net]
  lappend west_trunk [list $x $net]
  incr k
}
# the east branch runs beside the feed, a few rows off its line
set net $root_net
for {set i 1} {$i <= $half_stages} {incr i} {
  set x [expr {$x_root + $i * $step}]
  set net [trunk_stage $k $x [expr {$trunk_y + $clock_branch_offset}] $net]
  lappend east_trunk [list $x $net]
  incr k
}
puts [format "clock trunk: %d stages, feed from x %.1f to the root at %.1f um, branches to %.1f and %.1f um" \
  $k $x_east $x_root $west_middle $x_east]

# the trunk keeps the default width at double spacing. Sign-off's extraction prices every wire at
# its layer's one rule width, so a 0.16 um trunk read five times the resistance there that this
# flow gave it, and the tree was balanced on figures sign-off did not see
create_ndr -name clock_trunk_spaced -spacing [list M6:M7 $clock_trunk_spacing]
foreach net [dict keys $inverted] {
  assign_ndr -ndr clock_trunk_spaced -net $net
}

# a driver hangs on the branch stage nearer the root than it, so that no branch runs back toward
# the root along the trunk. The feed carries no tap
proc feed_net {x} {
  global west_trunk east_trunk x_root
  if {$x <= $x_root} {
    set net [lindex $west_trunk 0 1]
    foreach stage $west_trunk {
      if {[lindex $stage 0] >= $x} {
        set net [lindex $stage 1]
      }
    }
  } else {
    set net [lindex $east_trunk 0 1]
    foreach stage $east_trunk {
      if {[lindex $stage 0] <= $x} {
        set net [lindex $stage 1]
      }
    }
  }
  return $net
}

# one driver for each column of west taps, so that the last stage drives a few short loads
# instead of every west tap. the drivers invert like a trunk stage
set die_height [um [$die yMax]]
lassign $clock_west_taps west_columns west_rows
for {set i 0} {$i < $west_columns} {incr i} {
  set x [expr {$array_west * ($i + 0.5) / $west_columns}]
  set net [feed_net $x]
  place_new clk_west_$i $clock_trunk_cell $x $trunk_y
  connect_pin $net clk_west_$i/A
  make_net clk_west_net_$i
  connect_pin clk_west_net_$i clk_west_$i/Y
  dict set inverted clk_west_net_$i [expr {![dict get $inverted $net]}]
}

# one tap for each tile column, one for the midpoint stage and a grid of taps over the west region
set mid_box [lindex [[$block findRegion spine_mid] getBoundaries] 0]
set segments {}
for {set i 0} {$i < $west_columns} {incr i} {
  for {set j 0} {$j < $west_rows} {incr j} {
    lappend segments west${i}${j} \
      [expr {$array_west * $i / $west_columns}] [expr {$array_west * ($i + 1) / $west_columns}] \
      [expr {$die_height * $j / $west_rows}] [expr {$die_height * ($j + 1) / $west_rows}]
  }
}
set column 0
foreach {x0 x1} $columns {
  lappend segments col$column [expr {$x0 - $tile_channel / 2}] [expr {$x1 + $tile_channel / 2}] 0 $die_height
  incr column
}

# every register and tile moves to the tap of its place
set tap_sinks {}
set sram_clocks {}
set gate_clocks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set master [[$inst getMaster] getName]
  # an sram gets a tap of its own beside its clock pin, because its pin is far from any register tap
  # (130 um from the spine on the north macros) and a long run there breaks the clock slew limit
  if {[string match fakeram* $master]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set side [expr {[um $pin_x] > $x ? 1 : -1}]
    dict lappend tap_sinks sram[llength $sram_clocks] [list $iterm [expr {[um $pin_x] + $side * $clock_sram_offset}] [um $pin_y]]
    lappend sram_clocks $iterm
    continue
  }
  # a clock gate gets a tap of its own, so that its gated registers are balanced with the rest
  if {[string match ICG* $master]} {
    dict lappend tap_sinks gate[llength $gate_clocks] [list $iterm $x $y]
    lappend gate_clocks $iterm
    continue
  }
  set tap ""
  set in_mid [expr {$x >= [um [$mid_box xMin]] && $x < [um [$mid_box xMax]] && $y >= [um [$mid_box yMin]] && $y < [um [$mid_box yMax]]}]
  if {$in_mid && [[$inst getMaster] getName] ne "oei_tile"} {
    set tap mid
  } else {
    foreach {name x0 x1 y0 y1} $segments {
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set tap $name
        break
      }
    }
  }
  if {$tap eq ""} {
    error "clock sink [$inst getName] lies outside every tap's reach"
  }
  # tiles take taps of their own, because their pins are early by the tile's insertion delay
  if {$master eq "oei_tile"} {
    set tap [string map {col tile} $tap]
  }
  dict lappend tap_sinks $tap [list $iterm $x $y]
}

# taps stand on the trunk, except in the west region, where each stands amid its own sinks
set tap_nets {}
dict for {tap entries} $tap_sinks {
  if {[string match sram* $tap]} {
    lassign [lindex $entries 0] iterm x y
  } elseif {[string match west* $tap] || [string match gate* $tap]} {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  } elseif {$tap eq "mid"} {
    set x [um [expr {([$mid_box xMin] + [$mid_box xMax]) / 2}]]
    set y $trunk_y
  } else {
    set index [lsearch $segments [string map {tile col} $tap]]
    set x [expr {([lindex $segments [expr {$index + 1}]] + [lindex $segments [expr {$index + 2}]]) / 2}]
    set y $trunk_y
  }
  # taps in the west region hang on the driver of their column. a clock gate hangs on the trunk
  # itself, because its own gate and tree come on top of the tap's
  set feed_net [feed_net $x]
  if {$x < $array_west && ![string match gate* $tap]} {
    set feed_net clk_west_net_[expr {min(int($x * $west_columns / $array_west), $west_columns - 1)}]
  }
  set tap_cell [expr {[dict get $inverted $feed_net] ? $clock_tap_inverter : $clock_tap_buffer}]
  if {[string match sram* $tap]} {
    set tap_cell [expr {[dict get $inverted $feed_net] ? $clock_sram_inverter : $clock_sram_buffer}]
  }
  place_new clk_tap_$tap $tap_cell $x $y
  connect_pin $feed_net clk_tap_$tap/A
  make_net clk_tap_net_$tap
  connect_pin clk_tap_net_$tap clk_tap_$tap/Y
  lappend tap_nets clk_tap_net_$tap
  set tap_net [$block findNet clk_tap_net_$tap]
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set tap_sinks $tap [lmap entry $entries {
    set iterm [lindex $entry 0]
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

# nets behind clock gates get trees only when listed
set gated_nets {}
# the netlist's gates (ICGx1, LVT) are too weak to drive their trees, which then grow a level deeper.
# each is swapped for a stronger SLVT gate of the same function
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

join_regions
detailed_placement
# a tile tap drives its two tiles' pins directly, a gate tap its one clock gate and an sram tap its macro
clock_tree_synthesis -clk_nets [concat [lsearch -all -inline -not -regexp $tap_nets {clk_tap_net_(tile|gate|sram)}] $gated_nets [[[$block findBTerm apb_clk] getNet] getName]] -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
join_regions

# port budgets count from the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(OEI_TOP_SDC)

# the tile's own insertion delay at the leaves' slew
set tile_clock_insertion [tile_insertion $::env(OEI_TILE_LIB) $clock_sink_slew]
puts [format "tile clock insertion %.1f ps" $tile_clock_insertion]

# taps that come early wait behind pad buffers until they reach the latest tile tap
# each round fills only part of the gap, because a tap that overshoots cannot be taken back
# the tiles' own insertion delay counts at their clock pins
# the estimate reads each register tree about 20 ps slower than extraction does, and a tile pin,
# which hangs on its tap directly, only about 5 ps slower, so a tile is counted later by the
# difference (runs oei_top_final_7 and oei_top_final_8, tree stage against flat timing)
proc tap_latency {pins} {
  global tile_clock_insertion clock_tile_estimate_lead
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [leaf_latency $pin [expr {$tile_clock_insertion + $clock_tile_estimate_lead}]]}]
  }
  expr {$sum / [llength $pins]}
}

# taps are judged by their registers and tiles. an sram tap is judged by its pin and aims
# ahead of the latest tile tap by the sram lead, so that the macro meets its hold without delay cells
dict for {tap pins} $tap_sinks {
  if {[string match sram* $tap]} {
    continue
  }
  set leaves {}
  foreach pin [clock_leaves clk_tap_net_$tap] {
    if {![string match fakeram* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      lappend leaves $pin
    }
  }
  dict set tap_sinks $tap $leaves
}

# wire delays come from a global route, because the trunk runs on upper layers that placement estimates miss.
# overflow is let pass here because these routes only price the clock wires, and the route stage refuses it
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
# coarse pads fill part of each gap, round by round, until no gap holds one. Fine pads then fill
# what is left, so that no tap stays early by up to two coarse pads, as it did
set pads 0
set fine 0
set pad_cell $clock_pad_buffer
set pad_delay [expr {$clock_pad_delay * $clock_pad_margin}]
proc add_pads {} {
  global tap_sinks latency padded latest pad_cell pad_delay fine block clock_sram_lead clock_register_lead clock_pad_share
  set any 0
  dict for {tap pins} $tap_sinks {
    if {[string match sram* $tap]} {
      set target [expr {$latest - $clock_sram_lead}]
    } elseif {[string match tile* $tap]} {
      set target $latest
    } else {
      set target [expr {$latest - $clock_register_lead}]
    }
    set gap [expr {($target - $latency($tap)) / $pad_delay}]
    set padded($tap) [expr {max(0, int(($fine ? 1.0 : $clock_pad_share) * $gap))}]
    # pads stand beside their tap, so that each drives only the tap
    lassign [[$block findInst clk_tap_$tap] getLocation] tap_x tap_y
    for {set i 0} {$i < $padded($tap)} {incr i} {
      insert_buffer -buffer_cell $pad_cell -load_pins clk_tap_$tap/A -location [list [um $tap_x] [um $tap_y]] \
        -buffer_name clk_pad_$tap -net_name clk_pad_net_$tap
    }
    incr any $padded($tap)
  }
  return $any
}
for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
  estimate_parasitics -global_routing
  set latest 0.0
  set gained 0.0
  set added 0
  dict for {tap pins} $tap_sinks {
    set before [expr {[info exists latency($tap)] ? $latency($tap) : 0.0}]
    set latency($tap) [tap_latency $pins]
    if {[info exists padded($tap)] && $padded($tap) > 0} {
      set gained [expr {$gained + $latency($tap) - $before}]
      incr added $padded($tap)
    }
    # the tiles set the target, so that a register tap that overshoots stays late alone instead of
    # taking every other tap after it, round by round
    if {[string match tile* $tap]} {
      set latest [expr {max($latest, $latency($tap))}]
    }
  }
  # a pad is never taken as faster than its cell's own delay with the margin. A round that gained
  # little, because other taps moved as the pads were legalized, otherwise sizes the next round for
  # twice the pads, and its taps overshoot the latest by up to 60 ps (run oei_top_final_10, round 6
  # at 11.3 ps a pad). At the cell's bare delay one fine pad still went into gaps of 16 to 19 ps and
  # gained 21, so that the latest tile came 3 ps later each time (run oei_top_final_12)
  if {$added > 0} {
    set floor [expr {$clock_pad_margin * ($fine ? $clock_pad_fine_delay : $clock_pad_delay)}]
    set pad_delay [expr {max($clock_pad_margin * $gained / $added, $floor)}]
  }
  set any [add_pads]
  if {$any == 0 && !$fine} {
    set fine 1
    set pad_cell $clock_pad_fine_buffer
    set pad_delay [expr {$clock_pad_fine_delay * $clock_pad_margin}]
    set any [add_pads]
  }
  incr pads $any
  join_regions
  detailed_placement
  global_route -allow_congestion
  puts [format "clock pads, round %d: %d %s added at %.1f ps each, latest tile tap %.0f ps" $round $any \
    [expr {$fine ? "fine" : "coarse"}] $pad_delay $latest]
  puts "  [join [lmap tap [lsort [dict keys $tap_sinks]] {format %s:%.0f $tap $latency($tap)}]]"
  if {$any == 0} {
    break
  }
}
foreach tap [lsort [dict keys $tap_sinks]] {
  puts [format "tap %-5s %4d sinks, mean latency %.0f ps" $tap [llength [dict get $tap_sinks $tap]] $latency($tap)]
}
puts "clock pads: $pads"
set_dont_touch [get_cells {clk_trunk_* clk_west_* clk_tap_* clk_pad_*}]

# the tree's skew between the spine stages, the tiles and the ports is first seen here. Legalizing
# and the tree left some forty long nets over the slew limit, which design repair mends first, on
# placement estimates: on global routes it also buffers every net over the tiles
estimate_parasitics -placement
repair_design
# the setup repair may hang registers on clock buffers of its own for useful skew. The latency
# limit leaves no room for it: four such buffers took four registers 28 ps past every other flop.
# They are taken out again, and their registers go back to the tree
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_setup -setup_margin $cts_setup_margin
set skew_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] || ![get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [get_property [get_pins $name/[[$iterm getMTerm] getName]] is_clock]} {
      lappend skew_buffers $name
    }
  }
}
puts "useful-skew clock buffers taken out: [llength $skew_buffers]"
if {[llength $skew_buffers] > 0} {
  remove_buffers {*}$skew_buffers
}
repair_hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose

report_clock_leaves clk $tile_clock_insertion
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_row_use

save_stage 7_cts
