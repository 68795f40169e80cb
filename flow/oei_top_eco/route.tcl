# the nets of new cells and every net whose pins changed are routed again, the rest keep their wires
set flow_dir [file dirname [info script]]
source $flow_dir/../oei_top/settings.tcl
source $flow_dir/../oei_top/stage.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
source $flow_dir/../oei_top/libraries.tcl
source $build_dir/pending.tcl
read_db $build_dir/3_clock.odb
set block [ord::get_db_block]

set released {}
set file [open $build_dir/released_cells.txt]
foreach name [split [read $file] "\n"] {
  dict set released $name 1
}
close $file

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set nets {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $net 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $net 1
    }
  }
}
# each net is reconnected at one pin, so that the router sees it change, and loses its old wires
set rerouted 0
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  incr rerouted
}
puts "ECO route: $rerouted nets routed again"
global_route -end_incremental

# released cells are held before the diodes go in, since their legalizing may move neighbours
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
repair_antennas -ratio_margin $antenna_margin
detailed_placement -max_displacement $eco_max_displacement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

detailed_route -output_drc $build_dir/reports/4_route_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set antenna_nets [check_antennas -report_file $build_dir/reports/4_antenna.rpt]
puts "ECO route: $antenna_nets nets break the antenna rules"
save_stage 4_route
