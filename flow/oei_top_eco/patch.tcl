# new registers, clock gates and the changed ports' logic, copied into the released routed top
set flow_dir [file dirname [info script]]
source $flow_dir/../oei_top/settings.tcl
source $flow_dir/../oei_top/stage.tcl
source $flow_dir/../oei_top/scan.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
source $flow_dir/../oei_top/libraries.tcl

read_db $::env(OEI_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set released_cells [llength [$block getInsts]]
set file [open $build_dir/released_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [$inst getName]
}
close $file

# names as the netlist reader stores them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO patch: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO patch: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# a net of the patch: a new one, or the net of a released pin or port
set new_nets {}
proc patch_net {ref} {
  set block [ord::get_db_block]
  lassign [split $ref :] kind name
  switch $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $::new_nets $name]
    }
    pin {
      set split [string last / $name]
      set iterm [find_iterm [find_inst [string range $name 0 [expr {$split - 1}]]] [string range $name [expr {$split + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_pin_net_[llength [dict keys $::new_nets]]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO patch: no port $name"
      }
      # an input port reaches logic through its buffer, so new loads go behind it
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          return [[$inst findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "ECO patch: unknown reference $ref"
}

set file [open $::env(OEI_ECO_CONES)]
set lines [split [read $file] "\n"]
close $file
set added {}
set clock_pins {}
set test_pins {}
set drives {}
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  set kind [lindex $line 0]
  switch $kind {
    cell {
      set master [$db findMaster [lindex $line 2]]
      if {$master eq "NULL"} {
        error "ECO patch: no master [lindex $line 2]"
      }
      set inst [odb::dbInst_create $block $master [db_name [lindex $line 1]]]
      if {$inst eq "NULL"} {
        error "ECO patch: [lindex $line 1] exists already"
      }
      lappend added $inst
    }
    connect {
      [find_iterm [find_inst [lindex $line 1]] [lindex $line 2]] connect [patch_net [lindex $line 3]]
    }
    clock {
      lappend clock_pins [list [lindex $line 1] [lindex $line 2] [lindex $line 3]]
    }
    test {
      lappend test_pins [list [lindex $line 1] [lindex $line 2]]
    }
    drive {
      lappend drives [list [lindex $line 1] [lindex $line 2]]
    }
    default {
      error "ECO patch: unread line $line"
    }
  }
}
puts "ECO patch: [llength $added] cells and [llength [dict keys $new_nets]] nets added"

# each changed output port keeps its released output buffer beside the pin, whose input takes the
# new cone's last gate, and the old logic is left without loads. Driven straight from the new cone,
# the port wires ran up to 30 um from gates that the repair could not move, and the hand-off model,
# which counts the pin's load alone, read those outputs 7 to 11 ps early against flat timing
set orphans {}
set kept_buffers 0
foreach entry $drives {
  lassign $entry port ref
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set source [patch_net $ref]
  if {[llength [$source getITerms]] != 1} {
    error "ECO patch: the new driver of $port has other loads"
  }
  set buffer ""
  if {$driver ne ""} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [llength $inputs] == 1} {
      set buffer [lindex $inputs 0]
    }
  }
  if {$buffer ne ""} {
    set old_net [$buffer getNet]
    $buffer disconnect
    $buffer connect $source
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend orphans [$iterm getInst]
      }
    }
    incr kept_buffers
  } else {
    # no released buffer: the new cone's last gate moves onto the port's net
    if {$driver ne ""} {
      lappend orphans [$driver getInst]
      $driver disconnect
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbNet_destroy $source
  }
}
puts "ECO patch: $kept_buffers of the ports keep their released output buffer"
puts "ECO patch: [llength $drives] ports driven anew"

# gates whose outputs drive nothing are swept, back through their fan-in, never a register or macro
set swept {}
set destroyed {}
set touched_nets {}
while {[llength $orphans] > 0} {
  set inst [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[dict exists $destroyed $inst]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      } else {
        lappend inputs $net
      }
    }
  }
  lappend swept [$inst getName]
  dict set destroyed $inst 1
  foreach net $inputs {
    lappend ::touched_nets [$net getName]
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend orphans [$iterm getInst]
      }
    }
  }
}
puts "ECO patch: [llength $swept] gates swept"
set swept_file [open $build_dir/reports/swept.txt w]
puts $swept_file [join $swept "\n"]
close $swept_file

# new registers become scan flops like the released ones
puts "ECO patch: scan swap of [scan_swap $scan_enable_port $scan_keep_plain] flops"

# what the later stages connect
set pending [open $build_dir/pending.tcl w]
puts $pending [list set clock_pins $clock_pins]
puts $pending [list set test_pins $test_pins]
puts $pending [list set released_cells $released_cells]
puts $pending [list set touched_nets [lsort -unique $touched_nets]]
close $pending

save_stage 1_patch
