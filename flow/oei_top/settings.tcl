set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(OEI_TOP_DIR)

# floorplan
# x positions snap to eight sites and nine M5 tracks, y positions to eight rows and 45 M4 tracks
set x_grid 0.432
set y_grid 2.16
set edge_margin 2.16
set spine_height 56.16
set tile_channel 5.184
set site asap7sc7p5t

# sram field, slot by slot from the west edge
set sram_pair_channel 29.376
set sram_back_gap 4.32
# stacked macros keep their edge supply bars apart
set sram_stack_gap 0.48
set sram_rows {
  north {boys boys boys pair}
  south {charge charge pair result}
}
set sram_orients {MY R0 MY R0}

# rows and taps
set row_halo_x 2.7
set row_halo_y 1.08
set row_min_width 14.0
set tap_distance 25
# the tile's own tap master, so that one tap master serves both levels (the wells item of
# sign-off knows a tap by the masters that this level instantiates)
set tap_cell TAPCELL_ASAP7_75t_R

# units by hierarchy name
set mid_stage_pattern {u_spine_mid.*}
set mid_region_width 43.2
set west_stage_pattern {u_spine_west.*}
set west_region_width 32.4
set tile_pattern {g_tile*}

# pins, west edge from north to south
set pin_groups {
  load   {load_valid load_ready load_first load_last load_data*}
  reset  {rst_n apb_rst_n}
  apb    {apb_clk apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr apb_irq}
  result {res_valid res_ready res_last res_data*}
  test   {scan_en test_mode scan_in* scan_out*}
}
set pin_hor_layers {M4 M6}
set clock_pin_layer M7
# the released abstract fixes every pin, so that a changed netlist or another grade keeps the
# block's interface. The pin placer's slots follow the netlist: on the widened tile it moved both
# resets to M6 at the released top and 150 pins at the 1 GHz top (runs oei_top_final_14, oei_top_1g_12)
set top_pin_reference views/oei_top/oei_top.lef

# scan, chains 16 to 22 on clk and 23 on apb_clk
set scan_enable_port scan_en
set scan_keep_plain {*scan_out_q*}
set scan_chains {clk {16 7} apb_clk {23 1}}
set sync_first_stage {*u_sync.meta*}
set scan_enable_fanout 24

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set tile_m7_pitch 5.4
set m8_width 2.0
set m8_pitch 12.5
set m8_offset 12.5
set m9_width 2.0
set m9_pitch 25.0
set m9_offset 12.5
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# drop analysis
# tiles at their budget until the tile's own power run exists
set supply_voltage 0.7
set ir_limit_pct 2.0
set macro_power_w {oei_tile 0.025 fakeram7_256x256 0.004 fakeram_256x64 0.0012}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_size 16.0
set bump_origin {VDD {12.5 12.5} VSS {50.0 37.5}}

# placement
set place_density 0.6
# legalizing took up to 130 ps from the repaired placement
set place_setup_margin 40
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7*}

# clock tree
# the trunk and taps reach no register, so the router keeps them on the clock layers
set clock_wire_layer M5
set clock_trunk_layers M6-M7
# an inverter stage is half a buffer's delay, and taps on odd segments invert back.
# on a default-width trunk a stage is mostly the wire's resistance into the next input, so a
# mid-size inverter at short steps beat CKINVDCx20 (61 ps off the latest tap)
set clock_trunk_cell INVx13_ASAP7_75t_SL
set clock_trunk_step 120.0
set clock_trunk_inset 4.0
# the east branch runs eight rows north of the feed
set clock_branch_offset 2.16
# twice the default spacing
set clock_trunk_spacing 0.072
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_inverter INVx13_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_west_taps {4 6}
set clock_sram_inverter INVx8_ASAP7_75t_SL
set clock_sram_buffer BUFx8_ASAP7_75t_SL
set clock_sram_offset 4.0
set clock_sram_lead 40.0
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_delay 25.0
# pads are counted 20% slower than estimated, because extraction reads long chains of them slower
set clock_pad_margin 1.2
set clock_pad_rounds 10
# the last gaps, under two coarse pads, take the fine pads
set clock_pad_fine_buffer BUFx2_ASAP7_75t_SL
set clock_pad_fine_delay 18.0
set clock_pad_share 0.6
set clock_sink_slew 30.0
set clock_tile_estimate_lead 12.0
# register taps aim this far ahead of the latest tile, because a pad cannot be taken back and the
# estimate of a register tree errs by 14 to 20 ps against flat timing (run oei_top_final_11)
set clock_register_lead 6.0
set clock_max_skew 60.0
set clock_gate_cell ICGx3_ASAP7_75t_SL
set hold_margin 0.0
set hold_buffer_cells {}
set hold_off_port_nets 0
# input ports whose fanout cones hold repair guards (none here; see guard_port_cones in stage.tcl),
# the buffer that gives a guarded net's other loads a net of their own, and the setup slack in ps
# below which a load counts as a long branch
set hold_guard_ports {}
set hold_guard_buffer BUFx2_ASAP7_75t_SL
set hold_guard_slack 200
set flavour_first 0
set design oei_top
set cts_setup_margin 20
set route_setup_margin 10
# extracted hold at FF came 25 ps below the global-route estimate at the load unit's input registers
set route_hold_margin 30
# the input ports' budgets count from the mean clock arrival, which moves between the estimate
# and the extracted tree. For hold repair alone these ports are taken to arrive this much before
# their budget. With the trunk at twice the default width, sign-off read the port paths 19 ps short
# where this stage met 30 ps and a lead of 40 ps was needed; at the default width both extractions
# agree on the trunk
set route_port_hold_lead 10

# routing
set min_route_layer M2
set max_route_layer M7
# the upper layers carry long straight wires, so they keep their whole capacity
set route_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set antenna_margin 30
# each threshold flavour has its own implant, so each needs its own fillers
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# grade
if {[info exists ::env(OEI_GRADE)]} {
  source flow/grade_$::env(OEI_GRADE).tcl
}
