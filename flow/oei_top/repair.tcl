set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libraries.tcl
load_stage 4_global_place

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

estimate_parasitics -placement
# test_mode and scan_en are held by case analysis, which keeps port buffers off them and hides
# their nets and those of the test enable from design repair; their loads then saw slews of up
# to 8 ns. The constants are lifted for both steps
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_setup -setup_margin $place_setup_margin
report_design_area

save_stage 5_repair
