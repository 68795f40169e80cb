set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libraries.tcl
load_stage 4_global_place

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

estimate_parasitics -placement
buffer_ports
# test_mode and scan_en are held by case analysis, and their nets to the tiles still need buffers
repair_design -case_ports
repair_timing -setup -setup_margin $place_setup_margin
report_design_area

save_stage 5_repair
