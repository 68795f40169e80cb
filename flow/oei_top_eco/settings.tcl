# placement of the new cells
# nets with more pins than this pull no cell, since their pins spread over the die
set eco_pull_limit 40
set eco_place_passes 40
set eco_max_displacement {200 40}

# clocks
# registers of a new clock gate, at most, before it is cloned. Cloned gates hang on taps far from
# their registers, so the tree builder serves every new gate here
set eco_gate_sinks 400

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
