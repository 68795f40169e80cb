TOP_FLOW := flow/oei_top
TOP_THREADS := 8
TOP_TILE_LEF ?= $(TILE_VIEWS)/oei_tile.lef
TOP_TILE_LIB ?= $(wildcard $(TILE_VIEWS)/oei_tile_slow.lib)
TOP_PNR_NETLIST ?= $(TOP_NETLIST)
TOP_SDC := constraints/oei_top_func.sdc
TOP_SHIFT_SDC := constraints/oei_top_shift.sdc
OPENROAD ?= openroad

TOP_TILE_GDS ?= $(TILE_DIR)/final.gds
TOP_TILE_NETLIST ?= $(TILE_VIEWS)/oei_tile.v
TOP_TILE_SPEF = $(TILE_VIEWS)/oei_tile_$(1).spef

TOP_STAGES := 1_floorplan 2_pins 3_grid 4_global_place 5_repair 6_detail_place 7_cts 8_global_route 9_detail_route 9_eco
TOP_ODB = $(TOP_DIR)/$(1).odb
TOP_FLOW_INPUTS := $(call content,$(TOP_FLOW)/settings.tcl $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/libraries.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(GRADE_SETTINGS))

.PHONY: top-floorplan top-grid top-ir top-ir-test top-place top-cts top-global-route top-route top-eco top-final top-gds \
	top-flat-timing top-flat-timing-test top-scan-shift top-scan-shift-test top-images clean-top

top-floorplan: $(call TOP_ODB,2_pins)

top-grid: $(call TOP_ODB,3_grid)

top-ir: $(TOP_DIR)/reports/ir_3_grid.rpt

top-place: $(call TOP_ODB,6_detail_place)

top-cts: $(call TOP_ODB,7_cts)

top-global-route: $(call TOP_ODB,8_global_route)

top-route: $(call TOP_ODB,9_detail_route)

top-eco: $(call TOP_ODB,9_eco)

top-final: $(TOP_DIR)/final.def

top-gds: $(TOP_DIR)/final.gds

# every session runs before any report is judged, and naming the reports here keeps make from
# deleting them as intermediate files
TOP_FLAT_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(TOP_DIR)/reports/flat_$(corner)_$(mode).rpt))
top-flat-timing: $(TOP_FLAT_REPORTS) $(TOP_FLAT_REPORTS:.rpt=.check)

top-scan-shift: $(TOP_DIR)/reports/scan_shift.rpt

# every stage reads its inputs by these names and pins its own thread count
$(TOP_DIR)/%: private THREADS := $(TOP_THREADS)
$(TOP_DIR)/%: export OEI_TOP_DIR = $(TOP_DIR)
$(TOP_DIR)/%: export OEI_TOP_NETLIST = $(TOP_PNR_NETLIST)
$(TOP_DIR)/%: export OEI_TOP_SDC = $(TOP_SDC)
$(TOP_DIR)/%: export OEI_TOP_SHIFT_SDC = $(TOP_SHIFT_SDC)
$(TOP_DIR)/%: export OEI_TILE_LEF = $(TOP_TILE_LEF)
$(TOP_DIR)/%: export OEI_TILE_LIB = $(TOP_TILE_LIB)

# the netlist counts by its content, so a synthesis that gives the same netlist again redoes no stage
$(call TOP_ODB,1_floorplan): $(call content,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan.tcl $(TOP_PNR_NETLIST)) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_FLOW_INPUTS)
	@mkdir -p $(@D)/reports
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/1_floorplan.log)

# the floorplan of the first synthesis pass, which the second pass reads (see the top's synthesis)
$(TOP_FLOORPLAN_DEF): private THREADS := $(TOP_THREADS)
$(TOP_FLOORPLAN_DEF): $(call content,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan.tcl) $(TOP_PRE_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_FLOW_INPUTS)
	@mkdir -p $(@D)/reports
	OEI_TOP_DIR=$(@D) OEI_TOP_NETLIST=$(TOP_PRE_NETLIST) OEI_TOP_SDC=$(TOP_SDC) OEI_TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  OEI_TILE_LEF=$(TOP_TILE_LEF) OEI_TILE_LIB=$(TOP_TILE_LIB) \
	  $(call run_pnr,$(call src,$<),$(@D)/1_floorplan.log)

$(call TOP_ODB,2_pins): $(call content,$(TOP_FLOW)/pins.tcl views/oei_top/oei_top.lef) $(call TOP_ODB,1_floorplan) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/2_pins.log)

$(call TOP_ODB,3_grid): $(call content,$(TOP_FLOW)/grid.tcl) $(call TOP_ODB,2_pins) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/3_grid.log)

$(TOP_DIR)/reports/ir_%.rpt: $(call content,$(TOP_FLOW)/ir.tcl) $(TOP_DIR)/%.odb $(TOP_FLOW_INPUTS)
	rm -f $@
	IR_STAGE=$* $(call run_pnr,$(call src,$<),$(TOP_DIR)/$*_ir.log)
	test -s $@

# with the limit set below the drop that the grid has, the check must fail
top-ir-test: $(call TOP_ODB,3_grid)
	if IR_STAGE=3_grid IR_LIMIT_PCT=0.5 THREADS=$(TOP_THREADS) OEI_TOP_DIR=$(TOP_DIR) OEI_TOP_NETLIST=$(TOP_PNR_NETLIST) \
	  OEI_TOP_SDC=$(TOP_SDC) OEI_TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) OEI_TILE_LEF=$(TOP_TILE_LEF) OEI_TILE_LIB=$(TOP_TILE_LIB) \
	  $(PNR) $(TOP_FLOW)/ir.tcl > $(TOP_DIR)/ir_test.log 2>&1; then echo "the drop check passed a 0.5% limit"; exit 1; fi
	grep "static drop over the top's share" $(TOP_DIR)/ir_test.log

$(call TOP_ODB,4_global_place): $(call content,$(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan.tcl) $(call TOP_ODB,3_grid) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/4_global_place.log)

$(call TOP_ODB,5_repair): $(call content,$(TOP_FLOW)/repair.tcl) $(call TOP_ODB,4_global_place) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/5_repair.log)

$(call TOP_ODB,6_detail_place): $(call content,$(TOP_FLOW)/detail_place.tcl) $(call TOP_ODB,5_repair) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/6_detail_place.log)

$(call TOP_ODB,7_cts): $(call content,$(TOP_FLOW)/cts.tcl) $(call TOP_ODB,6_detail_place) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/7_cts.log)

$(call TOP_ODB,8_global_route): $(call content,$(TOP_FLOW)/route.tcl) $(call TOP_ODB,7_cts) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/8_global_route.log)

$(call TOP_ODB,9_detail_route): $(call content,$(TOP_FLOW)/detail_route.tcl) $(call TOP_ODB,8_global_route) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/9_detail_route.log)

# scripted ECO on the routed database: test-enable buffers, slew and hold repair, changed nets routed again
$(call TOP_ODB,9_eco): $(call content,$(TOP_FLOW)/eco.tcl) $(call TOP_ODB,9_detail_route) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/9_eco.log)

# the final stage writes the DEF, netlist and extracted parasitics together
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(call content,$(TOP_FLOW)/final.tcl) $(call TOP_ODB,9_eco) $(TOP_FLOW_INPUTS)
	$(call run_pnr,$(call src,$<),$(TOP_DIR)/10_final.log)

# the fakeram macros have no drawn layout in the kit, so they stand as their LEF abstracts
TOP_KIT := $(FLOW_HOME)/platforms/asap7
$(TOP_DIR)/final.gds: $(call content,$(TOP_FLOW)/gds.py) $(TOP_DIR)/final.def $(TOP_TILE_GDS)
	python3 $(call src,$<) --def $(TOP_DIR)/final.def --top oei_top --lyt $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --lef $(TOP_KIT)/lef/fakeram7_256x256.lef --lef $(TOP_KIT)/lef/fakeram_256x64.lef \
	  --abstract fakeram7_256x256 --abstract fakeram_256x64 \
	  --lef $(TOP_TILE_LEF) --gds $(TOP_TILE_GDS) --out $@ > $(TOP_DIR)/gds.log 2>&1 || { cat $(TOP_DIR)/gds.log; rm -f $@; exit 1; }

# flat timing across both levels, one corner and mode a session
$(TOP_DIR)/reports/flat_%.rpt: $(call content,scripts/flat_timing.tcl) $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_TILE_NETLIST) $(call content,constraints/oei_top_func.sdc constraints/oei_top_shift.sdc)
	@mkdir -p $(@D)
	FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
	  FLAT_TOP_NETLIST=$(TOP_DIR)/final.v FLAT_TOP_SPEF=$(TOP_DIR)/final.spef \
	  FLAT_TILE_NETLIST=$(TOP_TILE_NETLIST) FLAT_TILE_SPEF=$(call TOP_TILE_SPEF,$(word 1,$(subst _, ,$*))) \
	  $(call run_pnr,$(call src,$<),$(TOP_DIR)/flat_$*.log)
	test -s $@

# the specification's limits on clk through the hierarchy: the latest arrival at any register of
# either level, and the skew of each clock over all of its registers
TOP_SPEC_INSERTION_PS := 595
TOP_SPEC_SKEW_PS := 100
TOP_FLAT_CHECK = python3 scripts/flat_timing_check.py --insertion-ps $(TOP_SPEC_INSERTION_PS) --skew-ps $(TOP_SPEC_SKEW_PS)

# each report is judged into a file of its own, so that a miss leaves the session's report in place
$(TOP_DIR)/reports/flat_%.check: $(call content,scripts/flat_timing_check.py flow/oei_top.mk) $(TOP_DIR)/reports/flat_%.rpt
	$(TOP_FLAT_CHECK) --report $(TOP_DIR)/reports/flat_$*.rpt --corner $(word 1,$(subst _, ,$*)) --mode $(word 2,$(subst _, ,$*)) \
	  --out $@.new
	mv $@.new $@

# a good report, written here, must pass, and each copy of it with one figure past its limit, a
# section left out or a figure the timer could not give must fail
TOP_FLAT_TEST ?= $(TOP_DIR)/tests/flat_timing
TOP_FLAT_SAMPLE := 'corner slow' 'mode func' 'unannotated_nets 0' 'unloaded_drivers 20' \
	'acc_loop g_tile[0].u_tile setup_ps 31.0 registers 2048' 'acc_loop g_tile[1].u_tile setup_ps 33.2 registers 2048' \
	'clock top clk registers 5112 latency_ps 528.4 586.8 skew_ps 58.4' \
	'clock top apb_clk registers 356 latency_ps 103.6 110.4 skew_ps 6.8' \
	'clock g_tile[0].u_tile clk registers 2310 latency_ps 541.2 580.3 skew_ps 39.1' \
	'clock g_tile[1].u_tile clk registers 2310 latency_ps 539.8 578.6 skew_ps 38.8' \
	'clock_tap col2 registers 2980 latency_ps 531.0 586.8 skew_ps 55.8' \
	'clock_tap mid registers 2132 latency_ps 528.4 575.1 skew_ps 46.7' \
	'clock all clk registers 9732 latency_ps 528.4 586.8 skew_ps 58.4' \
	'clock all apb_clk registers 356 latency_ps 103.6 110.4 skew_ps 6.8' \
	'worst setup_ps 28.0' 'worst hold_ps 33.6'

# top_flat_spoil NAME SED_EXPRESSIONS FAULT
define top_flat_spoil
sed $(2) $(TOP_FLAT_TEST)/good.rpt > $(TOP_FLAT_TEST)/$(1).rpt
if $(TOP_FLAT_CHECK) --report $(TOP_FLAT_TEST)/$(1).rpt --out $(TOP_FLAT_TEST)/$(1).check > $(TOP_FLAT_TEST)/$(1).log 2>&1; then \
  echo "the flat timing check passed the report $(1)"; exit 1; fi
grep $(3) $(TOP_FLAT_TEST)/$(1).log
endef

top-flat-timing-test:
	@mkdir -p $(TOP_FLAT_TEST)
	printf '%s\n' $(TOP_FLAT_SAMPLE) > $(TOP_FLAT_TEST)/good.rpt
	$(TOP_FLAT_CHECK) --report $(TOP_FLAT_TEST)/good.rpt --corner slow --mode func --out $(TOP_FLAT_TEST)/good.check
	$(call top_flat_spoil,loop_zero,-e 's/setup_ps 33.2 /setup_ps 0.0 /',"fault: accumulator loop of g_tile\[1\].u_tile: setup +0.0 ps")
	$(call top_flat_spoil,loop_missing,-e '/^acc_loop g_tile\[1\]/d',"fault: tile g_tile\[1\].u_tile has a clock line but no accumulator loop")
	$(call top_flat_spoil,late_clock,-e 's/ 586.8 skew_ps 58.4/ 595.1 skew_ps 66.7/',"fault: clk reaches a register of top at 595.1 ps")
	$(call top_flat_spoil,clock_skew_fast,-e 's/^corner slow/corner fast/' -e 's/ 528.4 586.8 skew_ps 58.4/ 486.0 586.8 skew_ps 100.8/',"fault: clk skew 100.8 ps")
	$(call top_flat_spoil,apb_clock_skew,-e 's/ 103.6 110.4 skew_ps 6.8/ 103.6 204.0 skew_ps 100.4/',"fault: apb_clk skew 100.4 ps")
	$(call top_flat_spoil,setup,-e 's/^worst setup_ps 28.0/worst setup_ps -0.1/',"fault: worst setup -0.1 ps")
	$(call top_flat_spoil,hold,-e 's/^worst hold_ps 33.6/worst hold_ps -0.1/',"fault: worst hold -0.1 ps")
	$(call top_flat_spoil,unannotated,-e 's/^unannotated_nets 0/unannotated_nets 3/',"fault: 3 nets carry no parasitics")
	$(call top_flat_spoil,no_hold,-e '/^worst hold_ps/d',"fault: .*section 'worst hold_ps' is missing")
	$(call top_flat_spoil,no_number,-e 's/setup_ps 31.0 /setup_ps Inf /',"fault: .*cannot read 'acc_loop g_tile\[0\].u_tile setup_ps Inf")
	@echo "the flat timing check passed the good report and failed on all ten spoiled ones"

# every chain of the routed netlist shifts its pattern through the tiles' netlists
$(TOP_DIR)/reports/scan_shift.rpt: $(call content,scripts/scan_shift) $(TOP_DIR)/final.v $(TOP_TILE_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/scan_shift --top $(TOP_DIR)/final.v --block $(TOP_TILE_NETLIST) \
	  --build $(TOP_DIR)/scan_shift --threads $(TOP_THREADS) > $(TOP_DIR)/scan_shift.log 2>&1 || { tail -5 $(TOP_DIR)/scan_shift.log; exit 1; }
	cp $(TOP_DIR)/scan_shift.log $@

# a flop whose scan enable is tied low breaks its chain, and the shift must then fail
top-scan-shift-test: $(TOP_DIR)/final.v $(TOP_TILE_NETLIST)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  flop = re.search(r"SDFH\w+ [^;]*?\.SE\(([^)]*)\)", text); \
	  open(sys.argv[2], "w").write(text[:flop.start(1)] + "1\x27b0" + text[flop.end(1):])' \
	  $(TOP_DIR)/final.v $(TOP_DIR)/broken_chain.v
	if python3 scripts/scan_shift --top $(TOP_DIR)/broken_chain.v --block $(TOP_TILE_NETLIST) \
	  --build $(TOP_DIR)/scan_shift_broken --threads $(TOP_THREADS) > $(TOP_DIR)/scan_shift_broken.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	grep "chains failed" $(TOP_DIR)/scan_shift_broken.log

# pictures come from each stage's DEF, drawn by the open tools
top-images:
	for stage in $(TOP_STAGES); do \
	  test -s $(TOP_DIR)/$$stage.def || continue; \
	  QT_QPA_PLATFORM=offscreen OEI_TILE_LEF=$(TOP_TILE_LEF) IMAGE_DEF=$(TOP_DIR)/$$stage.def \
	    IMAGE_PNG=$(TOP_DIR)/reports/$$stage $(OPENROAD) -no_init -threads $(TOP_THREADS) -exit \
	    $(TOP_FLOW)/image.tcl > $(TOP_DIR)/reports/$$stage.image.log 2>&1 || exit 1; \
	  test -s $(TOP_DIR)/reports/$$stage.png || exit 1; \
	done

clean-top:
	rm -rf $(TOP_DIR)_pre $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.log $(TOP_DIR)/reports $(TOP_DIR)/final.* $(TOP_DIR)/scan_shift
