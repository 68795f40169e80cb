# ECO on the routed top: buffers for the test enable into the clock gates, design repair of the
# slews left after routing, and hold repair at the fast corner against budgets that sign-off's
# extraction reads later than this flow's. Only the changed nets are routed again.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set_thread_count $::env(THREADS)
set hold_corners 1
source $flow_dir/libraries.tcl
# func mode alone: the shift scenes beside it made port paths read wrong in earlier ECO sessions,
# and every hold end of shift mode is timed in func mode too (the scan inputs included, and the
# scan enable once its constant is lifted below)
set eco_corners [dict keys $corner_tags]
unset corner_tags

# a buffer of the test enable at most this far from the next one, in um
set eco_enable_step 100.0
# sinks of the test enable further apart than this in x are fed by separate buffers, in um
set eco_enable_gap 60.0
set eco_enable_buffer BUFx4_ASAP7_75t_R
# the correlation of this flow's extraction with sign-off's on the default-width trunk read the
# ports' hold ends near failing up to 3.9 ps optimistic here and register ends up to 5.4 ps. For
# hold repair alone, inputs are taken this much earlier, every end keeps this margin, and no
# buffer may leave a setup end below the setup margin, in ps
set eco_port_hold_lead 5
set eco_hold_margin 8
set eco_setup_margin 15
# the cells' own limit in the kit's Liberty, in ps
set eco_slew_limit 320
set eco_slew_margin 20
set eco_slew_buffer BUFx8_ASAP7_75t_R

read_db $build_dir/9_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(OEI_TOP_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco_in.spef
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/9_eco_in.spef
}
# the port budgets take the mean clock arrival of the extracted tree
read_sdc $::env(OEI_TOP_SDC)
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_trunk_layers

puts "before ECO:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental

# test enable: each net into the clock gates' SE pins is split into groups of sinks by x, and each
# group gets a chain of buffers from its own middle back towards the driver. The constants of func
# mode hide these nets from design repair
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $enable_nets $net] < 0} {
    lappend enable_nets $net
  }
}
set eco_buffers 0
foreach net $enable_nets {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks [list {*}[pin_xy $iterm] $iterm]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
  lassign [pin_xy $driver] dx dy
  set sinks [lsort -real -index 0 $sinks]
  set groups {}
  set group [list [lindex $sinks 0]]
  foreach sink [lrange $sinks 1 end] {
    if {[lindex $sink 0] - [lindex $group end 0] > $eco_enable_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set name [$net getName]
  set g 0
  foreach group $groups {
    set gx [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 0}]] / [llength $group]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
    set loads [lmap s $group {set pin "[[[lindex $s 2] getInst] getName]/[[[lindex $s 2] getMTerm] getName]"}]
    set distance [expr {hypot($gx - $dx, $gy - $dy)}]
    set stages [expr {max(1, int(ceil($distance / $eco_enable_step)))}]
    # from the group back towards the driver, each buffer feeding the one before it
    for {set k 0} {$k < $stages} {incr k} {
      set f [expr {double($k) / $stages}]
      set x [expr {$gx + ($dx - $gx) * $f}]
      set y [expr {$gy + ($dy - $gy) * $f}]
      set buffer eco_enable_${g}_$k
      insert_buffer -net $name -load_pins $loads -buffer_cell $eco_enable_buffer \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
      # the buffer is found as the new driver of the loads, since the command may number its name
      set driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction == output"]
      set loads [list "[get_full_name [get_cells -of_objects $driver_pin]]/A"]
      incr eco_buffers
    }
    puts [format "test enable %s: group %d of %d sinks at %.1f, %.1f um, %d buffers, %.0f um from its driver" \
      $name $g [llength $group] $gx $gy $stages $distance]
    incr g
  }
}
puts "test enable: $eco_buffers buffers on [llength $enable_nets] nets"

# scan_en is freed from its constant, so that its tree's slews and hold ends, which shift mode
# times, are repaired in this func-mode session too
unset_case_analysis [get_ports scan_en]

# slews that routing left within the margin of the limit: a buffer halfway along the wire to each
# such pin. Design repair is not used here: on the routed top it rebuffers some 5,000 nets by the
# tiles' pins, which no limit asks for
set_max_transition [expr {$eco_slew_limit - $eco_slew_margin}] [current_design]
set slew_pins {}
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
  # a driver over the limit is mended at its loads, which the report lists too
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]
      && [get_property [get_pins $pin] direction] eq "input"} {
    lappend slew_pins $pin
  }
}
foreach pin $slew_pins {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "slew repair: $pin has no single driving pin"
  }
  set from [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  set to [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getBBox]
  set x [um [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]]
  set y [um [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]]
  insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $eco_slew_buffer -location [list $x $y]
  puts [format "slew repair: %s fed by a buffer at %.1f, %.1f um" $pin $x $y]
}
puts "slew repair: [llength $slew_pins] pins"

# hold at the fast corner, with setup kept at the slow one
set core_inputs [get_ports {load_valid load_data* load_first load_last res_ready scan_en}]
for {set k 0} {$k < 23} {incr k} {
  lappend core_inputs [get_ports "scan_in\[$k\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min -$eco_port_hold_lead $core_inputs
repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

join_regions
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt \
  -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer -verbose 1
set antenna_nets [check_antennas -report_file $build_dir/reports/9_eco_antenna.rpt]
puts "ECO route: $antenna_nets nets break the antenna rules"

save_stage 9_eco

# the routed result, extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco_out.spef
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/9_eco_out.spef
}
read_sdc $::env(OEI_TOP_SDC)
set_propagated_clock [all_clocks]
set_max_transition $eco_slew_limit [current_design]
puts "after ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
# the test constants hide the test enable's slew, so they are lifted for these figures
unset_case_analysis [get_ports {scan_en test_mode}]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"] {
  puts [format "test enable slew at %s: %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}
