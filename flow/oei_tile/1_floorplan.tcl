source flow/oei_tile/settings.tcl
source flow/oei_tile/libraries.tcl
source flow/oei_tile/scan.tcl
set_thread_count $threads
file mkdir $build_dir

read_kit_lef $lef_dir
read_slow_liberty $lib_dir
read_verilog $netlist
link_design $design
read_sdc $sdc

# outline
set row_height 0.27
set site_width 0.054
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# the clock sits at the middle of the spine edge, inputs to its west and outputs to its east, each bus in bit order
proc bus_bits {port width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$port\[$i\]"
  }
  return $bits
}

set west_pins [concat rst_n [bus_bits tile_id 4] uop_valid [bus_bits uop_data 48] \
  feed_valid [bus_bits feed_kind 2] [bus_bits feed_tile 4] feed_bcast [bus_bits feed_beat 2] \
  feed_buf [bus_bits feed_addr 6] feed_setlane [bus_bits feed_data 256]]
set east_pins [concat red_valid [bus_bits red_data 128] [bus_bits red_wrap [llength [get_ports red_wrap*]]] red_overflow \
  boys_valid [bus_bits boys_index 8] boys_buf scan_en test_mode [bus_bits scan_in 8] [bus_bits scan_out 8]]

set middle [expr {$die_width / 2}]
set clock_gap 1.0
if {[info exists pin_reference]} {
  # a grade takes every pin where the reference layout has it, so that either grade fits one slot
  set in [open $pin_reference]
  set text [read $in]
  close $in
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
  set placed 0
  foreach {all name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
      {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $pins] {
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x + ($x0 + $x1) / 2) / $units}] [expr {double($y + ($y0 + $y1) / 2) / $units}]] \
      -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    incr placed
  }
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$placed != $ports} {
    error "$pin_reference places $placed pins, the design has $ports"
  }
} else {
  place_pin -pin_name $clock_pin -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
  set_io_pin_constraint -pin_names $west_pins -region "$pin_edge:$core_margin-[expr {$middle - $clock_gap}]" -group -order
  set_io_pin_constraint -pin_names $east_pins -region "$pin_edge:[expr {$middle + $clock_gap}]-[expr {$die_width - $core_margin}]" -group -order
  place_pins -hor_layers M4 -ver_layers $pin_layer
}

# scan flops
puts "scan flops swapped: [scan_swap scan_en]"

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
