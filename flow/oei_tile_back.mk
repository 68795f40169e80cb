TILE_BACK := flow/oei_tile
TILE_BACK_INPUTS := $(TILE_FLOW_INPUTS) $(call content,$(TILE_BACK)/settings_back.tcl constraints/oei_tile_shift.sdc)
TILE_CORNERS := slow typical fast
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(addprefix $(KIT_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix $(KIT_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)

.PHONY: tile-cts tile-route tile-final tile-gds tile-views tile-views-commit

tile-cts: $(TILE_DIR)/6_cts.odb

tile-route: $(TILE_DIR)/8_detail_route.odb

tile-final: $(TILE_DIR)/9_final.odb

tile-gds: $(TILE_DIR)/final.gds

tile-views: $(addprefix $(TILE_VIEWS)/oei_tile,.lef .v .def .gds $(addsuffix .lib,$(addprefix _,$(TILE_CORNERS))))

$(TILE_DIR)/6_cts.odb: $(call content,$(TILE_BACK)/6_cts.tcl) $(TILE_DIR)/5_detail_place.odb $(TILE_BACK_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/6_cts.log)

$(TILE_DIR)/7_global_route.odb: $(call content,$(TILE_BACK)/7_global_route.tcl) $(TILE_DIR)/6_cts.odb $(TILE_BACK_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/7_global_route.log)

$(TILE_DIR)/8_detail_route.odb: $(call content,$(TILE_BACK)/8_detail_route.tcl) $(TILE_DIR)/7_global_route.odb $(TILE_BACK_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/8_detail_route.log)

# the final stage fails on any routing, antenna, wiring or slew fault it finds
$(TILE_DIR)/9_final.odb $(TILE_DIR)/final.def $(TILE_VIEWS)/oei_tile.v $(TILE_VIEWS)/oei_tile.def &: \
  $(call content,$(TILE_BACK)/9_final.tcl) $(TILE_DIR)/8_detail_route.odb $(TILE_BACK_INPUTS)
	$(call run_pnr,$(call src,$<),$(TILE_DIR)/9_final.log)

$(TILE_DIR)/final.gds $(TILE_VIEWS)/oei_tile.gds &: $(call content,$(TILE_BACK)/gds.py) $(TILE_DIR)/final.def
	$(PYTHON_EXE) $(call src,$<) --def $(TILE_DIR)/final.def --lyt $(KIT_DIR)/KLayout/asap7.lyt --top oei_tile \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --out $(TILE_DIR)/final.gds --out $(TILE_VIEWS)/oei_tile.gds > $(TILE_DIR)/gds.log 2>&1 || { cat $(TILE_DIR)/gds.log; exit 1; }

# one session a corner, the slow one also writing the abstract
$(TILE_VIEWS)/oei_tile_%.lib: $(call content,$(TILE_BACK)/10_views.tcl) $(TILE_DIR)/9_final.odb $(TILE_BACK_INPUTS)
	VIEW_CORNER=$* $(call run_pnr,$(call src,$<),$(TILE_DIR)/10_views_$*.log)

$(TILE_VIEWS)/oei_tile.lef: $(TILE_VIEWS)/oei_tile_slow.lib

# the views that the top's integrators take for a grade, committed beside the top's
TILE_VIEWS_COMMITTED := views/oei_tile$(GRADE_SUFFIX)

tile-views-commit: $(TILE_VIEWS)/oei_tile.lef $(addprefix $(TILE_VIEWS)/oei_tile_,$(addsuffix .lib,$(TILE_CORNERS)))
	mkdir -p $(TILE_VIEWS_COMMITTED)
	cp $^ $(TILE_VIEWS_COMMITTED)/
