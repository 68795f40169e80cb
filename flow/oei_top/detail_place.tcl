set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
source $flow_dir/libraries.tcl
load_stage 5_repair

join_regions
detailed_placement
optimize_mirroring

# legalizing moves cells off the repaired paths, so the worst of them are repaired once more in place
estimate_parasitics -placement
repair_timing -setup -few_cells -setup_margin $place_setup_margin
join_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_row_use
report_worst_slack -max
report_worst_slack -min

save_stage 6_detail_place
