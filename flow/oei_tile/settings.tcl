# design and inputs
set design oei_tile
set build_dir build/oei_tile
if {[info exists ::env(OEI_TILE_DIR)]} {
  set build_dir $::env(OEI_TILE_DIR)
}
set netlist build/synth/oei_tile/oei_tile.v
if {[info exists ::env(OEI_TILE_NETLIST)]} {
  set netlist $::env(OEI_TILE_NETLIST)
}
set sdc constraints/oei_tile_func.sdc
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# floorplan
set site asap7sc7p5t
set core_sites 2117
set core_rows 366
set core_margin 2.16
set target_utilization 58
# the routed tile may fill its core up to this
set max_utilization 59
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_edge bottom
set clock_pin clk

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# routing layers
set min_routing_layer M2
set max_routing_layer M6

# scan
set scan_chains 8
set scan_max_fanout 32

# placement
set place_density 0.66
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7*}

# repair
set setup_margin 10


# grade
if {[info exists ::env(OEI_GRADE)]} {
  source flow/grade_$::env(OEI_GRADE).tcl
}
