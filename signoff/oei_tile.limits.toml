kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# tile outline at the specification's 58% utilization: the core that the placed
# standard cells fill to between 57% and 59%, with its 2.16 um core margin
[[goal]]
figure = "die_area_um2"
min = 12050.0
max = 12450.0
