# timing corners
set corner_tags {slow SS typical TT fast FF}
set shift_sdc constraints/oei_tile_shift.sdc

proc corner_liberty_files {lib_dir tag} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  return $files
}

proc read_corners {lib_dir corners} {
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach file [corner_liberty_files $lib_dir $tag] {
      read_liberty -corner $corner $file
    }
  }
}

# both modes are timed in one session at every corner loaded; once the tree stands the SDCs
# are read again, so that the port budgets count from the mean clock arrival
proc read_modes {lib_dir corners func_sdc shift_sdc} {
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set scenes [lmap scene [sta::scenes] {$scene name}]
  dict for {corner tag} $corners {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [corner_liberty_files $lib_dir $tag]
    }
  }
  set_mode func
}

# ports
set port_buffer BUFx2_ASAP7_75t_R
set constant_ports {scan_en test_mode}
set constant_slew_margin 15

# clock tree
# SLVT buffers and freely sized clock gates keep the insertion delay near the 170 ps that the top
# allows for, where LVT buffers and gates at x1 gave about 200 ps at SS
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gates {ICGx*_ASAP7_75t_*}
set clock_max_slew 50
set clock_cluster_size 64
set clock_wire_layer M5

# repair after the tree
set hold_margin 6
set cts_setup_margin 10

# global route
set layer_adjustment 0.25
set clock_min_layer M4
set route_setup_margin 5

# final
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
set rcx_rules $platform_dir/rcx_patterns.rules
set clock_slew_limit 60

# views
set views_dir $build_dir/views

# stage reports, the same set after every stage from the tree on
proc report_stage {stage reports} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${stage}_hold_paths.rpt
  set out [open $reports/${stage}_slack.rpt w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
      if {[llength $paths]} {
        puts $out [format "%-12s %s %8.2f" $scene $side [get_property [lindex $paths 0] slack]]
      } else {
        puts $out [format "%-12s %s %8s" $scene $side none]
      }
    }
  }
  close $out
  report_tns >> $reports/${stage}_slack.rpt
  report_tns -min >> $reports/${stage}_slack.rpt
  report_clock_skew > $reports/${stage}_clock.rpt
  report_clock_latency >> $reports/${stage}_clock.rpt
  set out [open $reports/${stage}_clock.rpt a]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    if {![string match shift_* $scene]} {
      puts $out [format "mean register clock arrival %s %.2f" $scene [mean_clock_arrival clk $scene]]
    }
  }
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
  set cell_area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set out [open $reports/${stage}_area.rpt a]
  puts $out [format "cells %.1f um2, %.2f%% of the core, %.1f um2 left below %s%%" $cell_area \
    [expr {100.0 * $cell_area / $core_area}] [expr {$::max_utilization * $core_area / 100.0 - $cell_area}] $::max_utilization]
  close $out
  report_cell_usage > $reports/${stage}_cells.rpt
}

# hold repair
# a grade may free slower buffers for hold repair alone, because a hold buffer sits on a path
# that has setup slack to give
set hold_buffer_cells {}
proc repair_hold {args} {
  if {[llength $::hold_buffer_cells]} {
    unset_dont_use $::hold_buffer_cells
  }
  repair_timing -hold {*}$args
  if {[llength $::hold_buffer_cells]} {
    set_dont_use $::hold_buffer_cells
  }
}

# setup repair
# a grade may change flavours first, so that a cell is sized up only where that was not enough
set flavour_first 0
proc repair_setup {args} {
  if {$::flavour_first} {
    repair_timing -setup -sequence vt_swap {*}$args
  }
  repair_timing -setup {*}$args
}

# grade
if {[info exists ::env(OEI_GRADE)]} {
  source flow/grade_$::env(OEI_GRADE).tcl
}
