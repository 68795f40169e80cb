include = ["signoff/oei_top_1g.limits.toml", "signoff/oei_top.bumps.toml"]
# the 1 GHz grade of the top: the ECO's patched RTL and bench, laid out in full by make GRADE=1g with
# the released floorplan, and the 1 GHz tile
design = "build/eco/design_1g.json"
patience = 3

[vars]
tile_views = "build/oei_tile_1g/views"

[files]
synth = "build/synth_1g/oei_top/oei_top.v"
def = "build/oei_top_1g/final.def"
gds = "build/oei_top_1g/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oei_top_func.sdc"]
vars = { OEI_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/oei_top_shift.sdc"]
vars = { OEI_CORE_PERIOD = "1000" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "oei_tile"
lef = "$tile_views/oei_tile.lef"
gds = "build/oei_tile_1g/final.gds"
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
# each 1 GHz tile's power on the top's workload at 1 ns and TT, the largest of the fourteen in the
# power record of layout run oei_top_1g_6 (10.856 to 10.866 mW), in place of the tile bench's 6.12 mW
macro_mw.oei_tile = 10.87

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

# hand-off views of the grade's top, committed by make GRADE=1g handoff-views and built again by make GRADE=1g handoff-built
[[rebuilt]]
committed = "views/oei_top_1g/oei_top.lef"
built = "build/handoff_1g/oei_top.lef"

[[rebuilt]]
committed = "views/oei_top_1g/oei_top_*.lib"
built = "build/handoff_1g/oei_top_*.lib"

[[rebuilt]]
committed = "views/oei_top_1g/oei_top_scan.json"
built = "build/handoff_1g/oei_top_scan.json"

