set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
set hold_corners 1
source $flow_dir/libraries.tcl
load_stage 7_cts 1

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# without -allow_congestion a route that ends with overflow is refused
global_route -congestion_report_file $build_dir/reports/8_congestion.rpt -verbose

# repair on routed estimates. No design repair here: over the tiles it buffers some 36,000 nets
# for sharper edges, which no limit asks for, and the routes then overflow
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup -setup_margin $route_setup_margin
foreach mode {func shift} {
  set_mode $mode
  set_input_delay {*}[at_mean_arrival clk] -min -$route_port_hold_lead \
    [get_ports {load_valid load_data* load_first load_last res_ready scan_en}]
}
# shift mode times scan_en against apb_clk as well
set_mode shift
set_input_delay {*}[at_mean_arrival apb_clk] -min -$route_port_hold_lead -add_delay [get_ports scan_en]
set_mode func
repair_hold -hold_margin $route_hold_margin
join_regions
detailed_placement
global_route -end_incremental

# antennas before any detailed wire exists, so each diode routes with its net
repair_antennas -ratio_margin $antenna_margin
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
report_clock_leaves clk [tile_insertion $::env(OEI_TILE_LIB) $clock_sink_slew]
report_worst_slack -max
report_worst_slack -min
report_row_use

save_stage 8_global_route
