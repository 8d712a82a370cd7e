# Kit-update ECO
#
# make kit_update derives the updated kit into build/kit_update. make LEVEL=cpri_port eco takes the
# frozen routed database of a level to eco.odb, eco.def, eco.v, eco.spef and eco.gds beside it, and
# make LEVEL=cpri_port eco-views writes the partition's views from them for the top's ECO. make
# LEVEL=cpri_port eco-seeded runs the stage on a copy with banned cells seeded in.

.PHONY: kit_update eco eco-views eco-seeded

# share of a level's cells, fill and taps aside, that the ECO may add, remove, resize or move
ECO_CHANGE_LIMIT := 8

# updated kit
KIT_UPDATE := build/kit_update
KIT_UPDATE_FILES := $(KIT_UPDATE)/banned_cells.txt $(KIT_UPDATE)/layer_rc.tcl $(KIT_UPDATE)/rcx_patterns.rules
kit_update: $(KIT_UPDATE_FILES)
$(KIT_UPDATE_FILES) &: flow/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(KIT_UPDATE)
	@python3 flow/kit_update.py $(PLATFORM_DIR) $(KIT_UPDATE) > $(KIT_UPDATE)/kit_update.log 2>&1 \
	  || { cat $(KIT_UPDATE)/kit_update.log; exit 1; }; cat $(KIT_UPDATE)/kit_update.log

ifneq ($(LEVEL),)

# Setup repair aims at zero, because the 50 ps that the frozen flow kept is the kit update's own.
# Hold keeps the 10 ps of the specification and 5 ps more, which the partition's fast corner lost
# from the flow's extraction to sign-off's in run 11.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 15
export ECO_BANNED_CELLS = $(KIT_UPDATE)/banned_cells.txt
export ECO_LAYER_RC = $(KIT_UPDATE)/layer_rc.tcl
export ECO_RULES = $(KIT_UPDATE)/rcx_patterns.rules
eco_SETTINGS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN SLEW_MARGIN HOLD_BUFFER_PERCENT DPL_MAX_DISPLACEMENT CASE_PORTS \
  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT DETAIL_ROUTE_ITERATIONS FILL_CELLS

# The top's ECO reads the partition's ECO views and merges its ECO layout.
ifneq ($(PARTITION),)
ECO_BLOCK_VIEWS := build/$(PARTITION)/views_eco
ECO_BLOCK_LEFS := $(ECO_BLOCK_VIEWS)/$(PARTITION).lef
ECO_BLOCK_LIBS := $(ECO_BLOCK_VIEWS)/$(PARTITION)_slow.lib
ECO_BLOCK_FAST_LIBS := $(ECO_BLOCK_VIEWS)/$(PARTITION)_fast.lib
ECO_BLOCK_GDS := build/$(PARTITION)/eco.gds
endif
ECO_LIBS = $(KIT_LIBS) $(ECO_BLOCK_LIBS)
ECO_FAST_LIBS = $(call corner_libs,FF) $(ECO_BLOCK_FAST_LIBS)

# ECO stage on the frozen finish.odb, which it leaves as it is
ECO_OUTPUTS := $(B)/eco.odb $(B)/eco.def $(B)/eco.v $(B)/eco.spef
eco: $(ECO_OUTPUTS) $(B)/eco.gds $(B)/frozen.odb
$(B)/eco.stamp: $(B)/finish.odb flow/eco.tcl $(ECO_HOOK) $(KIT_UPDATE_FILES) $(LAYOUT_INPUTS) $(ECO_BLOCK_LEFS) \
  $(ECO_BLOCK_LIBS) $(ECO_BLOCK_FAST_LIBS) FORCE
	$(call stamp,$(eco_SETTINGS) $(LAYOUT_SETTINGS) ECO_LIBS ECO_FAST_LIBS)
$(ECO_OUTPUTS) &: $(B)/eco.stamp
	@export $(call layout_env,eco,$(B)/finish.odb) OUTPUT_DEF=$(B)/eco.def OUTPUT_NETLIST=$(B)/eco.v \
	  OUTPUT_SPEF=$(B)/eco.spef LIB_FILES="$(ECO_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" \
	  ADDITIONAL_LEFS="$(or $(ECO_BLOCK_LEFS),$(ADDITIONAL_LEFS))"; $(call run_layout,flow/eco.tcl,$(LOGS)/eco.log)
	@grep -h -e "^eco: " -e "^drc: " $(LOGS)/eco.log

# The frozen layout as a database beside its DEF, as the start that the ECO's sign-off compares the
# ECO's DEF with. Sign-off refuses a start that equals the final layout byte for byte, which is the case
# where the ECO changes nothing.
$(B)/frozen.odb: $(B)/finish.def flow/frozen_db.tcl
	@echo "[$(LEVEL)] frozen database"; export DEF_FILE=$(B)/finish.def OUTPUT_DB=$@; \
	  $(OPENROAD) -exit flow/frozen_db.tcl > $(LOGS)/frozen_db.log 2>&1 || { tail -20 $(LOGS)/frozen_db.log; exit 1; }

ECO_GDS_FILES = $(filter-out $(BLOCK_GDS),$(GDS_FILES)) $(ECO_BLOCK_GDS)
$(B)/eco_gds.stamp: $(B)/eco.def flow/merge_gds.py $(ECO_BLOCK_GDS) FORCE
	$(call stamp,ECO_GDS_FILES GDS_ALLOW_EMPTY TECH_LEF SC_LEFS ECO_BLOCK_LEFS ADDITIONAL_LEFS)
$(B)/eco.gds: $(B)/eco_gds.stamp
	@echo "[$(LEVEL)] eco gds"; export DEF_FILE=$(B)/eco.def OUTPUT_GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_FILES="$(ECO_GDS_FILES)" LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(or $(ECO_BLOCK_LEFS),$(ADDITIONAL_LEFS))" \
	  GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"; $(call run_gds_merge,flow/merge_gds.py,$(LOGS)/eco_gds.log)

# partition views of the ECO, one session for each corner as for the frozen views
ECO_VIEWS := $(B)/views_eco/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(B)/views_eco/$(LEVEL)_$(word 1,$(subst :, ,$(corner))).lib)
eco-views: $(ECO_VIEWS)
$(ECO_VIEWS) &: $(B)/eco.odb $(B)/eco.spef flow/views.tcl
	@mkdir -p $(B)/views_eco
	@grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(SDC_FILE) > $(B)/views_eco/$(LEVEL).sdc
	@$(foreach corner,$(VIEW_CORNERS),export SDC_FILE=$(B)/views_eco/$(LEVEL).sdc VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  LIB_FILES="$(call corner_libs,$(word 2,$(subst :, ,$(corner))))" VIEW_LEF=$(B)/views_eco/$(LEVEL).lef \
	  VIEW_LIB=$(B)/views_eco/$(LEVEL)_$(word 1,$(subst :, ,$(corner))).lib VIEW_SPEF=$(B)/eco.spef \
	  $(call layout_env,views,$(B)/eco.odb); \
	  $(call run_layout,flow/views.tcl,$(LOGS)/eco_views_$(word 1,$(subst :, ,$(corner))).log);)

# The ECO stage on a copy of the frozen database with banned cells seeded in must leave none of them,
# within the change limit.
ECO_SEEDED := $(B)/eco_seeded
eco-seeded: $(B)/finish.odb $(B)/finish.def $(KIT_UPDATE_FILES)
	@mkdir -p $(ECO_SEEDED)/reports
	@export $(call layout_env,eco_seed,$(B)/finish.odb) OUTPUT_DB=$(ECO_SEEDED)/seeded.odb; \
	  $(call run_layout,tests/cases/eco_seed.tcl,$(LOGS)/eco_seed.log); grep -h "^eco seed:" $(LOGS)/eco_seed.log
	@export $(call layout_env,eco,$(ECO_SEEDED)/seeded.odb) OUTPUT_DB=$(ECO_SEEDED)/eco.odb OUTPUT_DEF=$(ECO_SEEDED)/eco.def \
	  OUTPUT_NETLIST=$(ECO_SEEDED)/eco.v OUTPUT_SPEF=$(ECO_SEEDED)/eco.spef REPORTS_DIR=$(ECO_SEEDED)/reports \
	  LIB_FILES="$(ECO_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" ADDITIONAL_LEFS="$(or $(ECO_BLOCK_LEFS),$(ADDITIONAL_LEFS))"; \
	  $(call run_layout,flow/eco.tcl,$(LOGS)/eco_seeded.log); grep -h -e "^eco: " -e "^drc: " $(LOGS)/eco_seeded.log
	@echo "[$(LEVEL)] seeded ECO against the frozen layout"
	@$(call eco_check,$(B)/finish.def,$(ECO_SEEDED)/eco.def,$(LEVEL)) > $(ECO_SEEDED)/check.log 2>&1; status=$$?; \
	  $(call show_verdict,$$status,$(ECO_SEEDED)/check.log)

ifneq ($(PARTITION),)
$(ECO_BLOCK_VIEWS)/%:
	$(MAKE) LEVEL=$(PARTITION) eco eco-views
$(ECO_BLOCK_GDS):
	$(MAKE) LEVEL=$(PARTITION) eco
endif

endif
