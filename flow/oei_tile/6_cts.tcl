source flow/oei_tile/settings.tcl
source flow/oei_tile/settings_back.tcl
source flow/oei_tile/libraries.tcl
set_thread_count $threads

set corners [dict create slow SS fast FF]
read_corners $lib_dir $corners
read_db $build_dir/5_detail_place.odb
read_modes $lib_dir $corners $sdc $shift_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $clock_gates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# port buffers
# every switching input gets a buffer and the net from the pin to it is kept, since the
# repairs would otherwise hang logic straight on the pin again
buffer_ports -inputs -buffer_cell $port_buffer
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    set_dont_touch $net
  }
}

# clock gates beside their registers
# placement packs the gates into one clump, where their first buffers then crowd the routing,
# so each gate is moved to the middle of the registers it drives before the tree is built
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
detailed_placement

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_max_slew \
  -sink_clustering_size $clock_cluster_size
set reports $build_dir/reports
file mkdir $reports
report_cts -out_file $reports/6_cts_tree.rpt

# port budgets against the built tree
set ::clock_tree_built 1
read_modes $lib_dir $corners $sdc $shift_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $reports/6_cts_latency_before_repair.rpt

# scan enable trees
# nets that case analysis holds constant get no wire estimate and show no slew, so the scan_en and
# test_mode trees are estimated and repaired with the case analysis lifted, then kept as they are
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $constant_ports]
}
estimate_parasitics -placement
repair_design -case_ports -slew_margin $constant_slew_margin -cap_margin $constant_slew_margin
set tree {}
set nets [get_nets -of_objects [get_ports $constant_ports]]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $inst ref_name]] && [get_full_name $inst] ni $tree} {
      lappend tree [get_full_name $inst]
      lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }
  set nets $next
}
set_dont_touch [get_cells $tree]
puts "scan enable trees: [llength $tree] cells kept"
read_modes $lib_dir $corners $sdc $shift_sdc
estimate_parasitics -placement

# repair
repair_design
repair_setup -setup_margin $cts_setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage 6_cts $reports

write_db $build_dir/6_cts.odb
