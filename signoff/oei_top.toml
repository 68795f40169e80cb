include = ["signoff/oei_top.limits.toml", "signoff/oei_top.bumps.toml"]
design = "design.json"
patience = 3

[vars]
tile_views = "build/oei_tile/views"

[files]
synth = "build/synth/oei_top/oei_top.v"
def = "build/oei_top/final.def"
gds = "build/oei_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oei_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oei_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "oei_tile"
lef = "$tile_views/oei_tile.lef"
gds = "build/oei_tile/final.gds"
lib = { slow = "$tile_views/oei_tile_slow.lib", typical = "$tile_views/oei_tile_typical.lib", fast = "$tile_views/oei_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and the tiles' chains join in each row"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset clears its two-flop synchronizer asynchronously and is released on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan shift"

[power]
mode = "func"
