# the ECO's top: the patch applied to a copy of the frozen tree, synthesized, and laid out as
# stages on the released top's routed database

ECO_PATCH := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/* model/*.py tests/*.py tests/cases/* doc/*.rst) design.json)
ECO_FLOW := flow/oei_top_eco
ECO_TOP_DIR := build/oei_top_eco
ECO_CONES := $(ECO_DIR)/cones.txt
ECO_START := $(TOP_DIR)/10_final.odb
ECO_STAGES := 1_patch 2_place 3_clock 4_route 5_repair
ECO_FLOW_INPUTS := $(call content,$(ECO_FLOW)/settings.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/stage.tcl \
	$(TOP_FLOW)/libraries.tcl $(TOP_SDC) $(TOP_SHIFT_SDC))
ECO_LEFS = $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeram7_256x256.lef \
	$(KIT_LEF)/fakeram_256x64.lef $(TOP_TILE_LEF)
# every new register and clock gate lies in the units that the patch extends
ECO_EXPECT := 'u_perf\..*' 'u_cdc_core\.done_perf.*' 'u_cdc_core\.u_perf.*' 'u_apb_regs\.perf.*' 'u_apb_regs\.u_perf.*' \
	'u_boys_server\.(lookup_age|age|u_age_gate|u_lookup_gate).*'
# output ports whose logic the patch changes: the read data and the error response
ECO_PORTS := 'apb_prdata.*' 'apb_pslverr'

.PHONY: eco-apply eco-synth eco-cones eco-place eco-route eco-final eco-gds eco-flat-timing eco-scan-shift \
	eco-handoff eco-handoff-built eco-handoff-views eco-handoff-check eco-handoff-test eco-image

eco-apply: $(ECO_APPLIED)

eco-synth: $(ECO_NETLIST)

eco-cones: $(ECO_CONES)

eco-place: $(ECO_TOP_DIR)/2_place.odb

eco-route: $(ECO_TOP_DIR)/4_route.odb

eco-final: $(ECO_TOP_DIR)/final.def

eco-gds: $(ECO_TOP_DIR)/final.gds

# the patch must apply to the frozen files exactly, without fuzz or offsets taken on trust
$(ECO_APPLIED): $(call content,$(ECO_PATCH) $(ECO_BASE_FILES) scripts/eco_design.py)
	@test -n "$(ECO_PATCH)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCH); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch || \
	    { echo "$$patch does not apply to the frozen tree"; exit 1; }; \
	done
	if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "the patch left rejects"; exit 1; fi
	python3 scripts/eco_design.py --tree $(ECO_SRC) --out $(ECO_DIR)/design.json
	sha256sum $$(python3 scripts/eco_design.py --tree $(ECO_SRC) --files) > $(ECO_RTL_SUM).new
	if cmp -s $(ECO_RTL_SUM).new $(ECO_RTL_SUM); then rm $(ECO_RTL_SUM).new; else mv $(ECO_RTL_SUM).new $(ECO_RTL_SUM); fi
	touch $@

# synthesis follows the patched RTL alone, not the bench or documents of the patch
$(ECO_RTL_SUM): $(ECO_APPLIED)
	@:

# cells and connections that the new registers and the changed ports need
$(ECO_CONES): $(call content,scripts/eco_cones.py) $(ECO_NETLIST) $(TOP_NETLIST)
	python3 $(call src,$<) --released $(TOP_NETLIST) --patched $(ECO_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --expect ,$(ECO_EXPECT)) $(addprefix --port ,$(ECO_PORTS)) --out $@ --report $(ECO_DIR)/cones.rpt

$(ECO_TOP_DIR)/%: private THREADS := $(TOP_THREADS)
$(ECO_TOP_DIR)/%: export OEI_TOP_DIR = $(ECO_TOP_DIR)
$(ECO_TOP_DIR)/%: export OEI_TOP_NETLIST = $(ECO_NETLIST)
$(ECO_TOP_DIR)/%: export OEI_TOP_SDC = $(TOP_SDC)
$(ECO_TOP_DIR)/%: export OEI_TOP_SHIFT_SDC = $(TOP_SHIFT_SDC)
$(ECO_TOP_DIR)/%: export OEI_TILE_LEF = $(TOP_TILE_LEF)
$(ECO_TOP_DIR)/%: export OEI_TILE_LIB = $(TOP_TILE_LIB)
$(ECO_TOP_DIR)/%: export OEI_ECO_START = $(ECO_START)
$(ECO_TOP_DIR)/%: export OEI_ECO_CONES = $(ECO_CONES)

$(ECO_TOP_DIR)/1_patch.odb: $(call content,$(ECO_FLOW)/patch.tcl $(TOP_FLOW)/scan.tcl) $(ECO_CONES) $(ECO_START) $(ECO_FLOW_INPUTS)
	@mkdir -p $(@D)/reports
	$(call run_pnr,$(call src,$<),$(ECO_TOP_DIR)/1_patch.log)

$(ECO_TOP_DIR)/2_place.odb: $(call content,$(ECO_FLOW)/place.tcl) $(ECO_TOP_DIR)/1_patch.odb $(ECO_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(ECO_TOP_DIR)/2_place.log)

$(ECO_TOP_DIR)/3_clock.odb: $(call content,$(ECO_FLOW)/clock.tcl $(TOP_FLOW)/scan.tcl) $(ECO_TOP_DIR)/2_place.odb $(ECO_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(ECO_TOP_DIR)/3_clock.log)

$(ECO_TOP_DIR)/4_route.odb: $(call content,$(ECO_FLOW)/route.tcl) $(ECO_TOP_DIR)/3_clock.odb $(ECO_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(ECO_TOP_DIR)/4_route.log)

$(ECO_TOP_DIR)/5_repair.odb: $(call content,$(ECO_FLOW)/repair.tcl) $(ECO_TOP_DIR)/4_route.odb $(ECO_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(ECO_TOP_DIR)/5_repair.log)

$(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef &: $(call content,$(ECO_FLOW)/final.tcl) $(ECO_TOP_DIR)/5_repair.odb $(ECO_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(ECO_TOP_DIR)/6_final.log)

$(ECO_TOP_DIR)/final.gds: $(call content,$(TOP_FLOW)/gds.py) $(ECO_TOP_DIR)/final.def $(TOP_TILE_GDS)
	python3 $(call src,$<) --def $(ECO_TOP_DIR)/final.def --top oei_top --lyt $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(TOP_KIT)/lef/fakeram7_256x256.lef --lef $(TOP_KIT)/lef/fakeram_256x64.lef \
	  --abstract fakeram7_256x256 --abstract fakeram_256x64 \
	  --lef $(TOP_TILE_LEF) --gds $(TOP_TILE_GDS) --out $@ > $(ECO_TOP_DIR)/gds.log 2>&1 || { cat $(ECO_TOP_DIR)/gds.log; rm -f $@; exit 1; }

# flat timing across both levels and the scan shift through every chain, as at the released top
ECO_FLAT_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(ECO_TOP_DIR)/reports/flat_$(corner)_$(mode).rpt))
eco-flat-timing: $(ECO_FLAT_REPORTS) $(ECO_FLAT_REPORTS:.rpt=.check)

eco-scan-shift: $(ECO_TOP_DIR)/reports/scan_shift.rpt

$(ECO_TOP_DIR)/reports/flat_%.rpt: $(call content,scripts/flat_timing.tcl) $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef $(TOP_TILE_NETLIST) $(call content,constraints/oei_top_func.sdc constraints/oei_top_shift.sdc)
	@mkdir -p $(@D)
	FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
	  FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/final.v FLAT_TOP_SPEF=$(ECO_TOP_DIR)/final.spef \
	  FLAT_TILE_NETLIST=$(TOP_TILE_NETLIST) FLAT_TILE_SPEF=$(call TOP_TILE_SPEF,$(word 1,$(subst _, ,$*))) \
	  $(call run_pnr,$(call src,$<),$(ECO_TOP_DIR)/flat_$*.log)
	test -s $@

$(ECO_TOP_DIR)/reports/flat_%.check: $(call content,scripts/flat_timing_check.py flow/oei_top.mk) $(ECO_TOP_DIR)/reports/flat_%.rpt
	$(TOP_FLAT_CHECK) --report $(ECO_TOP_DIR)/reports/flat_$*.rpt --corner $(word 1,$(subst _, ,$*)) --mode $(word 2,$(subst _, ,$*)) \
	  --out $@.new
	mv $@.new $@

$(ECO_TOP_DIR)/reports/scan_shift.rpt: $(call content,scripts/scan_shift) $(ECO_TOP_DIR)/final.v $(TOP_TILE_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/scan_shift --top $(ECO_TOP_DIR)/final.v --block $(TOP_TILE_NETLIST) \
	  --build $(ECO_TOP_DIR)/scan_shift --threads $(TOP_THREADS) > $(ECO_TOP_DIR)/scan_shift.log 2>&1 || { tail -5 $(ECO_TOP_DIR)/scan_shift.log; exit 1; }
	cp $(ECO_TOP_DIR)/scan_shift.log $@

# hand-off views of the ECO's top in their own folders, so that the released top's stay as they are
ECO_HANDOFF = HANDOFF_LAYOUT=$(ECO_TOP_DIR) HANDOFF_DIR=build/handoff_eco HANDOFF_VIEWS=views/oei_top_eco \
	HANDOFF_SIGNOFF=build/signoff/oei_top_eco HANDOFF_CONFIG=signoff/oei_top_eco.toml

eco-handoff-built eco-handoff-views eco-handoff-check eco-handoff-test:
	$(MAKE) $(ECO_HANDOFF) $(patsubst eco-%,%,$@)

eco-handoff:
	$(MAKE) $(ECO_HANDOFF) HANDOFF_RUN=$(HANDOFF_RUN) handoff

# the hand-off reads the routed database by the released top's name
$(ECO_TOP_DIR)/10_final.odb: $(ECO_TOP_DIR)/final.def
	cp $(ECO_TOP_DIR)/6_final.odb $@

# a picture of the west end with the ECO's cells highlighted, drawn by the open tools
eco-image: $(ECO_TOP_DIR)/final.def
	QT_QPA_PLATFORM=offscreen OEI_TILE_LEF=$(TOP_TILE_LEF) IMAGE_DEF=$(ECO_TOP_DIR)/final.def \
	  IMAGE_RELEASED=$(ECO_TOP_DIR)/released_cells.txt IMAGE_PNG=$(ECO_TOP_DIR)/reports/eco_west.png \
	  $(OPENROAD) -gui -no_init -threads $(TOP_THREADS) -exit $(ECO_FLOW)/image.tcl > $(ECO_TOP_DIR)/reports/image.log 2>&1 || { tail -5 $(ECO_TOP_DIR)/reports/image.log; exit 1; }

# a grade's top is the ECO's design at the grade's core period
ifneq ($(GRADE),)
ECO_GRADE_DESIGN := $(ECO_DIR)/design$(GRADE_SUFFIX).json

$(ECO_GRADE_DESIGN): $(ECO_APPLIED) $(call content,scripts/eco_design.py $(GRADE_SETTINGS))
	python3 scripts/eco_design.py --tree $(ECO_SRC) --period-ps $(OEI_CORE_PERIOD) --out $@
endif
