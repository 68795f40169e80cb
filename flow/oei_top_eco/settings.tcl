# placement of the new cells
# nets with more pins than this pull no cell, since their pins spread over the die
set eco_pull_limit 40
set eco_place_passes 40
set eco_max_displacement {200 40}

# clocks
# registers of a new clock gate, at most, before it is cloned. Cloned gates hang on taps far from
# their registers, so the tree builder serves every new gate here
set eco_gate_sinks 400
# new gates whose trees spread along the spine, each with the count of pad buffers of the released
# trunk that it waits behind: each moves to the middle of its registers and takes the nearest
# tile-column tap, which the trunk reaches about 130 ps before the released gates' taps, so that
# the tree under it ends with the released flops. On the released gates' taps the Boys server's
# ages ended 50 ps over the specification's insertion limit (run oei_top_perf_1), and the counters
# 1 ps under it (run oei_top_perf_6). On the tile tap with no pads, the ages came at 478 to 487 ps
# at SS against the released registers' 528 to 583 (run oei_top_perf_4), so pads of about 25 ps
# bring them to the middle of that range: three for the ages, two for the counters' larger tree
set eco_early_gates {u_boys_server.u_age_gate.u_cell 3 u_perf.u_perf_gate.u_cell 2}
set eco_early_taps clk_tap_net_tile*

# repair and routing
set eco_hold_margin 8
set eco_setup_margin 15
set eco_port_hold_lead 5
# a flop under a released gate takes the least loaded of this many leaves nearest to it
set eco_leaf_choices 4
# new loads on one ungated leaf of the released tree, at most
set eco_leaf_loads 6
# new loads on one released scan-enable net, at most
set eco_enable_loads 6
