THREADS ?= 8
# the klayout Python module is needed by the layout checks
PYTHON_EXE ?= python3
export THREADS

# a grade builds both levels again for another core period, in folders of its own (make GRADE=1g).
# Its settings file gives the period and the layout's settings; the released grade has none
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
export OEI_GRADE := $(GRADE)
export OEI_CORE_PERIOD := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(GRADE_SETTINGS))
$(if $(OEI_CORE_PERIOD),,$(error $(GRADE_SETTINGS) gives no core period))
endif

SYNTH_DIR := build/synth$(GRADE_SUFFIX)
TILE_DIR := build/oei_tile$(GRADE_SUFFIX)
TOP_DIR := build/oei_top$(GRADE_SUFFIX)
TILE_VIEWS := $(TILE_DIR)/views
export OEI_TILE_DIR = $(TILE_DIR)
export OEI_TILE_NETLIST = $(TILE_NETLIST)
TILE_LIMITS := signoff/oei_tile$(GRADE_SUFFIX).limits.toml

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

# the top's RTL: a grade builds the top with the performance counters, from the ECO's patched tree
ifeq ($(GRADE),)
TOP_RTL_INPUTS = $(call content,$(TOP_RTL) design.json)
TOP_RTL_LIST = $(TOP_RTL)
else
TOP_RTL_INPUTS = $(ECO_RTL_SUM)
TOP_RTL_LIST = $$(python3 scripts/eco_design.py --tree $(ECO_SRC) --files)
endif
ECO_NETLIST := $(ECO_DIR)/synth/oei_top.v

# the top meets its clock only with the layout's repairs, so a miss at synthesis is only reported
TOP_SYNTH_TIMING ?= report


.PHONY: signoff xprop-check handoff
.PHONY: signoff-function-eco
.PHONY: all synth-tile synth-top tile-floorplan tile-global-place tile-place tile-check-final \
	tile-equiv tile-equiv-routed \
	check-floorplan check-floorplan-test check-utilization signoff-function signoff-early-tile signoff-early-top ci ci-targets clean-tile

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

# a grade's tile takes its pins from the released tile's floorplan (flow/grade_1g.tcl)
ifneq ($(GRADE),)
$(TILE_DIR)/1_floorplan.odb: $(call content,build/oei_tile/1_floorplan.def)
endif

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
	  $(addprefix --lef ,$(FLOORPLAN_LEFS)) --limits $(TILE_LIMITS)

# the routed tile fills its core to the specification's 58% within a point either way
TILE_ROUTED_BAND := 57 59

check-utilization: $(TILE_DIR)/final.def
	python3 scripts/check_floorplan.py --settings flow/oei_tile/settings.tcl --def $(TILE_DIR)/final.def \
	  $(addprefix --lef ,$(FLOORPLAN_LEFS)) --limits $(TILE_LIMITS) --routed-band $(TILE_ROUTED_BAND)

check-floorplan-test:
	python3 scripts/check_floorplan.py --self-test

signoff-function:
	signoff run signoff/oei_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/oei_tile_function
	signoff run signoff/oei_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/oei_top_function

# the ECO's top, from its patched copy of the tree
signoff-function-eco: $(ECO_APPLIED)
	signoff run signoff/oei_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/oei_top_eco_function

signoff-early-tile: $(TILE_DIR)/3_global_place.odb
	signoff run signoff/oei_tile$(GRADE_SUFFIX).toml --early $(TILE_DIR)/3_global_place.def

signoff-early-top: $(TOP_NETLIST) $(if $(GRADE),$(ECO_GRADE_DESIGN))
	signoff run signoff/oei_top$(GRADE_SUFFIX).toml --early $(TOP_NETLIST)

# the 1 GHz grade in CI: the tile's placement with its floorplan and scan check, and both levels'
# constraints, taps and lock
.PHONY: grade-1g-tile-early grade-1g-top-early

grade-1g-tile-early:
	$(MAKE) tile-floorplan
	$(MAKE) GRADE=1g tile-global-place check-floorplan signoff-early-tile

grade-1g-top-early:
	$(MAKE) GRADE=1g signoff-early-top

CI_TARGETS := xprop-check check-floorplan-test tile-global-place tile-equiv check-floorplan signoff-early-tile \
	synth-top signoff-early-top signoff-function eco-xprop-check signoff-function-eco grade-1g-tile-early \
	grade-1g-top-early check-resources-test top-flat-timing-test bench-wrap-count

ci: $(CI_TARGETS)

# every level from RTL to GDS, then sign-off and the project's own checks, for the tile, the released
# top and the ECO's top, and then for both levels of the 1 GHz grade. Each top's small hand-off
# views are built first, since sign-off compares the committed ones with them. The configurations
# run one after the other, because a top's sign-off holds about 17 GB; the disk and memory are
# checked first, and the whole run left about 35 GB in the build folder
SIGNOFF_FLAGS ?=
SIGNOFF_DISK_GB := 40
SIGNOFF_MEMORY_GB := 20

.PHONY: signoff-resources check-resources-test

signoff-resources:
	python3 scripts/check_resources.py --path build --disk-gb $(SIGNOFF_DISK_GB) --memory-gb $(SIGNOFF_MEMORY_GB)

# a need beyond any machine must fail
check-resources-test:
	if python3 scripts/check_resources.py --path build --disk-gb 100000 --memory-gb 100000 > build/resources_test.log; then \
	  echo "check_resources passed a need of 100 TB"; exit 1; fi
	grep "disk: .* the run needs 100000 GB" build/resources_test.log
	grep "memory: .* the largest step needs 100000 GB" build/resources_test.log

signoff: signoff-resources
	$(MAKE) tile-views
	signoff run signoff/oei_tile.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def $(TILE_DIR)/final.def --max 28
	$(MAKE) check-utilization xprop-check top-final top-gds handoff-built
	signoff run signoff/oei_top.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def $(TOP_DIR)/final.def --max 28
	$(MAKE) top-flat-timing top-scan-shift
	$(MAKE) eco-xprop-check eco-gds eco-handoff-built
	signoff run signoff/oei_top_eco.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def $(ECO_TOP_DIR)/final.def --max 28
	$(MAKE) eco-flat-timing eco-scan-shift eco-bench-monitors
	$(MAKE) GRADE=1g tile-views
	signoff run signoff/oei_tile_1g.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def build/oei_tile_1g/final.def --max 28
	$(MAKE) GRADE=1g check-utilization build/eco/design_1g.json top-final top-gds handoff-built
	signoff run signoff/oei_top_1g.toml $(SIGNOFF_FLAGS)
	python3 scripts/vt_share.py --def build/oei_top_1g/final.def --max 28
	$(MAKE) GRADE=1g top-flat-timing top-scan-shift

ci-targets:
	@echo $(CI_TARGETS)

clean-tile:
	rm -rf $(TILE_DIR) $(SYNTH_DIR)/oei_tile
