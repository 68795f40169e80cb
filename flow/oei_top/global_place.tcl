set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
source $flow_dir/scan.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libraries.tcl
load_stage 3_grid

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# scan chains by location
set stitched 0
foreach {clock chains} $scan_chains {
  lassign $chains first count
  set lengths [scan_stitch $clock $count $first scan_in scan_out $sync_first_stage]
  foreach {chain length} $lengths {
    puts "scan chain $chain on $clock: $length flops"
    incr stitched $length
  }
}
set scan_flops [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$stitched != $scan_flops} {
  error "stitched $stitched of $scan_flops scan flops"
}

save_stage 4_global_place
