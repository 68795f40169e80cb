# slews, setup and hold of the new paths on the routed and extracted patch. Released cells keep
# their sizes and places, and released nets that no new pin joined keep their wires
set flow_dir [file dirname [info script]]
source $flow_dir/../oei_top/settings.tcl
source $flow_dir/../oei_top/stage.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
set hold_corners 1
source $flow_dir/../oei_top/libraries.tcl
set eco_corners [dict keys $corner_tags]
unset corner_tags

read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(OEI_TOP_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_repair_in.spef
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/5_repair_in.spef
}
# the port budgets take the mean clock arrival of the extracted tree
read_sdc $::env(OEI_TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set released {}
set file [open $build_dir/released_cells.txt]
foreach name [split [read $file] "\n"] {
  dict set released $name 1
}
close $file
set old_cells {}
set new_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    lappend old_cells [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set old_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
    lappend old_nets [$net getName]
  }
}
set_dont_touch [get_cells $old_cells]
set_dont_touch [get_nets $old_nets]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers

puts "before repair:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

proc cell_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# nets of added or resized cells lose their wires and are routed again
proc route_changes {block masters} {
  global build_dir min_route_layer max_route_layer
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "ECO repair: $changed nets lose their wires"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/5_repair_drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
}

# released cells are held through the repairs too, whose buffers legalize beside them
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set masters [cell_masters $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set_input_delay {*}[at_mean_arrival clk] -min -$eco_port_hold_lead \
  [get_ports {load_valid load_data* load_first load_last res_ready scan_en}]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
unset_dont_touch [get_cells $old_cells]
unset_dont_touch [get_nets $old_nets]

detailed_placement -max_displacement $eco_max_displacement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
route_changes $block $masters

# the same repairs once more on the extracted wires. The estimates ahead of routing can miss new
# paths, and once the APB gate's tap had moved the Boys server's age[16] met by 15 ps on them and
# missed by 10 ps routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_repair_routed.spef
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/5_repair_routed.spef
}
set_dont_touch [get_cells $old_cells]
set_dont_touch [get_nets $old_nets]
dict for {inst status} $held {
  $inst setPlacementStatus LOCKED
}
set masters [cell_masters $block]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
unset_dont_touch [get_cells $old_cells]
unset_dont_touch [get_nets $old_nets]
detailed_placement -max_displacement $eco_max_displacement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
route_changes $block $masters
set antenna_nets [check_antennas -report_file $build_dir/reports/5_repair_antenna.rpt]
puts "ECO repair: $antenna_nets nets break the antenna rules"
save_stage 5_repair

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_repair_out.spef
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/5_repair_out.spef
}
read_sdc $::env(OEI_TOP_SDC)
set_propagated_clock [all_clocks]
puts "after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
