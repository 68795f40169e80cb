source flow/oei_tile/settings.tcl
source flow/oei_tile/settings_back.tcl
source flow/oei_tile/libraries.tcl
set_thread_count $threads

set corners [dict create slow SS fast FF]
read_corners $lib_dir $corners
read_db $build_dir/7_global_route.odb
set ::clock_tree_built 1
read_modes $lib_dir $corners $sdc $shift_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $clock_gates

# route
set reports $build_dir/reports
detailed_route -output_drc $reports/8_detail_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# hold on extracted wires
# hold at FF reads up to 10 ps worse on extracted wires than on global routes, so the
# ends under the margin are padded again and their nets routed once more
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_detail_route.spef
read_spef $build_dir/8_detail_route.spef
report_stage 8_detail_route_before_eco $reports
global_route -start_incremental
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/8_detail_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_placement -verbose

set antenna_nets [check_antennas -report_file $reports/8_detail_route_antenna.rpt]
puts "detailed route: $antenna_nets antenna violations"

write_db $build_dir/8_detail_route.odb
