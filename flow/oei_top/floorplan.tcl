set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
set_thread_count $::env(THREADS)

set lef_dir $platform_dir/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $::env(OEI_TILE_LEF)
source $flow_dir/libraries.tcl

read_verilog $::env(OEI_TOP_NETLIST)
link_design oei_top
read_sdc $::env(OEI_TOP_SDC)
source $platform_dir/setRC.tcl

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# outline
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster oei_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set spine_bottom [snap_up [expr {$edge_margin + $tile_height}] $y_grid]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_height [snap_up [expr {$spine_top + $tile_height + $edge_margin}] $y_grid]
set die_width [expr {4 * $die_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_bottom $spine_top]

# tile array, two rows of the netlist's tiles
set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "oei_tile"} {
    lappend tile_insts $inst
  }
}
if {[llength $tile_insts] == 0 || [llength $tile_insts] % 2 != 0} {
  error "[llength $tile_insts] tiles do not fill two rows"
}
set tile_columns [expr {[llength $tile_insts] / 2}]
set tile_pitch [snap_up [expr {$tile_width + $tile_channel}] $x_grid]
set array_west [snap_down [expr {$die_width - $edge_margin - ($tile_columns - 1) * $tile_pitch - $tile_width}] $x_grid]
set array_east [expr {$array_west + ($tile_columns - 1) * $tile_pitch + $tile_width}]
set tiles 0
foreach inst $tile_insts {
  if {![regexp {g_tile\D*(\d+)} [$inst getName] -> index]} {
    error "tile [$inst getName] has no index in its name"
  }
  set column [expr {$index % $tile_columns}]
  set x [expr {$array_west + $column * $tile_pitch}]
  if {$index < $tile_columns} {
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $spine_top]
  } else {
    $inst setOrient MX
    $inst setLocation [dbu $x] [dbu $edge_margin]
  }
  $inst setPlacementStatus FIRM
  incr tiles
}
if {$tiles != 2 * $tile_columns} {
  error "placed $tiles tiles, expected [expr {2 * $tile_columns}]"
}
puts [format "%d columns of tiles %.3f x %.3f um, pitch %.3f um, array from x %.3f to %.3f um" \
  $tile_columns $tile_width $tile_height $tile_pitch $array_west $array_east]

# sram field
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "oei_tile"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
foreach role {boys charge pair result} {
  set queue($role) [lsearch -all -inline -glob $srams *${role}*]
}
set field_east 0
foreach {row roles} $sram_rows {
  set x $edge_margin
  set slot 0
  foreach role $roles orient $sram_orients {
    set stack_height 0
    set slot_width 0
    while {[llength $queue($role)] > 0} {
      set inst [$block findInst [lindex $queue($role) 0]]
      set width [um [[$inst getMaster] getWidth]]
      set height [um [[$inst getMaster] getHeight]]
      if {$stack_height + $height > $tile_height} {
        break
      }
      set queue($role) [lrange $queue($role) 1 end]
      if {$row eq "north"} {
        set y [expr {$die_height - $edge_margin - $stack_height - $height}]
      } else {
        set y [expr {$edge_margin + $stack_height}]
      }
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      set stack_height [expr {$stack_height + $height + $sram_stack_gap}]
      set slot_width [expr {max($slot_width, $width)}]
    }
    if {$slot_width == 0} {
      error "no $role macro left for the $row row"
    }
    set field_east [expr {max($field_east, $x + $slot_width)}]
    if {$slot % 2 == 0} {
      set x [snap_up [expr {$x + $slot_width + $sram_pair_channel}] $x_grid]
    } else {
      set x [snap_up [expr {$x + $slot_width + $sram_back_gap}] $x_grid]
    }
    incr slot
  }
}
foreach role {boys charge pair result} {
  if {[llength $queue($role)] > 0} {
    error "macros without a slot: $queue($role)"
  }
}
# the field must leave a plain channel before the first tile column
if {$field_east + $tile_channel > $array_west + 1e-6} {
  error [format "sram field ends at %.3f um, tiles begin at %.3f um" $field_east $array_west]
}
puts [format "sram field ends at x %.3f um" $field_east]

# rows and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $row_halo_x \
  -halo_width_y $row_halo_y \
  -row_min_width $row_min_width

# scan flops replace the plain ones before the regions take their members
puts "scan swap: [scan_swap $scan_enable_port $scan_keep_plain] flops"

# spine stage regions
# only the stages' registers and clock gates are held. Synthesis flattens the design, so a gate's
# name no longer tells its unit, and the inverter behind each scan flop's inverted output must
# stay free to sit beside its register
proc make_region {name boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name holds [llength $members] cells"
}

set mid_members {}
set west_members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  set sequential [[$inst getMaster] isSequential]
  if {[string match $mid_stage_pattern $name]} {
    if {$sequential} {
      lappend mid_members $inst
    }
  } elseif {[string match $west_stage_pattern $name]} {
    if {$sequential} {
      lappend west_members $inst
    }
  }
}
set array_middle [expr {($array_west + $array_east) / 2}]
make_region spine_mid [list [list \
  [expr {$array_middle - $mid_region_width / 2}] $spine_bottom \
  [expr {$array_middle + $mid_region_width / 2}] $spine_top]] $mid_members
make_region spine_west [list [list \
  $array_west $spine_bottom [expr {$array_west + $west_region_width}] $spine_top]] $west_members

save_stage 1_floorplan
