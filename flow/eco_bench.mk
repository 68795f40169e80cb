# the ECO's top bench in its patched tree, with the monitors and the probe that sign-off cannot take

ECO_BENCH_DIR := $(CURDIR)/$(ECO_DIR)/bench
ECO_BENCH_FILES := $(ECO_BENCH_DIR)/monitors.f
ECO_BENCH_PROBE_FILES := $(ECO_BENCH_DIR)/probe.f
ECO_BENCH_WORKLOAD_FIGURES := cycles perf_cycles uops uops_per_cycle boys_lookups boys_waits boys_latency_max boys_latency_worst \
	cycles_model uops_model uops_per_cycle_model boys_lookups_model boys_waits_model boys_latency_model \
	boys_latency_worst_model uops_monitors boys_lookups_monitors boys_uncontended boys_latency_max_monitors \
	boys_latency_worst_monitors
ECO_BENCH_BOYS_ALL_FIGURES := boys_latency_first boys_latency_all_tiles
ECO_BENCH_LIMIT_ERROR := uncontended Boys lookup took [0-9]* cycles$(comma) limit 8
ECO_BENCH_UOPS_ERROR := the tiles took [0-9]* micro-ops$(comma) expected 1
ECO_BENCH_MODEL_ERROR = $(1) reads [0-9]* ([0-9a-f]*) after job [0-9]*$(comma) expected
ECO_BENCH_MONITOR_ERROR = $(1) reads [0-9]* ([0-9a-f]*) after job [0-9]*$(comma) the monitors counted
ECO_BENCH_LATENCY_ERROR := Boys lookup took [0-9]* cycles$(comma) the server's wait gives
ECO_BENCH_TILES_ERROR := ID gives 14 tiles$(comma) and the model's performance figures are for 12
ECO_BENCH_READ_ERROR := neither the old
ECO_BENCH_MIX_ERROR := reads the old [0-9a-f]* of job
ECO_BENCH_DONE_READ_ERROR := no read of the performance registers in a done_event cycle
ECO_BENCH_PHASE_ERROR := no rst_n fell in handshake phase

.PHONY: eco-bench-monitors eco-bench-monitors-test

# the top bench with a monitor bound into every tile and the Boys server, and a probe of the crossing and the
# counters in the top; sign-off takes no bench that reaches inside the design, so these runs are the project's own
define eco_bench_files
@mkdir -p $(ECO_BENCH_DIR)
python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join(d["files"] + ["tb/models/kit_cells.sv"] + d["bench"]["files"] + ["tb/oei_tile_monitor.sv", "tb/oei_server_monitor.sv", "tb/oei_top_probe.sv"]))' > $(ECO_BENCH_FILES)
python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join(d["files"] + ["tb/models/kit_cells.sv"] + d["bench"]["files"] + ["tb/oei_top_probe.sv"]))' > $(ECO_BENCH_PROBE_FILES)
endef

# bench_pass NAME PLUSARGS FIGURES [FILES]: the run passes and prints every figure named
define eco_bench_pass
cd $(ECO_SRC) && $(call sim_bench,$(or $(4),$(ECO_BENCH_FILES)),oei_top_tb,$(2) $(if $(4),,+monitors) +probe,$(ECO_BENCH_DIR)/$(1).log) || { tail -5 $(ECO_BENCH_DIR)/$(1).log; exit 1; }
@tail -1 $(ECO_BENCH_DIR)/$(1).log | grep -qx "BENCH PASS" || { tail -5 $(ECO_BENCH_DIR)/$(1).log; exit 1; }
@for figure in $(3); do grep -m1 "^FIGURE $$figure " $(ECO_BENCH_DIR)/$(1).log || { echo "$(1): no figure $$figure"; exit 1; }; done
endef

# bench_fail NAME PLUSARGS ERROR [FILES]: the run fails, reports the error and ends with BENCH FAIL
define eco_bench_fail
if (cd $(ECO_SRC) && $(call sim_bench,$(or $(4),$(ECO_BENCH_FILES)),oei_top_tb,$(2) $(if $(4),,+monitors) +probe,$(ECO_BENCH_DIR)/$(1).log)); then \
  tail -5 $(ECO_BENCH_DIR)/$(1).log; echo "$(1): the run passed"; exit 1; fi
@grep -m1 "$(3)" $(ECO_BENCH_DIR)/$(1).log || { tail -5 $(ECO_BENCH_DIR)/$(1).log; echo "$(1): no error '$(3)'"; exit 1; }
@tail -1 $(ECO_BENCH_DIR)/$(1).log | grep "^BENCH FAIL" || { tail -5 $(ECO_BENCH_DIR)/$(1).log; exit 1; }
endef

# sign-off's runs with the monitors and the probe, then the saturation test, whose deposits the tile
# monitors would see as wrong latencies
eco-bench-monitors: $(ECO_APPLIED)
	$(eco_bench_files)
	$(call eco_bench_pass,workload,+test=workload,$(ECO_BENCH_WORKLOAD_FIGURES))
	$(call eco_bench_pass,boys_all,+test=boys_all,$(ECO_BENCH_BOYS_ALL_FIGURES))
	$(call eco_bench_pass,operators,+test=operators)
	$(call eco_bench_pass,boys,+test=boys)
	$(call eco_bench_pass,sparse,+test=sparse)
	$(call eco_bench_pass,overflow,+test=overflow)
	$(call eco_bench_pass,flow,+test=flow +backpressure=40 +gaps=30 +seed=3)
	$(call eco_bench_pass,load,+test=load +gaps=20 +seed=4)
	$(call eco_bench_pass,apb,+test=apb)
	$(call eco_bench_pass,core_reset,+test=core_reset +seed=5)
	$(call eco_bench_pass,apb_reset,+test=apb_reset +seed=6)
	$(call eco_bench_pass,resets,+test=resets +seed=7 +verilator+rand+reset+2)
	$(call eco_bench_pass,perf_resets,+test=perf_resets +seed=8)
	$(call eco_bench_pass,perf_saturate,+test=perf_saturate,,$(ECO_BENCH_PROBE_FILES))
	$(call eco_bench_pass,wrap_count,+test=wrap_count +watchdog_us=1200)

# every check of the monitors, the performance registers and the probe must fail a run that breaks it
eco-bench-monitors-test: $(ECO_APPLIED)
	$(eco_bench_files)
	$(call eco_bench_fail,workload_limit,+test=workload +boys_limit=8,$(ECO_BENCH_LIMIT_ERROR))
	$(call eco_bench_fail,boys_all_limit,+test=boys_all +boys_limit=8,$(ECO_BENCH_LIMIT_ERROR))
	$(call eco_bench_fail,workload_uops,+test=workload +uops_expected=1,$(ECO_BENCH_UOPS_ERROR))
	$(call eco_bench_fail,workload_cycles,+test=workload +model_offset=0,$(call ECO_BENCH_MODEL_ERROR,PERF_CYCLES))
	$(call eco_bench_fail,boys_model_1,+test=boys +model_offset=1,$(call ECO_BENCH_MODEL_ERROR,PERF_UOPS))
	$(call eco_bench_fail,boys_model_2,+test=boys +model_offset=2,$(call ECO_BENCH_MODEL_ERROR,PERF_BOYS_LOOKUPS))
	$(call eco_bench_fail,boys_model_3,+test=boys +model_offset=3,$(call ECO_BENCH_MODEL_ERROR,PERF_BOYS_WAITS))
	$(call eco_bench_fail,boys_model_4,+test=boys +model_offset=4,$(call ECO_BENCH_MODEL_ERROR,PERF_BOYS_LATENCY))
	$(call eco_bench_fail,boys_monitor_1,+test=boys +monitor_offset=1,$(call ECO_BENCH_MONITOR_ERROR,PERF_UOPS))
	$(call eco_bench_fail,boys_monitor_2,+test=boys +monitor_offset=2,$(call ECO_BENCH_MONITOR_ERROR,PERF_BOYS_LOOKUPS))
	$(call eco_bench_fail,boys_monitor_3,+test=boys +monitor_offset=3,$(call ECO_BENCH_MONITOR_ERROR,PERF_BOYS_WAITS))
	$(call eco_bench_fail,boys_monitor_4,+test=boys +monitor_offset=4,$(call ECO_BENCH_MONITOR_ERROR,PERF_BOYS_LATENCY))
	$(call eco_bench_fail,boys_latency,+test=boys +latency_offset=1,$(ECO_BENCH_LATENCY_ERROR))
	$(call eco_bench_fail,boys_tiles,+test=boys +perf_tiles=12,$(ECO_BENCH_TILES_ERROR))
	$(call eco_bench_fail,perf_read_model,+test=perf_read +seed=9 +model_offset=2,$(ECO_BENCH_READ_ERROR))
	$(call eco_bench_fail,perf_read_mix,+test=perf_read +seed=9 +read_switched,$(ECO_BENCH_MIX_ERROR))
	$(call eco_bench_fail,perf_read_done,+test=perf_read +seed=9 +read_jobs=1,$(ECO_BENCH_DONE_READ_ERROR))
	$(call eco_bench_fail,perf_resets_phase,+test=perf_resets +seed=8 +reset_delays=10,$(ECO_BENCH_PHASE_ERROR))
	$(call eco_bench_fail,perf_saturate_none,+test=perf_saturate +no_deposit,$(call ECO_BENCH_MODEL_ERROR,PERF_CYCLES),$(ECO_BENCH_PROBE_FILES))
	@echo "the monitors' and the performance registers' checks failed on every bad input"
