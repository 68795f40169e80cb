RECORDS_TOP ?= build/oei_top
RECORDS_TILE ?= build/oei_tile
RECORDS_SYNTH ?= build/synth
RECORDS_DIR ?= build/records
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

.PHONY: records records-test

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

# each script must fail on a tile level with one known fault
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
	@echo "every records script failed on its broken input"
