include = "signoff/oei_tile_1g.limits.toml"
# the 1 GHz grade of the tile: the same RTL, outline, pins and grid, built by make GRADE=1g
design = "designs/oei_tile_1g.json"

[files]
synth = "build/synth_1g/oei_tile/oei_tile.v"
def = "build/oei_tile_1g/final.def"
gds = "build/oei_tile_1g/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oei_tile_func.sdc"]
vars = { OEI_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/oei_tile_shift.sdc"]
vars = { OEI_CORE_PERIOD = "1000" }

# every data input is registered at its pin and every output leaves a register,
# so 60% of the cycle is left to the top's spine wiring on either side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after the first placement"

[power]
mode = "func"

# the grade's hand-off views, committed by make GRADE=1g tile-views-commit
[[rebuilt]]
committed = "views/oei_tile_1g/oei_tile.lef"
built = "build/oei_tile_1g/views/oei_tile.lef"

[[rebuilt]]
committed = "views/oei_tile_1g/oei_tile_*.lib"
built = "build/oei_tile_1g/views/oei_tile_*.lib"
