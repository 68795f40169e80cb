# hand-off views of the routed top, from the layout folder; a folder named so that no rule of
# this Makefile builds it (an absolute path, say) is packaged as it stands
HANDOFF_LAYOUT ?= $(TOP_DIR)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)
HANDOFF_RUN ?=
HANDOFF_VIEWS ?= views/oei_top$(GRADE_SUFFIX)
HANDOFF_SIGNOFF ?= build/signoff/oei_top$(GRADE_SUFFIX)
# the configuration whose whole run the files check reads
HANDOFF_CONFIG ?= signoff/oei_top$(GRADE_SUFFIX).toml
HANDOFF_THREADS := 3
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_CHECKED := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))

# model against flat timing, in ps either way; the largest gap seen was 3.3 ps, and 2.55 ps on run oei_top_final_8
HANDOFF_TOLERANCE := 5
# the model keeps clock-to-output arcs of the scan outputs that func mode takes as false
HANDOFF_EXEMPT := --model-only 'output_max:scan_out*'
# um of opening round a pin, above the widest spacing of the pin layers
HANDOFF_CLEARANCE := 0.05
# ps of port slack between a packaged SDC read alone and the committed one with sign-off's helper
HANDOFF_SDC_TOLERANCE := 0.1
# percent between this flow's extraction and sign-off's on the total capacitance
HANDOFF_SPEF_TOLERANCE := 10
# fF on any net between a corner's SPEF and the layout's own, which differ only in the order of
# work between threads
HANDOFF_SPEF_NET_TOLERANCE := 0.1

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/oei_top_$(mode)_$(corner).lib))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/oei_top_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/oei_top_$(mode)_$(corner).sdc $(HANDOFF_DIR)/oei_top_$(mode)_$(corner)_model.sdc))
HANDOFF_SMALL := $(HANDOFF_DIR)/oei_top.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/oei_top_scan.json
HANDOFF_FILES := $(HANDOFF_SMALL) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/oei_top_scan_cells.txt \
	$(addprefix $(HANDOFF_DIR)/oei_top,.v .def .gds)

.PHONY: handoff-built handoff-check handoff-check-model handoff-check-abstract handoff-check-files handoff-check-sdc \
	handoff-test handoff-check-model-test handoff-check-abstract-test handoff-check-files-test handoff-check-sdc-test \
	handoff-views

$(HANDOFF_DIR)/%: private THREADS := $(HANDOFF_THREADS)

# the manifest is written on every call, since the run name is no file
handoff: $(HANDOFF_FILES) $(call content,scripts/handoff_manifest.py)
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: HANDOFF_RUN must name the layout run"; exit 1; }
	rm -f $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/oei_top_$(mode).sdc $(HANDOFF_DIR)/oei_top_$(mode)_model.sdc)
	python3 scripts/handoff_manifest.py --run $(HANDOFF_RUN) --layout $(HANDOFF_LAYOUT) --out $(HANDOFF_DIR)/manifest.json $(HANDOFF_FILES)

# layout files as they are
$(HANDOFF_DIR)/oei_top.v: $(HANDOFF_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/oei_top.def: $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/oei_top.gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode and corner at the block's boundary with the figures of sign-off's helper
# written in, and the same without driving cells for the models, in the top as sign-off times it
HANDOFF_BLOCK_INPUTS = $(call content,flow/oei_top/handoff_block.tcl) $(HANDOFF_DIR)/oei_top.v

# handoff_sdc MODE CORNER SUFFIX MODEL
define handoff_sdc
$(HANDOFF_DIR)/oei_top_$(1)_$(2)$(3).sdc: $(call content,flow/oei_top/handoff_sdc.tcl constraints/oei_top_$(1).sdc) \
  $(HANDOFF_BLOCK_INPUTS) $(HANDOFF_DIR)/oei_top_$(2).spef $(HANDOFF_TILE_VIEWS)/oei_tile_$(2).lib
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC_MODEL=$(4) HANDOFF_SDC_SOURCE=constraints/oei_top_$(1).sdc \
	  HANDOFF_SDC_SHA256=$$$$(sha256sum constraints/oei_top_$(1).sdc | cut -c1-64) \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_DIR)/oei_top.v HANDOFF_TOP_SPEF=$(HANDOFF_DIR)/oei_top_$(2).spef \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_VIEWS)/oei_tile_$(2).lib HANDOFF_SDC=$$@ \
	  $$(call run_pnr,flow/oei_top/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc_$(1)_$(2)$(3).log)
	$(if $(filter 1,$(4)),! grep -q '^[[:space:]]*set_driving_cell' $$@,grep -q '^[[:space:]]*set_driving_cell' $$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner),,0))\
  $(eval $(call handoff_sdc,$(mode),$(corner),_model,1))))

# abstract
$(HANDOFF_DIR)/oei_top.lef: $(call content,flow/oei_top/handoff_lef.tcl) $(HANDOFF_LAYOUT)/10_final.odb $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(@D)/logs
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_LEF=$@ $(call run_pnr,$(call src,$<),$(@D)/logs/abstract.log)

# parasitics of each corner, from the routed database
$(HANDOFF_DIR)/oei_top_%.spef: $(call content,flow/oei_top/handoff_spef.tcl) $(HANDOFF_LAYOUT)/10_final.odb $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(@D)/logs
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_SPEF=$@ $(call run_pnr,$(call src,$<),$(@D)/logs/spef_$*.log)

# timing models, one mode and corner a session, from both levels' netlists and parasitics
HANDOFF_FLAT_INPUTS = $(call content,flow/oei_top/handoff_flat.tcl) $(HANDOFF_DIR)/oei_top.v $(HANDOFF_TILE_VIEWS)/oei_tile.v

# handoff_model MODE
define handoff_model
$(HANDOFF_DIR)/oei_top_$(1)_%.lib: $(call content,flow/oei_top/handoff_model.tcl) $(HANDOFF_FLAT_INPUTS) \
  $(HANDOFF_DIR)/oei_top_%.spef $(HANDOFF_DIR)/oei_top_$(1)_%_model.sdc $(HANDOFF_TILE_VIEWS)/oei_tile_%.spef
	@mkdir -p $$(@D)/logs
	HANDOFF_CORNER=$$* HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_DIR)/oei_top_$(1)_$$*_model.sdc \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_DIR)/oei_top.v HANDOFF_TOP_SPEF=$(HANDOFF_DIR)/oei_top_$$*.spef \
	  HANDOFF_TILE_NETLIST=$(HANDOFF_TILE_VIEWS)/oei_tile.v HANDOFF_TILE_SPEF=$(HANDOFF_TILE_VIEWS)/oei_tile_$$*.spef \
	  HANDOFF_LIB=$$@ $$(call run_pnr,flow/oei_top/handoff_model.tcl,$$(@D)/logs/model_$(1)_$$*.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(mode))))

# scan chains, traced through the tiles' netlists
$(HANDOFF_DIR)/oei_top_scan.json $(HANDOFF_DIR)/oei_top_scan_cells.txt &: \
  $(call content,scripts/handoff_scan.py scripts/handoff_def.py scripts/scan_shift constraints/oei_top_shift.sdc) \
  $(HANDOFF_DIR)/oei_top.v $(HANDOFF_DIR)/oei_top.def $(HANDOFF_TILE_VIEWS)/oei_tile.v
	python3 scripts/handoff_scan.py --top $(HANDOFF_DIR)/oei_top.v --block $(HANDOFF_TILE_VIEWS)/oei_tile.v \
	  --def $(HANDOFF_DIR)/oei_top.def --shift-sdc constraints/oei_top_shift.sdc \
	  --json $(HANDOFF_DIR)/oei_top_scan.json --cells $(HANDOFF_DIR)/oei_top_scan_cells.txt

# the small views as built, which sign-off compares with the committed ones
handoff-built: $(HANDOFF_SMALL)

# the small views, copied to the committed views folder
handoff-views: $(HANDOFF_SMALL)
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_SMALL) $(HANDOFF_VIEWS)/

handoff-check: handoff-check-model handoff-check-abstract handoff-check-files handoff-check-sdc

handoff-test: handoff-check-model-test handoff-check-abstract-test handoff-check-files-test handoff-check-sdc-test

# model against flat timing of both levels, port by port, at SS and FF in both modes
handoff-check-model: $(foreach item,$(HANDOFF_CHECKED),$(HANDOFF_DIR)/checks/model_$(item).rpt)

# the model keeps no bound set from a port (the resets, and scan_en in shift) and times those
# ports by plain checks against their clocks, so the flat session does the same
$(HANDOFF_DIR)/checks/oei_top_%_ports.sdc: $(HANDOFF_DIR)/oei_top_%_model.sdc
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_max_delay .*-from \[get_ports' $< > $@

# handoff_ports MODE CORNER
define handoff_ports
$(HANDOFF_DIR)/checks/ports_$(1)_$(2).rpt: $(call content,flow/oei_top/handoff_ports.tcl) $(HANDOFF_FLAT_INPUTS) \
  $(HANDOFF_DIR)/oei_top_$(2).spef $(HANDOFF_DIR)/checks/oei_top_$(1)_$(2)_ports.sdc $(HANDOFF_TILE_VIEWS)/oei_tile.v \
  $(HANDOFF_TILE_VIEWS)/oei_tile_$(2).spef
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/checks/oei_top_$(1)_$(2)_ports.sdc HANDOFF_TOP_NETLIST=$(HANDOFF_DIR)/oei_top.v \
	  HANDOFF_TOP_SPEF=$(HANDOFF_DIR)/oei_top_$(2).spef HANDOFF_TILE_NETLIST=$(HANDOFF_TILE_VIEWS)/oei_tile.v \
	  HANDOFF_TILE_SPEF=$(HANDOFF_TILE_VIEWS)/oei_tile_$(2).spef HANDOFF_REPORT=$$@ \
	  $$(call run_pnr,flow/oei_top/handoff_ports.tcl,$(HANDOFF_DIR)/logs/ports_$(1)_$(2).log)
	test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(call handoff_ports,$(mode),$(corner)))))

$(HANDOFF_DIR)/checks/model_%.rpt: $(call content,scripts/handoff_model_check.py scripts/handoff_liberty.py) \
  $(HANDOFF_DIR)/oei_top_%.lib $(HANDOFF_DIR)/checks/ports_%.rpt
	python3 scripts/handoff_model_check.py --lib $(HANDOFF_DIR)/oei_top_$*.lib --flat $(HANDOFF_DIR)/checks/ports_$*.rpt \
	  --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_EXEMPT) --report $@.new
	mv $@.new $@

# a model whose hold at load_valid reads 20 ps too easy must fail, and so must one whose weakest
# output, load_ready (about 2.9 ps a fF at SS), loses its own capacitance of some 3.7 fF, which a
# timer adds to the external load
handoff-check-model-test: $(HANDOFF_DIR)/oei_top_func_slow.lib $(HANDOFF_DIR)/checks/ports_func_slow.rpt
	@mkdir -p $(HANDOFF_DIR)/tests
	python3 scripts/handoff_spoil.py lib $(HANDOFF_DIR)/oei_top_func_slow.lib $(HANDOFF_DIR)/tests/spoiled.lib --pin load_valid --shift 20
	if python3 scripts/handoff_model_check.py --lib $(HANDOFF_DIR)/tests/spoiled.lib --flat $(HANDOFF_DIR)/checks/ports_func_slow.rpt \
	  --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_EXEMPT) --report $(HANDOFF_DIR)/tests/model.rpt > $(HANDOFF_DIR)/tests/model.log 2>&1; then \
	  echo "the model check passed a spoiled model"; exit 1; fi
	grep "fault: hold load_valid" $(HANDOFF_DIR)/tests/model.rpt
	python3 scripts/handoff_spoil.py capacitance $(HANDOFF_DIR)/oei_top_func_slow.lib $(HANDOFF_DIR)/tests/spoiled_cap.lib --pin load_ready
	if python3 scripts/handoff_model_check.py --lib $(HANDOFF_DIR)/tests/spoiled_cap.lib --flat $(HANDOFF_DIR)/checks/ports_func_slow.rpt \
	  --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_EXEMPT) --report $(HANDOFF_DIR)/tests/model_cap.rpt > $(HANDOFF_DIR)/tests/model_cap.log 2>&1; then \
	  echo "the model check passed a model without load_ready's own capacitance"; exit 1; fi
	grep "fault: output_max load_ready" $(HANDOFF_DIR)/tests/model_cap.rpt

# abstract against the DEF and the netlist, and the views read by the stock tools
handoff-check-abstract: $(HANDOFF_DIR)/checks/abstract.rpt

$(HANDOFF_DIR)/checks/abstract.rpt: $(call content,scripts/handoff_lef_check.py scripts/handoff_def.py flow/oei_top/handoff_read.tcl) \
  $(HANDOFF_DIR)/oei_top.lef $(HANDOFF_DIR)/oei_top.def $(HANDOFF_DIR)/oei_top.v $(HANDOFF_LIBS)
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	python3 scripts/handoff_lef_check.py --lef $(HANDOFF_DIR)/oei_top.lef --def $(HANDOFF_DIR)/oei_top.def \
	  --netlist $(HANDOFF_DIR)/oei_top.v --clearance $(HANDOFF_CLEARANCE) --report $@.new
	rm -f $(HANDOFF_DIR)/logs/read.log
	for lib in $(HANDOFF_LIBS); do \
	  HANDOFF_LEF=$(HANDOFF_DIR)/oei_top.lef HANDOFF_LIB=$$lib $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) \
	    -exit flow/oei_top/handoff_read.tcl >> $(HANDOFF_DIR)/logs/read.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/read.log; exit 1; }; \
	done
	! grep -n -E '^\[(ERROR|WARNING)' $(HANDOFF_DIR)/logs/read.log
	grep -E '^(abstract|oei_top_)' $(HANDOFF_DIR)/logs/read.log | sort -u >> $@.new
	mv $@.new $@

# an abstract with one pin a track off and one layer left open must fail
handoff-check-abstract-test: $(HANDOFF_DIR)/oei_top.lef $(HANDOFF_DIR)/oei_top.def $(HANDOFF_DIR)/oei_top.v
	@mkdir -p $(HANDOFF_DIR)/tests
	python3 scripts/handoff_spoil.py lef $(HANDOFF_DIR)/oei_top.lef $(HANDOFF_DIR)/tests/spoiled.lef --pin load_valid --layer M5
	if python3 scripts/handoff_lef_check.py --lef $(HANDOFF_DIR)/tests/spoiled.lef --def $(HANDOFF_DIR)/oei_top.def \
	  --netlist $(HANDOFF_DIR)/oei_top.v --clearance $(HANDOFF_CLEARANCE) --report $(HANDOFF_DIR)/tests/abstract.rpt \
	  > $(HANDOFF_DIR)/tests/abstract.log 2>&1; then echo "the abstract check passed a spoiled abstract"; exit 1; fi
	grep "fault: pin load_valid" $(HANDOFF_DIR)/tests/abstract.rpt
	grep "fault: no obstruction on M5" $(HANDOFF_DIR)/tests/abstract.rpt

# package against what sign-off judged in its last whole run of the top
HANDOFF_FILES_CHECK = python3 scripts/handoff_files_check.py --config $(HANDOFF_CONFIG) --signoff $(HANDOFF_SIGNOFF) \
	--layout $(HANDOFF_LAYOUT) --block $(HANDOFF_TILE_VIEWS)/oei_tile.v --def $(HANDOFF_DIR)/oei_top.def \
	--gds $(HANDOFF_DIR)/oei_top.gds $(foreach sdc,$(HANDOFF_SDCS),--sdc $(sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/oei_top_$(corner).spef) \
	--spef-tolerance $(HANDOFF_SPEF_TOLERANCE) --spef-net-tolerance $(HANDOFF_SPEF_NET_TOLERANCE)

handoff-check-files: $(HANDOFF_DIR)/checks/files.rpt

$(HANDOFF_DIR)/checks/files.rpt: $(call content,scripts/handoff_files_check.py scripts/handoff_def.py $(HANDOFF_MODES:%=constraints/oei_top_%.sdc)) \
  $(HANDOFF_FILES) \
  $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(@D)
	$(HANDOFF_FILES_CHECK) --netlist $(HANDOFF_DIR)/oei_top.v --report $@.new
	mv $@.new $@

# a netlist with one buffer input moved to another net must fail, and so must an SDC whose first
# line names other constraints than those that sign-off judged
handoff-check-files-test: $(HANDOFF_FILES) $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(HANDOFF_DIR)/tests
	python3 scripts/handoff_spoil.py netlist $(HANDOFF_DIR)/oei_top.v $(HANDOFF_DIR)/tests/spoiled.v
	if $(HANDOFF_FILES_CHECK) --netlist $(HANDOFF_DIR)/tests/spoiled.v --report $(HANDOFF_DIR)/tests/files.rpt \
	  > $(HANDOFF_DIR)/tests/files.log 2>&1; then echo "the files check passed a spoiled netlist"; exit 1; fi
	grep "fault: netlist: .* differs from" $(HANDOFF_DIR)/tests/files.rpt
	grep "fault: netlist: .* wired otherwise" $(HANDOFF_DIR)/tests/files.rpt
	@mkdir -p $(HANDOFF_DIR)/tests/sdc
	sed '1s/sha256 [0-9a-f]*/sha256 $(subst x,0,xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx)/' $(HANDOFF_DIR)/oei_top_func_slow.sdc \
	  > $(HANDOFF_DIR)/tests/sdc/oei_top_func_slow.sdc
	if $(HANDOFF_FILES_CHECK) --sdc $(HANDOFF_DIR)/tests/sdc/oei_top_func_slow.sdc --netlist $(HANDOFF_DIR)/oei_top.v \
	  --report $(HANDOFF_DIR)/tests/files_sdc.rpt > $(HANDOFF_DIR)/tests/files_sdc.log 2>&1; then \
	  echo "the files check passed an SDC written from other constraints"; exit 1; fi
	grep "fault: sdc: oei_top_func_slow.sdc was written from another" $(HANDOFF_DIR)/tests/files_sdc.rpt

# each packaged SDC read alone against the committed one read with sign-off's helper, both in the
# top as sign-off times it at the file's corner
handoff-check-sdc: $(patsubst $(HANDOFF_DIR)/oei_top_%.sdc,$(HANDOFF_DIR)/checks/sdc_%.rpt,$(HANDOFF_SDCS))
	cat $^ | grep -E '^(pass|FAIL)'

$(HANDOFF_DIR)/checks/oei_top_%_committed_model.sdc: $(call content,constraints/oei_top_%.sdc)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(call src,$<) > $@

# handoff_sdc_slacks MODE CORNER KIND SDC ALONE
define handoff_sdc_slacks
$(HANDOFF_DIR)/checks/sdc_$(1)_$(2)$(3)_$(if $(filter 1,$(5)),alone,committed).slacks: $(call content,flow/oei_top/handoff_sdc_slacks.tcl) \
  $(HANDOFF_BLOCK_INPUTS) $(4) $(HANDOFF_DIR)/oei_top_$(2).spef $(HANDOFF_TILE_VIEWS)/oei_tile_$(2).lib
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_CORNER=$(2) HANDOFF_SDC=$(4) HANDOFF_SDC_ALONE=$(5) HANDOFF_REPORT=$$@ \
	  HANDOFF_TOP_NETLIST=$(HANDOFF_DIR)/oei_top.v HANDOFF_TOP_SPEF=$(HANDOFF_DIR)/oei_top_$(2).spef \
	  HANDOFF_TILE_LIB=$(HANDOFF_TILE_VIEWS)/oei_tile_$(2).lib \
	  $$(call run_pnr,flow/oei_top/handoff_sdc_slacks.tcl,$$(@:.slacks=.log))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_slacks,$(mode),$(corner),,constraints/oei_top_$(mode).sdc,0))\
  $(eval $(call handoff_sdc_slacks,$(mode),$(corner),_model,$(HANDOFF_DIR)/checks/oei_top_$(mode)_committed_model.sdc,0))\
  $(eval $(call handoff_sdc_slacks,$(mode),$(corner),,$(HANDOFF_DIR)/oei_top_$(mode)_$(corner).sdc,1))\
  $(eval $(call handoff_sdc_slacks,$(mode),$(corner),_model,$(HANDOFF_DIR)/oei_top_$(mode)_$(corner)_model.sdc,1))))

HANDOFF_SDC_CHECK = python3 scripts/handoff_sdc_check.py --tolerance $(HANDOFF_SDC_TOLERANCE)

$(HANDOFF_DIR)/checks/sdc_%.rpt: $(call content,scripts/handoff_sdc_check.py) $(HANDOFF_DIR)/oei_top_%.sdc \
  $(HANDOFF_DIR)/checks/sdc_%_alone.slacks $(HANDOFF_DIR)/checks/sdc_%_committed.slacks
	$(HANDOFF_SDC_CHECK) --sdc $(HANDOFF_DIR)/oei_top_$*.sdc --log $(HANDOFF_DIR)/checks/sdc_$*_alone.log \
	  --slacks $(HANDOFF_DIR)/checks/sdc_$*_alone.slacks --reference $(HANDOFF_DIR)/checks/sdc_$*_committed.slacks \
	  --report $@.new
	mv $@.new $@

# func at SS with the helper's source line kept, and with the load stream's input budget 5 ps
# tighter, must each fail
HANDOFF_SDC_SPOILED := sourced budget

$(HANDOFF_DIR)/tests/oei_top_sourced.sdc: $(HANDOFF_DIR)/oei_top_func_slow.sdc
	@mkdir -p $(@D)
	sed 's|^set_propagated_clock \[all_clocks\]$$|source /opt/signoff/sdc.tcl\n&|' $< > $@
	grep -q '^source /opt/signoff/sdc.tcl$$' $@

$(HANDOFF_DIR)/tests/oei_top_budget.sdc: $(HANDOFF_DIR)/oei_top_func_slow.sdc
	@mkdir -p $(@D)
	sed 's|-max 450 \[get_ports {load_valid|-max 455 [get_ports {load_valid|' $< > $@
	grep -q -- '-max 455 \[get_ports {load_valid' $@

$(foreach spoiled,$(HANDOFF_SDC_SPOILED),$(eval $(call handoff_sdc_slacks,test,slow,_$(spoiled),$(HANDOFF_DIR)/tests/oei_top_$(spoiled).sdc,1)))

handoff-check-sdc-test: $(foreach spoiled,$(HANDOFF_SDC_SPOILED),$(HANDOFF_DIR)/checks/sdc_test_slow_$(spoiled)_alone.slacks) \
  $(HANDOFF_DIR)/checks/sdc_func_slow_committed.slacks $(call content,scripts/handoff_sdc_check.py)
	for spoiled in $(HANDOFF_SDC_SPOILED); do \
	  if $(HANDOFF_SDC_CHECK) --sdc $(HANDOFF_DIR)/tests/oei_top_$$spoiled.sdc --log $(HANDOFF_DIR)/checks/sdc_test_slow_$${spoiled}_alone.log \
	    --slacks $(HANDOFF_DIR)/checks/sdc_test_slow_$${spoiled}_alone.slacks --reference $(HANDOFF_DIR)/checks/sdc_func_slow_committed.slacks \
	    --report $(HANDOFF_DIR)/tests/sdc_$$spoiled.rpt > $(HANDOFF_DIR)/tests/sdc_$$spoiled.log 2>&1; then \
	    echo "the SDC check passed $(HANDOFF_DIR)/tests/oei_top_$$spoiled.sdc"; exit 1; fi; \
	done
	grep "fault: oei_top_sourced.sdc line [0-9]* sources another file: source /opt/signoff/sdc.tcl" $(HANDOFF_DIR)/tests/sdc_sourced.rpt
	grep "fault: oei_top_sourced.sdc: the timer said: handoff sdc slacks: fault: .*the constraints source /opt/signoff/sdc.tcl" $(HANDOFF_DIR)/tests/sdc_sourced.rpt
	grep "fault: oei_top_budget.sdc: setup slack at load_valid is" $(HANDOFF_DIR)/tests/sdc_budget.rpt
