kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the 1 GHz grade: the core clock alone is faster
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# the released tile's outline, which the specification's 58% utilization gave,
# kept so that either grade fits the same slot of the top
[[goal]]
figure = "die_area_um2"
min = 12236.0
max = 12237.0
