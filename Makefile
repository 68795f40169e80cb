THREADS ?= 8
# the klayout Python module is needed by the layout checks
PYTHON_EXE ?= python3
export THREADS

SYNTH_DIR := build/synth
TILE_DIR := build/oei_tile
TOP_DIR := build/oei_top
TILE_VIEWS := $(TILE_DIR)/views
export OEI_TILE_DIR = $(TILE_DIR)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/oei_tile.json)
TOP_RTL := $(call design_files,design.json)

TILE_NETLIST := $(SYNTH_DIR)/oei_tile/oei_tile.v
TOP_NETLIST := $(SYNTH_DIR)/oei_top/oei_top.v
TILE_PLACED_DEF := $(TILE_DIR)/placed.def

# the ECO's patched copy of the frozen tree and its synthesis
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_APPLIED := $(ECO_DIR)/applied
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_SUM := $(ECO_DIR)/rtl.sha256
ECO_NETLIST := $(ECO_DIR)/synth/oei_top.v

# the top meets its clock only with the layout's repairs, so a miss at synthesis is only reported
TOP_SYNTH_TIMING ?= report


.PHONY: signoff xprop-check handoff
.PHONY: signoff-function-eco
.PHONY: all synth-tile synth-top tile-floorplan tile-global-place tile-place tile-check-final \
	tile-equiv tile-equiv-routed \
	check-floorplan check-floorplan-test signoff-function signoff-early-tile signoff-early-top ci ci-targets clean-tile

.DELETE_ON_ERROR:

# a stage follows the content of its committed inputs, not their dates: each input has a stamp
# that is rewritten only when the input's checksum changes
STAMPS := build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
src = $(patsubst $(STAMPS)/%.sha256,%,$(1))

$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

all: tile-views synth-top

include tools/tools.mk
-include flow/oei_tile_back.mk
-include flow/oei_top.mk
-include flow/records.mk
-include flow/bench.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/eco_bench.mk

synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

tile-floorplan: $(TILE_DIR)/2_grid.odb

tile-global-place: $(TILE_DIR)/3_global_place.odb $(TILE_DIR)/reports/3_global_place_check.rpt

tile-place: $(TILE_DIR)/5_detail_place.odb $(TILE_DIR)/reports/5_detail_place_check.rpt

tile-check-final: $(TILE_DIR)/reports/9_final_check.rpt

tile-equiv: $(TILE_DIR)/reports/3_global_place_equiv.rpt

tile-equiv-routed: $(TILE_DIR)/reports/final_equiv.rpt

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS := $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

check-floorplan: $(TILE_DIR)/3_global_place.odb
	python3 scripts/check_floorplan.py --settings flow/oei_tile/settings.tcl --def $(TILE_DIR)/3_global_place.def \
	  $(addprefix --lef ,$(FLOORPLAN_LEFS)) --limits signoff/oei_tile.limits.toml

check-floorplan-test:
	python3 scripts/check_floorplan.py --self-test

signoff-function:
	signoff run signoff/oei_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/oei_tile_function
	signoff run signoff/oei_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/oei_top_function

# the ECO's top, from its patched copy of the tree
signoff-function-eco: $(ECO_APPLIED)
	signoff run signoff/oei_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/oei_top_eco_function

signoff-early-tile: $(TILE_DIR)/3_global_place.odb
	signoff run signoff/oei_tile.toml --early $(TILE_DIR)/3_global_place.def

signoff-early-top: $(TOP_NETLIST)
	signoff run signoff/oei_top.toml --early $(TOP_NETLIST)

CI_TARGETS := xprop-check check-floorplan-test tile-global-place tile-equiv check-floorplan signoff-early-tile \
	synth-top signoff-early-top signoff-function eco-xprop-check signoff-function-eco

ci: $(CI_TARGETS)

# every level from RTL to GDS, then sign-off and the project's own checks, for the tile, the released
# top and the ECO's top. Each top's small hand-off views are built first, since sign-off compares the
# committed ones with them
SIGNOFF_FLAGS ?=
signoff: tile-views
	signoff run signoff/oei_tile.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def $(TILE_DIR)/final.def --max 28
	$(MAKE) xprop-check top-final top-gds handoff-built
	signoff run signoff/oei_top.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def $(TOP_DIR)/final.def --max 28
	$(MAKE) top-flat-timing top-scan-shift
	$(MAKE) eco-xprop-check eco-gds eco-handoff-built
	signoff run signoff/oei_top_eco.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def $(ECO_TOP_DIR)/final.def --max 28
	$(MAKE) eco-flat-timing eco-scan-shift eco-bench-monitors

ci-targets:
	@echo $(CI_TARGETS)

clean-tile:
	rm -rf $(TILE_DIR) $(SYNTH_DIR)/oei_tile
