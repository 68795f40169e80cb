include = ["signoff/oei_top.limits.toml", "signoff/oei_top.bumps.toml"]
# the ECO of release 1.2 on the released top: the patched RTL and bench, and the layout stages of
# flow/oei_top_eco on the released routed database
design = "build/eco/design.json"
patience = 3

[vars]
tile_views = "build/oei_tile/views"

[files]
synth = "build/eco/synth/oei_top.v"
def = "build/oei_top_eco/final.def"
gds = "build/oei_top_eco/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_apb.done_ack", "u_cdc_apb.start_req", "u_cdc_core.done_req", "u_cdc_core.outstanding", "u_cdc_core.start_ack"]
reason = "request and acknowledge levels of the start and status handshakes, each into a two-flop synchronizer (Specification, crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["apb_reset_held", "core_reset_held"]
reason = "each domain's registered reset, synchronized by the other half of the crossing so that it drops a transfer in flight (Specification, resets)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.job", "u_apb_regs.job_window", "u_apb_regs.job_tag", "u_apb_regs.job_pairs", "u_apb_regs.job_charges", "u_apb_regs.origin_words"]
reason = "the job descriptor, held stable from the start request until its acknowledge, and read by job control when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_core.done_count", "u_cdc_core.done_overflow", "u_cdc_core.done_perf"]
reason = "completion status and the job's performance counts, held stable from the done request until its acknowledge, and taken by the register file when the synchronized request arrives"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits select nothing (Interface, APB registers)"

[power]
mode = "func"
# each tile's power on the top's workload at TT, the largest of the fourteen in the power record
# of layout run oei_top_final_8 (9.216 to 9.229 mW), in place of the tile bench's 5.11 mW
macro_mw.oei_tile = 9.23

[[coverage.exclude]]
module = "oei_seq"
text = ["op == OP_SEL && flag_wait[buffer] != 3'd0"]
reason = "the Boys program holds every SEL, at entries 113 to 124, and its SPLIT at entry 11, and issues at most one entry a cycle, so a SEL comes at least 102 cycles after the SPLIT of its buffer and the 5-cycle flag wait has run out"

[[coverage.exclude]]
module = "oei_seq"
text = ["op == OP_SPLIT && split_wait != 6'd0", "split_age == 6'd63 ? 6'd63 : split_age + 6'd1", "if (split_age_previous != 6'd63)"]
reason = "SPLIT is entry 11 of the 127-entry Boys program and is issued once a program, so two SPLITs are at least 127 cycles apart, the 39-cycle split wait has run out, split_age has saturated at 63 and split_age_previous never leaves 63"

[[coverage.exclude]]
module = "oei_seq"
text = ["issue_dst = writes(boys_op) ? boys_dst : 6'd0"]
reason = "every entry of the Boys program is a MUL, ADD, SUB, SPLIT, SEL, MAX or RSQ, all of which write a register"

[[coverage.exclude]]
module = "oei_seq_boys_rom"
text = ["default: entry = 24'd0"]
reason = "the Boys position wraps from 126 to 0, so index 127 never occurs"

[[coverage.exclude]]
module = "oei_seq_element"
text = ["stage <= factors == 2'd0 ? 3'd7 : 3'd1"]
reason = "a nuclear element with more than four terms has a direction of nonzero degree, so factors is at least 1 where its second group of terms begins"

# hand-off views of the ECO's top, committed by make eco-handoff-views and built again by make eco-handoff-built
[[rebuilt]]
committed = "views/oei_top_eco/oei_top.lef"
built = "build/handoff_eco/oei_top.lef"

[[rebuilt]]
committed = "views/oei_top_eco/oei_top_*.lib"
built = "build/handoff_eco/oei_top_*.lib"

[[rebuilt]]
committed = "views/oei_top_eco/oei_top_scan.json"
built = "build/handoff_eco/oei_top_scan.json"

[frozen]
# the released routed top as DEF, since sign-off's reader takes an older database schema than the
# router writes
start = "build/oei_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the released read mux and error response that the patch sweeps, ahead of the ports' output buffers, as its patch stage lists them
# (build/oei_top_eco/reports/swept.txt)
except = [
  "load_slew150748", "load_slew150721", "load_slew150722", "load_slew150723", "load_slew150724",
  "load_slew150725", "load_slew150726", "_30999_", "load_slew150771", "_31007_", "_31011_",
  "load_slew150727", "load_slew150822", "_31020_", "_31024_", "_31028_", "_31032_",
  "load_slew150772", "_31040_", "load_slew150773", "load_slew150749", "load_slew150750",
  "load_slew150728", "load_slew150751", "load_slew150752", "load_slew150729", "load_slew150730",
  "load_slew150731", "load_slew150753", "load_slew150732", "load_slew150733", "load_slew150734",
  "load_slew150735", "_30897_", "_30966_", "_30971_", "_30976_", "_30981_", "remap156639",
  "_30989_", "remap156641", "_31003_", "_31006_", "_31010_", "_30910_", "_31016_", "_31019_",
  "rebuffer156385", "_31027_", "_31031_", "_31036_", "_31039_", "_31044_", "_31047_", "_31050_",
  "_30917_", "_31053_", "_31056_", "_30924_", "_30931_", "_30937_", "_30944_", "_30951_",
  "_30956_", "_30961_", "_31274_", "_30896_", "_30964_", "_30965_", "_30969_", "_30970_",
  "_30974_", "_30975_", "_30979_", "_30980_", "_30984_", "remap156638", "_30988_", "_30993_",
  "remap156640", "_31002_", "_31004_", "_31005_", "_31008_", "_31009_", "_30905_", "_30909_",
  "_31015_", "_31017_", "_31018_", "_31023_", "_31025_", "_31026_", "_31029_", "_31030_",
  "_31035_", "_31037_", "_31038_", "_31043_", "_31045_", "_31046_", "_31048_", "_31049_",
  "_30913_", "_30916_", "_31051_", "_31052_", "_31054_", "_31055_", "_30920_", "_30923_",
  "_30929_", "_30930_", "_30932_", "_30936_", "_30943_", "remap156625", "_30947_", "_30950_",
  "_30954_", "_30955_", "_30959_", "_30960_", "_31189_", "_31188_", "_31273_", "_30883_",
  "_30895_", "_30962_", "_30963_", "_30948_", "_30949_", "_30967_", "_30968_", "_30972_",
  "_30973_", "_30977_", "_30978_", "_30982_", "_30983_", "_30986_", "_30987_", "_30997_",
  "_31000_", "_31001_", "_30903_", "_30904_", "_30906_", "_30907_", "_30908_", "_31014_",
  "_31021_", "_31022_", "_31033_", "_31034_", "_31041_", "_31042_", "_30995_", "_30990_",
  "_30911_", "_30912_", "_30914_", "_30915_", "_30918_", "_30919_", "_30921_", "_30922_",
  "_30927_", "_30928_", "_30925_", "_30926_", "_30863_", "_30935_", "_30894_", "_30939_",
  "_30942_", "_30892_", "remap156624", "_30945_", "_30946_", "_30952_", "_30953_", "_30957_",
  "_30958_", "_31187_", "_30875_", "_30882_", "_30888_", "_30891_", "_30872_", "_30880_",
  "_31012_", "_31013_", "remap156626", "_30992_", "_30938_", "_30994_", "_30996_", "_30899_",
  "_30862_", "_30933_", "_30934_", "_30884_", "_30940_", "_30941_", "_30889_", "_30890_",
  "_30871_", "rebuffer155851", "_30855_", "rebuffer158565", "_30854_"
]
reason = "the patch adds cells beside the released ones and keeps every released cell in place, except the gates of the APB read data and error response ahead of their released output buffers, which the new logic replaces and the patch stage sweeps"

# synthesis of the patch predicts 2,613 cells to add (build/eco/cones.rpt, "cells to add"), and the
# layout may add at most twice that
[[goal]]
figure = "cells_added"
max = 5226

# the bench compares every performance register with the model and the monitors on every job
[[goal]]
figure = "bench_perf_mismatches"
max = 0
