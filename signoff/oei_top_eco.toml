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
  "load_slew227104", "load_slew226998", "load_slew226999", "load_slew227000", "load_slew227001",
  "load_slew227002", "load_slew227003", "_31308_", "load_slew227042", "load_slew227043",
  "load_slew227044", "load_slew227013", "load_slew227105", "_31329_", "_31333_", "_31337_",
  "load_slew227045", "load_slew227046", "load_slew227047", "load_slew227048", "load_slew227014",
  "load_slew227015", "load_slew227016", "load_slew227017", "load_slew227018", "load_slew227019",
  "load_slew227020", "load_slew227004", "load_slew227021", "load_slew227005", "load_slew227006",
  "load_slew227007", "load_slew227008", "_31207_", "_31275_", "_31280_", "_31285_", "_31290_",
  "remap232168", "remap232170", "_31307_", "_31312_", "_31316_", "_31320_", "_31219_", "_31325_",
  "_31328_", "_31332_", "_31336_", "_31341_", "_31345_", "_31349_", "_31353_", "_31356_",
  "_31359_", "remap236233", "_31362_", "_31365_", "_31233_", "remap232191", "remap236234",
  "_31253_", "_31260_", "_31265_", "_31270_", "_31505_", "_31206_", "_31273_", "_31274_",
  "_31278_", "_31279_", "_31283_", "_31284_", "_31288_", "_31289_", "_31293_", "remap232167",
  "_31297_", "remap232169", "_31302_", "_31306_", "_31311_", "_31315_", "_31319_", "_31214_",
  "_31218_", "_31324_", "_31326_", "_31327_", "_31330_", "_31331_", "_31334_", "_31335_",
  "_31340_", "_31344_", "_31348_", "_31352_", "_31354_", "_31355_", "_31357_", "_31358_",
  "remap236232", "_31225_", "_31360_", "_31361_", "_31363_", "_31364_", "_31229_", "_31232_",
  "remap232189", "remap232190", "_31241_", "_31245_", "_31252_", "remap232154", "_31256_",
  "_31259_", "_31263_", "_31264_", "_31268_", "_31269_", "_31499_", "_31498_", "_31504_",
  "_31197_", "_31205_", "_31271_", "_31272_", "_31257_", "_31258_", "_31276_", "_31277_",
  "_31281_", "_31282_", "_31286_", "_31287_", "_31291_", "_31292_", "_31295_", "_31296_",
  "_31309_", "_31310_", "_31313_", "_31314_", "_31317_", "_31318_", "_31212_", "_31213_",
  "_31215_", "_31216_", "_31217_", "_31323_", "_31338_", "_31339_", "_31342_", "_31343_",
  "_31346_", "_31347_", "_31350_", "_31351_", "_31304_", "_31299_", "_31222_", "remap232153",
  "_31223_", "_31224_", "_31227_", "_31228_", "_31230_", "_31231_", "_31235_", "_31234_",
  "_31238_", "_31175_", "_31244_", "_31204_", "_31248_", "_31251_", "_31202_", "_31254_",
  "_31255_", "_31261_", "_31262_", "_31266_", "_31267_", "_31497_", "_31192_", "_31196_",
  "_31198_", "_31201_", "_31195_", "_31185_", "_31321_", "_31322_", "_31300_", "_31301_",
  "_31247_", "_31303_", "_31305_", "_31208_", "_31220_", "_31221_", "_31183_", "_31236_",
  "_31237_", "_31242_", "_31243_", "_31168_", "_31249_", "_31250_", "_31191_", "_31199_",
  "_31200_", "_31194_", "rebuffer231542", "_31166_", "rebuffer230337", "_31165_"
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
