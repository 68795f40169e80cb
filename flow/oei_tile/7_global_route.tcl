source flow/oei_tile/settings.tcl
source flow/oei_tile/settings_back.tcl
source flow/oei_tile/libraries.tcl
set_thread_count $threads

set corners [dict create slow SS fast FF]
read_corners $lib_dir $corners
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_modes $lib_dir $corners $sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $clock_gates

# route
set reports $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $reports/7_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_global_route_before_repair $reports

# repair on routed estimates
global_route -start_incremental
repair_design
repair_setup -setup_margin $route_setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_stage 7_global_route $reports
set antenna_nets [check_antennas -report_file $reports/7_global_route_antenna.rpt]
puts "global route: $antenna_nets antenna violations left for the detailed router"

write_db $build_dir/7_global_route.odb
