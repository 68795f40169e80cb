SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy
EQUIV := eqcheck

comma := ,
space := $(subst ,, )

SLOW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# run_pnr SCRIPT LOG
define run_pnr
THREADS=$(THREADS) $(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
sh tools/hooks/pnr_log.sh $(2)
endef

# synthesis
$(TILE_NETLIST): $(call content,tools/synth.tcl constraints/oei_tile_func.sdc $(TILE_RTL) designs/oei_tile.json $(GRADE_SETTINGS))
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl oei_tile $(@D) constraints/oei_tile_func.sdc -- $(TILE_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	sh tools/hooks/synth_log.sh $(@D)/synth.log

# the tile stays a black box, timed by its slow view once there is one. With that view the top is
# synthesized twice: a first pass without a floorplan gives the netlist on which the floorplan
# places the tiles, SRAMs and regions, and the second pass reads that floorplan for its wire
# estimates. The floorplan places only what its script fixes, so the second pass does not depend
# on the first pass's gates
TOP_PRE_NETLIST := $(SYNTH_DIR)/oei_top_pre/oei_top.v
TOP_FLOORPLAN_DEF := $(TOP_DIR)_pre/1_floorplan.def
TOP_SYNTH_VIEWS := $(wildcard $(TILE_VIEWS)/oei_tile_slow.lib)
TOP_SYNTH_DEF := $(if $(TOP_SYNTH_VIEWS),$(TOP_FLOORPLAN_DEF))
TOP_SYNTH_INPUTS := $(call content,tools/synth.tcl constraints/oei_top_func.sdc $(GRADE_SETTINGS)) $(TOP_RTL_INPUTS) $(TOP_SYNTH_VIEWS)

# synth_top OUT_DIR DEF
define synth_top
@mkdir -p $(1)
SYNTH_BLACKBOX=oei_tile SYNTH_LEF="$(if $(TOP_SYNTH_VIEWS),$(TILE_VIEWS)/oei_tile.lef)" SYNTH_DEF="$(2)" \
  THREADS=$(THREADS) $(SYNTH) tools/synth.tcl oei_top $(1) constraints/oei_top_func.sdc $(TOP_SYNTH_VIEWS) -- $(TOP_RTL_LIST) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
sh tools/hooks/synth_log.sh $(1)/synth.log $(TOP_SYNTH_TIMING)
endef

$(TOP_PRE_NETLIST): $(TOP_SYNTH_INPUTS)
	$(call synth_top,$(@D),)

$(TOP_NETLIST): $(TOP_SYNTH_INPUTS) $(TOP_SYNTH_DEF)
	$(call synth_top,$(@D),$(TOP_SYNTH_DEF))

# tile layout stages, each from the checkpoint of the one before
TILE_FLOW_INPUTS := $(call content,flow/oei_tile/settings.tcl flow/oei_tile/libraries.tcl constraints/oei_tile_func.sdc $(GRADE_SETTINGS))

# the netlist counts by its content, as at the top
$(TILE_DIR)/1_floorplan.odb: $(call content,flow/oei_tile/1_floorplan.tcl flow/oei_tile/scan.tcl $(TILE_NETLIST)) $(TILE_FLOW_INPUTS)
	@mkdir -p $(@D)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/1_floorplan.log)

$(TILE_DIR)/2_grid.odb: $(call content,flow/oei_tile/2_grid.tcl) $(TILE_DIR)/1_floorplan.odb $(TILE_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/2_grid.log)

$(TILE_DIR)/3_global_place.odb: $(call content,flow/oei_tile/3_global_place.tcl flow/oei_tile/scan.tcl) $(TILE_DIR)/2_grid.odb $(TILE_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/3_global_place.log)

$(TILE_DIR)/4_repair.odb: $(call content,flow/oei_tile/4_repair.tcl) $(TILE_DIR)/3_global_place.odb $(TILE_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/4_repair.log)

$(TILE_DIR)/5_detail_place.odb: $(call content,flow/oei_tile/5_detail_place.tcl) $(TILE_DIR)/4_repair.odb $(TILE_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/5_detail_place.log)

$(TILE_DIR)/reports/%_check.rpt: $(TILE_DIR)/%.odb $(call content,flow/oei_tile/check_stage.tcl)
	STAGE=$* $(PNR) flow/oei_tile/check_stage.tcl > $(TILE_DIR)/$*_check.log 2>&1 || { tail -30 $(TILE_DIR)/$*_check.log; cat $@; exit 1; }
	sh tools/hooks/pnr_log.sh $(TILE_DIR)/$*_check.log

# equivalence of a layout netlist with the RTL
# eqcheck refuses inputs reached through a link or lying in its own folder, so each job runs
# in the resolved build folder with its inputs one level down. Scan outputs are taken off
# both sides and scan_en is held low.
EQ_ROOT := $(shell mkdir -p build && cd build && pwd -P)/eq

# tile_equiv NAME NETLIST
define tile_equiv
$(TILE_DIR)/reports/$(1)_equiv.rpt: $(2) $(TILE_NETLIST)
	rm -rf $(EQ_ROOT)/oei_tile_$(1) && mkdir -p $(EQ_ROOT)/oei_tile_$(1)/in
	python3 tools/hooks/drop_scan_ports.py $(2) $(EQ_ROOT)/oei_tile_$(1)/in/layout.v scan_out
	$(SYNTH) ref --top oei_tile $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_ROOT)/oei_tile_$(1)/in/findings.txt -o $(EQ_ROOT)/oei_tile_$(1)/in/ref.v $(TILE_RTL) \
	  > $(EQ_ROOT)/oei_tile_$(1)/ref.log 2>&1 || { tail $(EQ_ROOT)/oei_tile_$(1)/ref.log; exit 1; }
	cp -r $(dir $(TILE_NETLIST))stages $(EQ_ROOT)/oei_tile_$(1)/in/stages
	printf '%s\n' \
	  "input_paths: [in/ref.v, in/layout.v]" \
	  "verilog_design1_top: oei_tile" \
	  "verilog_design2_top: oei_tile" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_ROOT)/oei_tile_$(1)/job.yaml
	@mkdir -p $$(@D)
	(cd $(EQ_ROOT)/oei_tile_$(1) && $(EQUIV) --config job.yaml > run.log 2>&1); status=$$$$?; \
	  grep Verdict $(EQ_ROOT)/oei_tile_$(1)/run.log > $$@; \
	  if [ $$$$status -ne 0 ]; then echo "equivalence: exit $$$$status, see $(EQ_ROOT)/oei_tile_$(1)/run.log"; \
	    tail -5 $(EQ_ROOT)/oei_tile_$(1)/run.log; rm -f $$@; exit 1; fi
	cat $$@
endef

$(eval $(call tile_equiv,3_global_place,$(TILE_DIR)/3_global_place.v))
$(eval $(call tile_equiv,final,$(TILE_VIEWS)/oei_tile.v))

# four-state simulation from an unknown start through both resets; no control output may be unknown after
XPROP_DIR := build/xprop
xprop-check:
	@mkdir -p $(XPROP_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["tb/models/kit_cells.sv", "tb/oei_xprop_tb.sv"]))' > $(XPROP_DIR)/files.f
	$(SIM) sim -f $(XPROP_DIR)/files.f --top oei_xprop_tb --seed 1 --timescale 1ns/1ps > $(XPROP_DIR)/run.log 2>&1 || { tail -5 $(XPROP_DIR)/run.log; exit 1; }
	@tail -1 $(XPROP_DIR)/run.log | grep -qx "BENCH PASS" || { tail -5 $(XPROP_DIR)/run.log; exit 1; }
	@echo "four-state check passed"

# sim_bench FILES TOP PLUSARGS LOG: one run of a bench on one thread, whose outcome the caller judges
sim_bench = $(SIM) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1 $(3) > $(4) 2>&1

# sim_bench_dump FILES TOP PLUSARGS DUMP LOG: the same run, with every signal dumped to DUMP
sim_bench_dump = $(call sim_bench,$(1),$(2),-vcd $(4) $(3),$(5))

# the router's own step that plays a test's port dump through the loaded gates, for power
POWER_ACTIVITY := tools/hooks/power_activity.tcl

# the ECO's top, from the patched copy of the RTL, with the tile a black box and the released
# floorplan for the wire estimates, as in the released top's second pass
$(ECO_NETLIST): $(ECO_RTL_SUM) $(call content,tools/synth.tcl constraints/oei_top_func.sdc) $(TOP_SYNTH_VIEWS) $(TOP_SYNTH_DEF)
	@mkdir -p $(@D)
	SYNTH_BLACKBOX=oei_tile SYNTH_LEF="$(if $(TOP_SYNTH_VIEWS),$(TILE_VIEWS)/oei_tile.lef)" SYNTH_DEF="$(TOP_SYNTH_DEF)" \
	  THREADS=$(THREADS) $(SYNTH) tools/synth.tcl oei_top $(@D) constraints/oei_top_func.sdc $(TOP_SYNTH_VIEWS) -- \
	  $$(python3 scripts/eco_design.py --tree $(ECO_SRC) --files) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	sh tools/hooks/synth_log.sh $(@D)/synth.log $(TOP_SYNTH_TIMING)

# the four-state check after reset on the patched RTL, run in the patched tree
eco-xprop-check: $(ECO_APPLIED)
	@mkdir -p $(ECO_DIR)/xprop
	python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); print("\n".join(d["files"] + ["tb/models/kit_cells.sv", "tb/oei_xprop_tb.sv"]))' > $(ECO_DIR)/xprop/files.f
	cd $(ECO_SRC) && $(SIM) sim -f $(CURDIR)/$(ECO_DIR)/xprop/files.f --top oei_xprop_tb --seed 1 --timescale 1ns/1ps > $(CURDIR)/$(ECO_DIR)/xprop/run.log 2>&1 || { tail -5 $(CURDIR)/$(ECO_DIR)/xprop/run.log; exit 1; }
	@tail -1 $(ECO_DIR)/xprop/run.log | grep -qx "BENCH PASS" || { tail -5 $(ECO_DIR)/xprop/run.log; exit 1; }
	@echo "four-state check of the ECO's top passed"
