foreach name {HANDOFF_LAYOUT HANDOFF_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff abstract: $name is not set"
  }
}
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_LAYOUT)/10_final.odb

# the tool's abstract leaves the M8 straps out of the supply pins and covers every pin with its
# layer's obstruction, so this script writes the abstract from the database itself
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set supply_layers {M8 M9}
set covered_levels {1 2 3 4 5 6 7}

proc um {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

proc rect_line {box} {
  global x0 y0
  lassign $box layer xl yl xh yh
  return "        RECT [um [expr {$xl - $x0}]] [um [expr {$yl - $y0}]] [um [expr {$xh - $x0}]] [um [expr {$yh - $y0}]] ;"
}

proc inside {box outer} {
  lassign $box layer xl yl xh yh
  lassign $outer outer_layer oxl oyl oxh oyh
  expr {$layer eq $outer_layer && $xl >= $oxl && $yl >= $oyl && $xh <= $oxh && $yh <= $oyh}
}

# the parts of the die that no hole touches, as slabs in x; slabs with the same cover are merged
proc cover {xl yl xh yh holes} {
  set xs [list $xl $xh]
  foreach hole $holes {
    lassign $hole hxl hyl hxh hyh
    lappend xs [expr {max($xl, min($xh, $hxl))}] [expr {max($xl, min($xh, $hxh))}]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set previous ""
  set previous_start ""
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole hxl hyl hxh hyh
      if {$hxl < $right && $hxh > $left} {
        lappend spans [list [expr {max($yl, $hyl)}] [expr {min($yh, $hyh)}]]
      }
    }
    set free {}
    set bottom $yl
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend free [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $yh} {
      lappend free [list $bottom $yh]
    }
    if {$free eq $previous} {
      continue
    }
    if {$previous_start ne ""} {
      foreach span $previous {
        lappend rects [list $previous_start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    set previous $free
    set previous_start $left
  }
  foreach span $previous {
    lappend rects [list $previous_start [lindex $span 0] $xh [lindex $span 1]]
  }
  return $rects
}

# signal pins as placed, supply pins as every strap of their net on the top two layers
set pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [string toupper [$bterm getSigType]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$use eq "POWER" || $use eq "GROUND"} {
    set straps {}
    foreach swire [[$bterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $supply_layers} {
          lappend straps [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach shape $shapes {
      set kept 1
      foreach strap $straps {
        if {[inside $shape $strap]} {
          set kept 0
          break
        }
      }
      if {$kept} {
        lappend straps $shape
      }
    }
    set shapes [lsort -unique $straps]
    foreach layer $supply_layers {
      if {[lsearch -index 0 $shapes $layer] < 0} {
        error "handoff abstract: $name has no strap on $layer"
      }
    }
  }
  if {[llength $shapes] == 0} {
    error "handoff abstract: pin $name has no shape"
  }
  lappend pins [list $name [$bterm getIoType] $use $shapes]
}

# obstructions up to M7, open only around the pins, by each layer's spacing
set obstructions {}
foreach level $covered_levels {
  set layer [$tech findRoutingLayer $level]
  set layer_name [$layer getName]
  set clearance [$layer getSpacing]
  set holes {}
  foreach pin $pins {
    foreach shape [lindex $pin 3] {
      lassign $shape shape_layer xl yl xh yh
      if {$shape_layer eq $layer_name} {
        lappend holes [list [expr {$xl - $clearance}] [expr {$yl - $clearance}] [expr {$xh + $clearance}] [expr {$yh + $clearance}]]
      }
    }
  }
  foreach rect [cover [$die xMin] [$die yMin] [$die xMax] [$die yMax] $holes] {
    lappend obstructions [concat $layer_name $rect]
  }
}

set out [open $::env(HANDOFF_LEF) w]
puts $out "# [$block getName] abstract: written by flow/oei_top/handoff_lef.tcl (make handoff)"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO [$block getName]"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN [$block getName] 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach pin $pins {
  lassign $pin name direction use shapes
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  set layer ""
  foreach shape [lsort -index 0 $shapes] {
    if {[lindex $shape 0] ne $layer} {
      set layer [lindex $shape 0]
      puts $out "      LAYER $layer ;"
    }
    puts $out [rect_line $shape]
  }
  puts $out "    END"
  puts $out "  END $name"
}
puts $out "  OBS"
set layer ""
foreach box $obstructions {
  if {[lindex $box 0] ne $layer} {
    set layer [lindex $box 0]
    puts $out "    LAYER $layer ;"
  }
  puts $out [rect_line $box]
}
puts $out "  END"
puts $out "END [$block getName]"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "handoff abstract: [llength $pins] pins, [llength $obstructions] obstruction rectangles"
