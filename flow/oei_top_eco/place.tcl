# new cells beside their fan-in, every released cell held where it stands
set flow_dir [file dirname [info script]]
source $flow_dir/../oei_top/settings.tcl
source $flow_dir/../oei_top/stage.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
source $flow_dir/../oei_top/libraries.tcl
read_db $build_dir/1_patch.odb
set block [ord::get_db_block]

set movable {}
set held {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set held $inst [$inst getPlacementStatus]
  } else {
    lappend movable $inst
  }
}
puts "ECO place: [llength $movable] new cells, [dict size $held] held"

# each new cell moves to the mean of the pins it shares a net with, pass by pass; released
# cells stay put, and nets of clocks, test enables and wide fanout pull nothing
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set position {}
set neighbours {}
set anchor_x 0.0
set anchor_y 0.0
set anchors 0
foreach inst $movable {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SE SI}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $eco_pull_limit} {
      continue
    }
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} {
        lappend list $neighbour
        if {[dict exists $held $neighbour]} {
          lassign [center $neighbour] x y
          set anchor_x [expr {$anchor_x + $x}]
          set anchor_y [expr {$anchor_y + $y}]
          incr anchors
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend list [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
  }
  dict set neighbours $inst $list
}
if {$anchors == 0} {
  error "ECO place: no new cell shares a net with a released one"
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
puts [format "ECO place: new cells start at %.1f, %.1f um" [um [expr {int([lindex $anchor 0])}]] [um [expr {int([lindex $anchor 1])}]]]
foreach inst $movable {
  dict set position $inst $anchor
}
for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach neighbour [dict get $neighbours $inst] {
      if {[llength $neighbour] == 2 && [string is double -strict [lindex $neighbour 0]]} {
        lassign $neighbour x y
      } elseif {[dict exists $position $neighbour]} {
        lassign [dict get $position $neighbour] x y
      } else {
        lassign [center $neighbour] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $movable {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# legalizing moves the new cells alone
dict for {inst status} $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $eco_max_displacement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

set file [open $build_dir/reports/2_place_cells.txt w]
foreach inst $movable {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $file
save_stage 2_place
