RECORDS_TOP ?= $(TOP_DIR)
RECORDS_TILE ?= $(TILE_DIR)
RECORDS_SYNTH ?= $(SYNTH_DIR)
RECORDS_DIR ?= build/records$(GRADE_SUFFIX)
RECORDS_TEST := $(RECORDS_DIR)/test

# the specification's size of the whole design, and the SLVT limit at each level
RECORDS_SPEC_CELLS := 498000
RECORDS_SLVT_MAX := 28

RECORDS_KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
RECORDS_LEFS = $(foreach vt,L R SL,--lef $(RECORDS_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(RECORDS_KIT_LEF)/fakeram7_256x256.lef --lef $(RECORDS_KIT_LEF)/fakeram_256x64.lef \
	--lef $(RECORDS_TILE)/views/oei_tile.lef

RECORDS_CELLS = python3 scripts/records_cells.py $(RECORDS_LEFS) --spec-cells $(RECORDS_SPEC_CELLS) \
	--top-netlist $(RECORDS_TOP)/final.v --top-synth $(RECORDS_SYNTH)/oei_top/oei_top.v \
	--tile-synth $(RECORDS_SYNTH)/oei_tile/oei_tile.v --top-def $(RECORDS_TOP)/final.def
RECORDS_SCAN = python3 scripts/records_scan.py $(RECORDS_LEFS) --top-netlist $(RECORDS_TOP)/final.v
RECORDS_GATING = python3 scripts/records_clock_gating.py $(RECORDS_LEFS) --top-netlist $(RECORDS_TOP)/final.v
RECORDS_VT = python3 scripts/records_vt.py $(RECORDS_LEFS) --max $(RECORDS_SLVT_MAX) --top-def $(RECORDS_TOP)/final.def

# both levels read flat by the router, one corner a session
RECORDS_FLAT = RECORD_TOP_NETLIST=$(RECORDS_TOP)/final.v RECORD_TOP_SPEF=$(RECORDS_TOP)/final.spef \
	RECORD_TILE_NETLIST=$(RECORDS_TILE)/views/oei_tile.v RECORD_SDC=constraints/oei_top_func.sdc
RECORDS_PATHS = python3 scripts/records_paths.py --layout $(RECORDS_TOP) --fast $(RECORDS_DIR)/paths_fast.rpt

# the workload that sign-off's power check runs, at the signed-off period; a grade runs the ECO's
# patched design and bench
ifeq ($(GRADE),)
RECORDS_DESIGN := design.json
RECORDS_WORKLOAD := +test=workload +period_ns=1.111
else
RECORDS_DESIGN := $(ECO_DIR)/design$(GRADE_SUFFIX).json
RECORDS_WORKLOAD := +test=workload +period_ns=$(shell python3 -c 'print($(OEI_CORE_PERIOD) / 1000)') +cases=$(ECO_SRC)/tests/cases
endif
RECORDS_POWER = python3 scripts/records_power.py --layout $(RECORDS_TOP) --workload "oei_top_tb $(RECORDS_WORKLOAD)" \
	--limits signoff/oei_top$(GRADE_SUFFIX).limits.toml --signoff runs/signoff.csv --design oei_top$(GRADE_SUFFIX) \
	--instances $(RECORDS_DIR)/power_cells.tsv

.PHONY: records records-test records-paths records-power records-ir records-ir-test records-views records-views-test

# sign-off's drop analysis of the top, read where the last whole run left it
RECORDS_SIGNOFF ?= build/signoff/oei_top$(GRADE_SUFFIX)
RECORDS_IR_RUN ?=
RECORDS_IR = python3 scripts/records_ir.py --def $(RECORDS_TOP)/final.def --lef $(RECORDS_TILE)/views/oei_tile.lef \
	--config signoff/oei_top$(GRADE_SUFFIX).toml --volts 0.7

# the layouts are read where they stand and never rebuilt from here, so these targets name no
# layout file as a prerequisite; each script fails on a missing or unreadable input
records:
	@mkdir -p $(RECORDS_DIR)
	$(RECORDS_CELLS) --tile-def $(RECORDS_TILE)/final.def --out $(RECORDS_DIR)/cells.txt > $(RECORDS_DIR)/cells.log
	$(RECORDS_SCAN) --tile-netlist $(RECORDS_TILE)/views/oei_tile.v --out $(RECORDS_DIR) > $(RECORDS_DIR)/scan.log
	$(RECORDS_GATING) --tile-netlist $(RECORDS_TILE)/views/oei_tile.v --out $(RECORDS_DIR)/clock_gating.txt \
	  > $(RECORDS_DIR)/clock_gating.log
	$(RECORDS_VT) --tile-def $(RECORDS_TILE)/final.def --out $(RECORDS_DIR)/vt.txt > $(RECORDS_DIR)/vt.log
	@echo "records written to $(RECORDS_DIR)"

records-paths:
	@mkdir -p $(RECORDS_DIR)
	$(RECORDS_FLAT) RECORD_CORNER=slow RECORD_TILE_SPEF=$(RECORDS_TILE)/views/oei_tile_slow.spef \
	  RECORD_REPORT=$(RECORDS_DIR)/paths_slow.rpt $(call run_pnr,scripts/records_paths.tcl,$(RECORDS_DIR)/paths_slow.log)
	$(RECORDS_FLAT) RECORD_CORNER=fast RECORD_TILE_SPEF=$(RECORDS_TILE)/views/oei_tile_fast.spef \
	  RECORD_REPORT=$(RECORDS_DIR)/paths_fast.rpt $(call run_pnr,scripts/records_paths.tcl,$(RECORDS_DIR)/paths_fast.log)
	$(RECORDS_PATHS) --slow $(RECORDS_DIR)/paths_slow.rpt --out $(RECORDS_DIR)/paths.txt > $(RECORDS_DIR)/paths.log
	@echo "paths written to $(RECORDS_DIR)/paths.txt"

# where the drop lies and what each tile draws, from the per-pin and per-segment files of the ir step
records-ir:
	@test -n "$(RECORDS_IR_RUN)" || { echo "records-ir: RECORDS_IR_RUN must name the sign-off run"; exit 1; }
	@mkdir -p $(RECORDS_DIR)
	$(RECORDS_IR) --ir $(RECORDS_SIGNOFF)/ir --run $(RECORDS_IR_RUN) --out $(RECORDS_DIR)/ir.txt
	@echo "drop record written to $(RECORDS_DIR)/ir.txt"

# a voltage file without one tile's terminal, and current files in which the tiles draw nothing,
# must each fail
records-ir-test:
	@mkdir -p $(RECORDS_TEST)/ir_terminal $(RECORDS_TEST)/ir_current
	for file in VDD.current.csv VSS.current.csv VSS.voltage.csv; do ln -sfn $(abspath $(RECORDS_SIGNOFF))/ir/$$file $(RECORDS_TEST)/ir_terminal/$$file; done
	python3 scripts/records_break.py drop-line --match 'g_tile\[5\].u_tile,VDD' $(RECORDS_SIGNOFF)/ir/VDD.voltage.csv $(RECORDS_TEST)/ir_terminal/VDD.voltage.csv
	if $(RECORDS_IR) --ir $(RECORDS_TEST)/ir_terminal --run test --out $(RECORDS_TEST)/ir_terminal.txt > $(RECORDS_TEST)/ir_terminal.log 2>&1; then \
	  echo "records_ir passed a voltage file without a tile"; exit 1; fi
	grep "VDD: no terminal of g_tile\[5\].u_tile" $(RECORDS_TEST)/ir_terminal.log
	for net in VDD VSS; do ln -sfn $(abspath $(RECORDS_SIGNOFF))/ir/$$net.voltage.csv $(RECORDS_TEST)/ir_current/$$net.voltage.csv; \
	  awk -F, '!(($$1 == "M6" && $$4 == "M7") || ($$1 == "M7" && $$4 == "M6"))' $(RECORDS_SIGNOFF)/ir/$$net.current.csv > $(RECORDS_TEST)/ir_current/$$net.current.csv; done
	if $(RECORDS_IR) --ir $(RECORDS_TEST)/ir_current --run test --out $(RECORDS_TEST)/ir_current.txt > $(RECORDS_TEST)/ir_current.log 2>&1; then \
	  echo "records_ir passed tiles that draw no current"; exit 1; fi
	grep "fault: VDD g_tile\[0\].u_tile: 0.000 mA through its pin vias" $(RECORDS_TEST)/ir_current.log
	@echo "records_ir failed on both broken inputs"

# the whole design's dump is large, so only the top's ports are kept, and the router plays them
# through the flat netlist
records-power: $(RECORDS_DESIGN)
	@mkdir -p $(RECORDS_DIR)
	python3 -c 'import json; d = json.load(open("$(RECORDS_DESIGN)")); print("\n".join(d["files"] + ["tb/models/kit_cells.sv"] + d["bench"]["files"]))' \
	  > $(RECORDS_DIR)/workload.f
	$(call sim_bench_dump,$(RECORDS_DIR)/workload.f,oei_top_tb,$(RECORDS_WORKLOAD),$(RECORDS_DIR)/workload.vcd,$(RECORDS_DIR)/workload.log) \
	  || { tail -5 $(RECORDS_DIR)/workload.log; exit 1; }
	@tail -1 $(RECORDS_DIR)/workload.log | grep -qx "BENCH PASS" || { tail -5 $(RECORDS_DIR)/workload.log; exit 1; }
	python3 scripts/records_ports.py --vcd $(RECORDS_DIR)/workload.vcd --netlist $(RECORDS_TOP)/final.v \
	  --out $(RECORDS_DIR)/workload_ports.vcd > $(RECORDS_DIR)/ports.log || { rm -f $(RECORDS_DIR)/workload.vcd; exit 1; }
	rm -f $(RECORDS_DIR)/workload.vcd
	$(RECORDS_FLAT) RECORD_TILE_SPEF=$(RECORDS_TILE)/views/oei_tile_typical.spef \
	  RECORD_ACTIVITY=$(POWER_ACTIVITY) RECORD_VCD=$(RECORDS_DIR)/workload_ports.vcd RECORD_SCOPE=oei_top_tb/dut RECORD_REPORT=$(RECORDS_DIR)/power.rpt \
	  RECORD_INSTANCES=$(RECORDS_DIR)/power_cells.tsv $(call run_pnr,scripts/records_power.tcl,$(RECORDS_DIR)/power.log)
	$(RECORDS_POWER) --summary $(RECORDS_DIR)/power.rpt --out $(RECORDS_DIR)/power.txt > $(RECORDS_DIR)/power_record.log
	@echo "power written to $(RECORDS_DIR)/power.txt"

# each script must fail on a tile level with one known fault. The reports that the power and path
# scripts are given broken come from records-power and records-paths, which must have run first
records-test:
	@mkdir -p $(RECORDS_TEST)
	python3 scripts/records_break.py def-line $(RECORDS_TILE)/final.def $(RECORDS_TEST)/cut_line.def
	if $(RECORDS_CELLS) --tile-def $(RECORDS_TEST)/cut_line.def --out $(RECORDS_TEST)/cells.txt \
	  > $(RECORDS_TEST)/cells.log 2>&1; then echo "records_cells passed a cut DEF line"; exit 1; fi
	grep "FAIL .*cannot read component" $(RECORDS_TEST)/cells.log
	python3 scripts/records_break.py disconnect --master SDFH --pin SI $(RECORDS_TILE)/views/oei_tile.v \
	  $(RECORDS_TEST)/open_scan_input.v
	if $(RECORDS_SCAN) --tile-netlist $(RECORDS_TEST)/open_scan_input.v --out $(RECORDS_TEST) \
	  > $(RECORDS_TEST)/scan.log 2>&1; then echo "records_scan passed an open scan input"; exit 1; fi
	grep "FAIL .*does not close" $(RECORDS_TEST)/scan.log
	python3 scripts/records_break.py disconnect --master ICG --pin ENA $(RECORDS_TILE)/views/oei_tile.v \
	  $(RECORDS_TEST)/open_enable.v
	if $(RECORDS_GATING) --tile-netlist $(RECORDS_TEST)/open_enable.v --out $(RECORDS_TEST)/clock_gating.txt \
	  > $(RECORDS_TEST)/clock_gating.log 2>&1; then echo "records_clock_gating passed an open enable"; exit 1; fi
	grep "FAIL .*has no enable" $(RECORDS_TEST)/clock_gating.log
	python3 scripts/records_break.py flavour $(RECORDS_TILE)/final.def $(RECORDS_TEST)/no_flavour.def
	if $(RECORDS_VT) --tile-def $(RECORDS_TEST)/no_flavour.def --out $(RECORDS_TEST)/vt.txt \
	  > $(RECORDS_TEST)/vt.log 2>&1; then echo "records_vt passed an unknown flavour"; exit 1; fi
	grep "FAIL .*no threshold flavour" $(RECORDS_TEST)/vt.log
	if $(RECORDS_FLAT) RECORD_CORNER=slow RECORD_TILE_SPEF=$(RECORDS_TEST)/missing.spef RECORD_REPORT=$(RECORDS_TEST)/paths_slow.rpt \
	  THREADS=$(THREADS) $(PNR) scripts/records_paths.tcl > $(RECORDS_TEST)/paths_session.log 2>&1; then \
	  echo "records_paths.tcl passed a missing SPEF"; exit 1; fi
	grep "RECORD_TILE_SPEF .* cannot be read" $(RECORDS_TEST)/paths_session.log
	python3 scripts/records_break.py drop-line --match accumulator $(RECORDS_DIR)/paths_slow.rpt $(RECORDS_TEST)/no_loop.rpt
	if $(RECORDS_PATHS) --slow $(RECORDS_TEST)/no_loop.rpt --out $(RECORDS_TEST)/paths.txt > $(RECORDS_TEST)/paths.log 2>&1; then \
	  echo "records_paths passed a report without the accumulator loop"; exit 1; fi
	grep "FAIL .*no setup path of the class accumulator" $(RECORDS_TEST)/paths.log
	python3 scripts/records_break.py drop-line --match " load_valid " $(RECORDS_DIR)/workload_ports.vcd $(RECORDS_TEST)/no_load_valid.vcd
	if python3 scripts/records_ports.py --vcd $(RECORDS_TEST)/no_load_valid.vcd --netlist $(RECORDS_TOP)/final.v \
	  --out $(RECORDS_TEST)/ports.vcd > $(RECORDS_TEST)/ports.log 2>&1; then echo "records_ports passed a dump without load_valid"; exit 1; fi
	grep "FAIL .*no signal for the ports load_valid" $(RECORDS_TEST)/ports.log
	if $(RECORDS_FLAT) RECORD_TILE_SPEF=$(RECORDS_TILE)/views/oei_tile_typical.spef RECORD_ACTIVITY=$(POWER_ACTIVITY) RECORD_VCD=$(RECORDS_TEST)/missing.vcd \
	  RECORD_SCOPE=oei_top_tb/dut RECORD_REPORT=$(RECORDS_TEST)/power.rpt RECORD_INSTANCES=$(RECORDS_TEST)/power_cells.tsv \
	  THREADS=$(THREADS) $(PNR) scripts/records_power.tcl > $(RECORDS_TEST)/power_session.log 2>&1; then \
	  echo "records_power.tcl passed a missing workload"; exit 1; fi
	grep "RECORD_VCD .* cannot be read" $(RECORDS_TEST)/power_session.log
	python3 scripts/records_break.py drop-line --match "group clock" $(RECORDS_DIR)/power.rpt $(RECORDS_TEST)/no_clock.rpt
	if $(RECORDS_POWER) --summary $(RECORDS_TEST)/no_clock.rpt --out $(RECORDS_TEST)/power.txt > $(RECORDS_TEST)/power.log 2>&1; then \
	  echo "records_power passed a summary without the clock group"; exit 1; fi
	grep "FAIL .*group 'clock' is missing" $(RECORDS_TEST)/power.log
	@echo "every records script failed on its broken input"

# whether each corner's timing view carries that corner's delays: the tile's views as the top's
# sign-off reads them, and the top's packaged models as committed
RECORDS_VIEWS = python3 scripts/records_views.py
RECORDS_TILE_VIEW = $(RECORDS_TILE)/views/oei_tile_$(1).lib
RECORDS_TOP_VIEW = views/oei_top/oei_top_$(1)_$(2).lib

records-views:
	@mkdir -p $(RECORDS_DIR)
	$(RECORDS_VIEWS) --level oei_tile --slow $(call RECORDS_TILE_VIEW,slow) --typical $(call RECORDS_TILE_VIEW,typical) \
	  --fast $(call RECORDS_TILE_VIEW,fast) --out $(RECORDS_DIR)/views_oei_tile.txt
	for mode in func shift; do $(RECORDS_VIEWS) --level oei_top_$$mode --slow $(call RECORDS_TOP_VIEW,$${mode},slow) \
	  --typical $(call RECORDS_TOP_VIEW,$${mode},typical) --fast $(call RECORDS_TOP_VIEW,$${mode},fast) \
	  --out $(RECORDS_DIR)/views_oei_top_$$mode.txt || exit 1; done
	cat $(RECORDS_DIR)/views_oei_tile.txt $(RECORDS_DIR)/views_oei_top_func.txt $(RECORDS_DIR)/views_oei_top_shift.txt \
	  > $(RECORDS_DIR)/views.txt
	@echo "views record written to $(RECORDS_DIR)/views.txt"

# a fast view that carries the slow delays under the fast corner's header, as a session with
# several corners loaded writes it, must fail; and so must the slow view given as the fast one
records-views-test:
	@mkdir -p $(RECORDS_TEST)
	sed -e 's/nom_voltage : 0.63;/nom_voltage : 0.77;/' -e 's/nom_temperature : 100.0;/nom_temperature : 0.0;/' \
	  $(call RECORDS_TILE_VIEW,slow) > $(RECORDS_TEST)/slow_delays_fast_header.lib
	grep -q "nom_voltage : 0.77;" $(RECORDS_TEST)/slow_delays_fast_header.lib
	if $(RECORDS_VIEWS) --level test --slow $(call RECORDS_TILE_VIEW,slow) --typical $(call RECORDS_TILE_VIEW,typical) \
	  --fast $(RECORDS_TEST)/slow_delays_fast_header.lib --out $(RECORDS_TEST)/views_slow_delays.txt \
	  > $(RECORDS_TEST)/views_slow_delays.log 2>&1; then echo "records_views passed a fast view with slow delays"; exit 1; fi
	grep "fault: pin .* from clk: late clock-to-output .* at typical is not above .* at fast" $(RECORDS_TEST)/views_slow_delays.log
	if grep "written at" $(RECORDS_TEST)/views_slow_delays.log; then echo "the test view kept the slow header"; exit 1; fi
	if $(RECORDS_VIEWS) --level test --slow $(call RECORDS_TILE_VIEW,slow) --typical $(call RECORDS_TILE_VIEW,typical) \
	  --fast $(call RECORDS_TILE_VIEW,slow) --out $(RECORDS_TEST)/views_slow_as_fast.txt \
	  > $(RECORDS_TEST)/views_slow_as_fast.log 2>&1; then echo "records_views passed the slow view as the fast one"; exit 1; fi
	grep "fault: fast view .* is written at 0.63 V, not 0.77 V" $(RECORDS_TEST)/views_slow_as_fast.log
	@echo "records_views failed on both broken inputs"

# the tile's timing views against the routed tile's own timing, arc by arc at SS and FF. Each
# session reads the kit's cells, the routed netlist and that corner's parasitics, never a view,
# under the constraints the views were written with
RECORDS_TILE_CHECK := $(RECORDS_DIR)/tile_views
RECORDS_TILE_CORNERS := slow fast
RECORDS_TILE_SDC := $(RECORDS_TILE_CHECK)/oei_tile_views.sdc
RECORDS_TILE_VIEWS = python3 scripts/records_tile_views.py --tolerance $(HANDOFF_TOLERANCE)

# records_tile_session CORNER FOLDER
records_tile_session = RECORD_CORNER=$(1) RECORD_TILE_NETLIST=$(RECORDS_TILE)/views/oei_tile.v \
	RECORD_TILE_SPEF=$(RECORDS_TILE)/views/oei_tile_$(1).spef RECORD_SDC=$(RECORDS_TILE_SDC) RECORD_REPORT=$(2)/timing_$(1).rpt \
	$(call run_pnr,scripts/records_tile_views.tcl,$(2)/timing_$(1).log)

.PHONY: records-tile-views records-tile-views-test

records-tile-views:
	@mkdir -p $(RECORDS_TILE_CHECK)
	grep -v -E '^[[:space:]]*set_driving_cell' constraints/oei_tile_func.sdc > $(RECORDS_TILE_SDC)
	for corner in $(RECORDS_TILE_CORNERS); do cmp $(RECORDS_TILE_SDC) $(RECORDS_TILE)/10_views_$$corner.sdc || \
	  { echo "the $$corner view was written under other constraints"; exit 1; }; done
	$(call records_tile_session,slow,$(RECORDS_TILE_CHECK))
	$(call records_tile_session,fast,$(RECORDS_TILE_CHECK))
	status=0; for corner in $(RECORDS_TILE_CORNERS); do $(RECORDS_TILE_VIEWS) --corner $$corner \
	  --view $(call RECORDS_TILE_VIEW,$$corner) --timing $(RECORDS_TILE_CHECK)/timing_$$corner.rpt \
	  --report $(RECORDS_TILE_CHECK)/check_$$corner.rpt || status=1; done; \
	  cat $(foreach corner,$(RECORDS_TILE_CORNERS),$(RECORDS_TILE_CHECK)/check_$(corner).rpt) > $(RECORDS_DIR)/tile_views.txt; \
	  exit $$status
	@echo "tile views record written to $(RECORDS_DIR)/tile_views.txt"

# a fast view whose early clock-to-output at red_data[95] is 8 ps too fast must fail, and so must
# a timing report with a figure cut off, one without a hold figure, and one from a session that
# read the tile's view
RECORDS_TILE_TEST := $(RECORDS_TEST)/tile_views

records-tile-views-test:
	@mkdir -p $(RECORDS_TILE_TEST) $(RECORDS_TILE_CHECK)
	grep -v -E '^[[:space:]]*set_driving_cell' constraints/oei_tile_func.sdc > $(RECORDS_TILE_SDC)
	$(call records_tile_session,fast,$(RECORDS_TILE_TEST))
	python3 scripts/records_tile_spoil.py $(call RECORDS_TILE_VIEW,fast) $(RECORDS_TILE_TEST)/oei_tile_fast.lib --pin 'red_data[95]' --faster 8
	if $(RECORDS_TILE_VIEWS) --corner fast --view $(RECORDS_TILE_TEST)/oei_tile_fast.lib --timing $(RECORDS_TILE_TEST)/timing_fast.rpt \
	  --report $(RECORDS_TILE_TEST)/faster.rpt > $(RECORDS_TILE_TEST)/faster.log 2>&1; then \
	  echo "records_tile_views passed a view with a clock-to-output 8 ps too fast"; exit 1; fi
	grep "fault: output_min red_data\[95\] from clk: view .* ps, routed tile .* ps, -[0-9.]* ps" $(RECORDS_TILE_TEST)/faster.log
	test $$(grep -c "^fault:" $(RECORDS_TILE_TEST)/faster.rpt) -eq 1
	sed -e '0,/^output_min /s/^\(output_min [^ ]* [^ ]*\) .*/\1/' $(RECORDS_TILE_TEST)/timing_fast.rpt > $(RECORDS_TILE_TEST)/cut.rpt
	if $(RECORDS_TILE_VIEWS) --corner fast --view $(call RECORDS_TILE_VIEW,fast) --timing $(RECORDS_TILE_TEST)/cut.rpt \
	  --report $(RECORDS_TILE_TEST)/cut_check.rpt > $(RECORDS_TILE_TEST)/cut.log 2>&1; then \
	  echo "records_tile_views passed a timing report with a figure cut off"; exit 1; fi
	grep "cut.rpt:[0-9]*: cannot read 'output_min .*'" $(RECORDS_TILE_TEST)/cut.log
	python3 scripts/records_break.py drop-line --match "hold feed_addr[0] clk" $(RECORDS_TILE_TEST)/timing_fast.rpt $(RECORDS_TILE_TEST)/no_hold.rpt
	if $(RECORDS_TILE_VIEWS) --corner fast --view $(call RECORDS_TILE_VIEW,fast) --timing $(RECORDS_TILE_TEST)/no_hold.rpt \
	  --report $(RECORDS_TILE_TEST)/no_hold_check.rpt > $(RECORDS_TILE_TEST)/no_hold.log 2>&1; then \
	  echo "records_tile_views passed a timing report without a hold figure"; exit 1; fi
	grep "fault: hold feed_addr\[0\] from clk: view .* ps, no path in the routed tile" $(RECORDS_TILE_TEST)/no_hold.log
	sed -e '0,/^library /s/^library .*/&\nlibrary oei_tile_fast/' $(RECORDS_TILE_TEST)/timing_fast.rpt > $(RECORDS_TILE_TEST)/own_view.rpt
	if $(RECORDS_TILE_VIEWS) --corner fast --view $(call RECORDS_TILE_VIEW,fast) --timing $(RECORDS_TILE_TEST)/own_view.rpt \
	  --report $(RECORDS_TILE_TEST)/own_view_check.rpt > $(RECORDS_TILE_TEST)/own_view.log 2>&1; then \
	  echo "records_tile_views passed a session that read the tile's view"; exit 1; fi
	grep "fault: the timing session read the tile's own view oei_tile_fast" $(RECORDS_TILE_TEST)/own_view.log
	@echo "records_tile_views failed on all four broken inputs"
