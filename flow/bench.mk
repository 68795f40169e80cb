BENCH_DIR := build/bench
BENCH_FILES := $(BENCH_DIR)/monitors.f
BENCH_WORKLOAD_FIGURES := cycles uops_model uops uops_per_cycle boys_lookups boys_uncontended boys_latency_max \
	boys_latency_worst
BENCH_BOYS_ALL_FIGURES := boys_latency_first boys_latency_all_tiles
BENCH_LIMIT_ERROR := uncontended Boys lookup took [0-9]* cycles$(comma) limit 8
BENCH_UOPS_ERROR := the tiles took [0-9]* micro-ops$(comma) expected 1

.PHONY: bench-monitors bench-monitors-test bench-wrap-count

# the top bench with a monitor bound into every tile; sign-off takes no bench that reaches inside the
# design, so these runs are the project's own
define bench_files
@mkdir -p $(BENCH_DIR)
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["tb/models/kit_cells.sv"] + d["bench"]["files"] + ["tb/oei_tile_monitor.sv"]))' > $(BENCH_FILES)
endef

# bench_pass NAME PLUSARGS FIGURES: the run passes and prints every figure named
define bench_pass
$(call sim_bench,$(BENCH_FILES),oei_top_tb,$(2) +monitors,$(BENCH_DIR)/$(1).log) || { tail -5 $(BENCH_DIR)/$(1).log; exit 1; }
@tail -1 $(BENCH_DIR)/$(1).log | grep -qx "BENCH PASS" || { tail -5 $(BENCH_DIR)/$(1).log; exit 1; }
@for figure in $(3); do grep -m1 "^FIGURE $$figure " $(BENCH_DIR)/$(1).log || { echo "$(1): no figure $$figure"; exit 1; }; done
endef

# bench_fail NAME PLUSARGS ERROR: the run fails, reports the error and ends with BENCH FAIL
define bench_fail
if $(call sim_bench,$(BENCH_FILES),oei_top_tb,$(2) +monitors,$(BENCH_DIR)/$(1).log); then \
  tail -5 $(BENCH_DIR)/$(1).log; echo "$(1): the run passed"; exit 1; fi
@grep -m1 "$(3)" $(BENCH_DIR)/$(1).log || { tail -5 $(BENCH_DIR)/$(1).log; echo "$(1): no error '$(3)'"; exit 1; }
@tail -1 $(BENCH_DIR)/$(1).log | grep "^BENCH FAIL" || { tail -5 $(BENCH_DIR)/$(1).log; exit 1; }
endef

bench-monitors:
	$(bench_files)
	$(call bench_pass,workload,+test=workload,$(BENCH_WORKLOAD_FIGURES))
	$(call bench_pass,boys_all,+test=boys_all,$(BENCH_BOYS_ALL_FIGURES))

# the latency limit and the micro-op count must each fail a run that breaks them
bench-monitors-test:
	$(bench_files)
	$(call bench_fail,workload_limit,+test=workload +boys_limit=8,$(BENCH_LIMIT_ERROR))
	$(call bench_fail,boys_all_limit,+test=boys_all +boys_limit=8,$(BENCH_LIMIT_ERROR))
	$(call bench_fail,workload_uops,+test=workload +uops_expected=1,$(BENCH_UOPS_ERROR))
	@echo "the tile monitors' checks failed on every bad input"

# the wrap count case runs some 944,000 cycles, far past sign-off's time for a bench, so it runs here
bench-wrap-count:
	$(bench_files)
	$(call bench_pass,wrap_count,+test=wrap_count +watchdog_us=1200,)
