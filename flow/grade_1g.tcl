# core clock
set core_period 1000

# cell flavours
# combinational cells are LVT, or SLVT where synthesis or a repair needs the speed, in synthesis
# and in every layout stage; flops and clock gates keep the flavour that synthesis gives them
set synth_dont_use {}
foreach prefix {A B C F H INV M N O TIE X} {
  lappend synth_dont_use ${prefix}*_ASAP7_75t_R
}
lappend dont_use_cells {*}$synth_dont_use

# tile pins and ports
# the released tile's pins, so that the abstract keeps its pins as well as its outline and grid
set pin_reference build/oei_tile/1_floorplan.def
set port_buffer BUFx2_ASAP7_75t_L

# hold repair
# in the tile, LVT buffers give less delay for their area than RVT ones, and the hold cells give
# the most, so hold repair may take both. The top has room, and its port paths must meet setup at SS
# with the hold delay that FF needs, which the hold cells, up to 114 ps a cell at SS, did not
if {[info exists design] && $design eq "oei_tile"} {
  set hold_buffer_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
}

# the load and result stream inputs need some 120 ps of hold delay at FF into the west capture
# registers and meet setup at SS only without it on their long branches (job admission, SRAM
# addresses), so the top puts no hold buffer on an input port's own net
set hold_off_port_nets 1

# setup repair
# a cell's flavour changes before its size, and the remaining misses take every kind of move
set flavour_first 1

# the stream inputs' short branches into their capture registers need some 100 ps of hold delay at FF,
# and their long branches into job admission, the load addresses and the result register's enables
# miss setup at SS with it. Hold repair leaves the nets of these inputs' cones whose loads include one
# with less setup slack than this alone, after the other loads get a buffer of their own
# (guard_port_cones in flow/oei_top/stage.tcl). At 200 ps the route stage held 3,185 of 3,653 nets and
# flat setup read -46.2 ps (run oei_top_1g_17); at 120 and 60 ps the top's own extracted timing read
# -21.9 and -18.3 ps and flat timing -7.7 and -10.2 ps (runs oei_top_1g_18 and oei_top_1g_19)
set hold_guard_ports {load_valid load_data* load_first load_last res_ready}
set hold_guard_slack 60
