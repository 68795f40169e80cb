# fill, rule checks and the routed top's files, as at the released top
set flow_dir [file dirname [info script]]
source $flow_dir/../oei_top/settings.tcl
source $flow_dir/settings.tcl
source $flow_dir/../oei_top/stage.tcl
set_thread_count $::env(THREADS)
source $flow_dir/../oei_top/libraries.tcl
load_stage 5_repair 1

filler_placement $filler_cells
global_connect
check_placement -verbose

# rule checks, each a failure of the stage
set faults {}
set drc_report $build_dir/reports/6_final_drc.rpt
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
if {$markers > 0} {
  lappend faults "$markers routing rule markers, see reports/6_final_drc.rpt"
}
set antenna_nets [check_antennas -report_file $build_dir/reports/6_final_antenna.rpt]
if {$antenna_nets > 0} {
  lappend faults "$antenna_nets nets break the antenna rules"
}

# extracted parasitics, the same for every corner on this kit
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_leaves clk [tile_insertion $::env(OEI_TILE_LIB) $clock_sink_slew]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_verilog $build_dir/final.v
write_def $build_dir/final.def
write_db $build_dir/6_final.odb
foreach fault $faults {
  puts "final: $fault"
}
if {[llength $faults] > 0} {
  error "final layout has [llength $faults] kinds of faults"
}
