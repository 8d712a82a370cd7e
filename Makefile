# Diaspore-CPRI build

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLACE_SITE := asap7sc7p5t
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# libraries of a corner (SS, TT or FF): LVT and RVT flip-flops, logic in LVT, RVT and SLVT, SRAMs last
corner_libs = $(foreach vt,LVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
KIT_LIBS := $(call corner_libs,SS)
export LIB_FILES = $(KIT_LIBS) $(BLOCK_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(BLOCK_FAST_LIBS)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_64x28.lef
export ADDITIONAL_LEFS = $(BLOCK_LEFS)

# Flip-flops without a scan twin, falling-edge flip-flops, latches, clock gates and the weakest (xp33)
# cells stay out of every step. SLVT flip-flops are left out by reading no SLVT sequential library.
# Scan flip-flops come in at the scan swap, after synthesis.
export DONT_USE_CELLS := *xp33_* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL*
export SYNTH_DONT_USE := SDFH*

export NUM_CORES := 4
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

STAGES := synth floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route finish

.PHONY: all ci signoff $(STAGES) close gds image views early-views equivalence early check check-faults FORCE
FORCE:

# Build every level, partition first. One level goes up to a stage with, for example,
# make LEVEL=cpri_port global_place.
all:
	$(MAKE) LEVEL=cpri_port gds views image image-units
	$(MAKE) LEVEL=cpri_engine gds image image-units

# make signoff builds both levels to GDS, partition first, runs the sign-off of each level, then the
# kit-update ECO of each level and its sign-off, and the project's own checks on the placed and the
# routed layouts and on the ECO. The steps below run side by side where their inputs allow, with one
# sign-off of the top at a time: each holds about 20 GB while it times the top. The top's sign-off
# waits for the partition's, whose verdict its levels check reads. Every step runs even where one
# before it failed: a step's output goes to build/signoff_steps/STEP.log, a failed step is listed in
# build/signoff_steps/failed, and the target fails if any step failed or any sign-off run was not
# SIGNOFF PASS.
LEVELS := cpri_port cpri_engine
STEPS := build/signoff_steps
SIGNOFF_STEPS := build-port build-top signoff-port signoff-top eco-port eco-top signoff-port-eco signoff-top-eco \
  check-port check-top checks checks-final check-eco
# cores of each sign-off run: the partition's runs beside the top's layout, the top's alone
SIGNOFF_JOBS_cpri_port := 10
SIGNOFF_JOBS_cpri_port_eco := 4
SIGNOFF_JOBS_cpri_engine := 8
SIGNOFF_JOBS_cpri_engine_eco := 12

signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	@$(MAKE) --no-print-directory -j 8 $(addprefix step-,$(SIGNOFF_STEPS)) || echo make >> $(STEPS)/failed
	@echo "[signoff] verdicts:"; for log in $(STEPS)/signoff-*.log; do \
	  echo "  $$(basename $$log .log): $$(grep -h '^SIGNOFF ' $$log || echo 'no verdict')"; done
	@if [ -s $(STEPS)/failed ]; then echo "[signoff] failed: $$(tr '\n' ' ' < $(STEPS)/failed)"; exit 1; fi
	@if grep -L '^SIGNOFF PASS' $(STEPS)/signoff-*.log | grep -q .; then \
	  echo "[signoff] every step ran and every check passed, but not every level is signed off"; exit 1; fi
	@echo "[signoff] every level signed off and checked"

# step NAME COMMAND: run COMMAND into the step's log, and list the step as failed where it fails
define step
@echo "[signoff] $(1) started at $$(date +%H:%M:%S)"
@if { $(2); } > $(STEPS)/$(1).log 2>&1; then echo "[signoff] $(1) done at $$(date +%H:%M:%S)"; \
  else echo $(1) >> $(STEPS)/failed; echo "[signoff] $(1) FAILED at $$(date +%H:%M:%S), see $(STEPS)/$(1).log"; fi
@grep -h '^SIGNOFF ' $(STEPS)/$(1).log || true
endef
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1))

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))
step-build-port:
	$(call step,build-port,$(MAKE) LEVEL=cpri_port gds views image image-units)
step-build-top: step-build-port
	$(call step,build-top,$(MAKE) LEVEL=cpri_engine gds image image-units)
step-signoff-port: step-build-port
	$(call step,signoff-port,$(call signoff_run,cpri_port))
step-signoff-top: step-build-top step-signoff-port
	$(call step,signoff-top,$(call signoff_run,cpri_engine))
step-eco-port: step-build-port
	$(call step,eco-port,$(MAKE) LEVEL=cpri_port eco eco-views)
step-eco-top: step-build-top step-eco-port
	$(call step,eco-top,$(MAKE) LEVEL=cpri_engine eco)
step-signoff-port-eco: step-eco-port step-signoff-port
	$(call step,signoff-port-eco,$(call signoff_run,cpri_port_eco))
step-signoff-top-eco: step-eco-top step-signoff-port-eco step-signoff-top
	$(call step,signoff-top-eco,$(call signoff_run,cpri_engine_eco))
step-check-port: step-build-port
	$(call step,check-port,$(MAKE) LEVEL=cpri_port check)
step-check-top: step-build-top
	$(call step,check-top,$(MAKE) LEVEL=cpri_engine check)
step-checks: step-build-top
	$(call step,checks,$(MAKE) checks)
step-checks-final: step-signoff-port step-signoff-top
	$(call step,checks-final,$(MAKE) checks-final)
step-check-eco: step-eco-top
	$(call step,check-eco,$(MAKE) check-eco)

# The landing checks: bench and mutants, the partition placed and proved against the RTL, both
# levels' constraints held to the limits, and the floorplan and own checks on their damaged cases. The
# mutants run beside the rest, and the partition is not routed.
ci:
	bash scripts/ci.sh

# open tools for the GDS merge, pictures and checks
OPENROAD ?= openroad
KLAYOUT ?= klayout
define run_gds_merge
$(KLAYOUT) -zz -r $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; grep -h "^gds:" $(2) || true
endef
define run_image
QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

ifneq ($(LEVEL),)
include flow/$(LEVEL).mk
B := build/$(LEVEL)
LOGS := $(B)/logs
export REPORTS_DIR := $(B)/reports
export RESULTS_DIR := $(B)

# Rewrite a stamp only when the hash of its inputs or settings changes, so that a stage is redone
# for new content and never for a new date.
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS_DIR)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# stage environment: STAGE INPUT_DB, with a DEF and a netlist where other tools read them
layout_env = STAGE=$(1) INPUT_DB=$(2) OUTPUT_DB=$(B)/$(1).odb \
  OUTPUT_DEF=$(if $(filter $(1),$(DEF_STAGES)),$(B)/$(1).def) \
  OUTPUT_NETLIST=$(if $(filter $(1),$(NETLIST_STAGES)),$(B)/$(1).v)
DEF_STAGES := floorplan scan_stitch detail_place detail_route
NETLIST_STAGES := scan_stitch detail_place
# Stages after the clock tree repair hold, so they time the fast corner too.
CORNER_STAGES := cts global_route detail_route finish
layout_env += $(if $(filter $(1),$(CORNER_STAGES)),FAST_LIB_FILES="$(FAST_LIBS)")

synth_SETTINGS := DESIGN_NAME SYNTH_EFFORT SYNTH_BLACKBOXES DONT_USE_CELLS SYNTH_DONT_USE LIB_FILES TECH_LEF SC_LEFS
floorplan_SETTINGS := SCAN_GROWTH REPAIR_GROWTH TAP_SHARE CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO \
  MACRO_ORIENTATIONS PIN_LAYER_H PIN_LAYER_V TAP_CELL_NAME TAP_DISTANCE MIN_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER $(PLAN_SETTINGS)
pdn_SETTINGS := PDN_PIN_LAYER PDN_TOP_LAYER PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_BLOCKS MACRO_HALO \
  PDN_DENSE_MACROS PDN_DENSE_M5_PITCH
scan_swap_SETTINGS := SCAN_ENABLE
global_place_SETTINGS := PLACE_DENSITY
scan_stitch_SETTINGS := SCAN_CHAINS
detail_place_SETTINGS := DPL_MAX_DISPLACEMENT SETUP_SLACK_MARGIN PORT_BUFFER CASE_PORTS
REPAIR_SETTINGS := DPL_MAX_DISPLACEMENT TIMING_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT FAST_LIBS
cts_SETTINGS := CTS_CLOCK_PORTS CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW SRAM_CLOCK_PIN \
  CTS_BALANCE_CLOCKS CTS_BALANCE_BUFFER CTS_BALANCE_STEP \
  SRAM_ADDRESS_PINS SRAM_CLOCK_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SLEW_MARGIN $(REPAIR_SETTINGS)
global_route_SETTINGS := MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT SLEW_MARGIN \
  CASE_PORTS $(REPAIR_SETTINGS)
detail_route_SETTINGS := MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS DETAIL_ROUTE_ITERATIONS FAST_LIBS
finish_SETTINGS := FAST_LIBS
LAYOUT_SETTINGS := DONT_USE_CELLS LIB_FILES TECH_LEF SC_LEFS ADDITIONAL_LEFS NUM_CORES
LAYOUT_INPUTS := flow/common.tcl $(SDC_FILE) $(wildcard $(FLOW_HOOKS)/*.tcl) $(BLOCK_LEFS) $(BLOCK_LIBS)

synth: $(B)/1_synth.v
floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route finish: %: $(B)/%.odb

# synthesis
$(B)/synth.stamp: $(VERILOG_FILES) tools/synth.tcl $(SDC_FILE) FORCE
	$(call stamp,$(synth_SETTINGS))
# Partitions stay black boxes without timing here, so the top's synthesis does not wait for their layout.
$(B)/1_synth.v: $(B)/synth.stamp
	@export LIB_FILES="$(KIT_LIBS)"; $(call run_synthesis,$(LOGS)/synth.log)

# One unit alone for a size budget, with only its clocks constrained, for example
# make LEVEL=cpri_engine unit UNIT=axc_ctx UNIT_CLOCKS="clk 1000" UNIT_PARAMETERS=NUM_AXC=24
.PHONY: unit
unit:
	@mkdir -p $(B)/unit/$(UNIT)
	@export LIB_FILES="$(KIT_LIBS)" UNIT=$(UNIT) UNIT_DIR=$(B)/unit/$(UNIT) UNIT_CLOCKS="$(UNIT_CLOCKS)" \
	  UNIT_PARAMETERS="$(UNIT_PARAMETERS)" UNIT_BOXES="$(UNIT_BOXES)" UNIT_KEEP="$(UNIT_KEEP)"; \
	  $(call run_unit_synthesis,$(B)/unit/$(UNIT)/synth.log)

# layout stages, each from the database of the one before
$(B)/floorplan.stamp: $(B)/1_synth.v flow/floorplan.tcl flow/plan/$(LEVEL).tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(floorplan_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/floorplan.odb: $(B)/floorplan.stamp
	@export NETLIST=$(B)/1_synth.v $(call layout_env,floorplan,); $(call run_layout,flow/floorplan.tcl,$(LOGS)/floorplan.log)

$(B)/pdn.stamp: $(B)/floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(pdn_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/pdn.odb: $(B)/pdn.stamp
	@export $(call layout_env,pdn,$(B)/floorplan.odb); $(call run_layout,flow/pdn.tcl,$(LOGS)/pdn.log)

$(B)/scan_swap.stamp: $(B)/pdn.odb flow/scan_swap.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(scan_swap_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/scan_swap.odb: $(B)/scan_swap.stamp
	@export $(call layout_env,scan_swap,$(B)/pdn.odb); $(call run_layout,flow/scan_swap.tcl,$(LOGS)/scan_swap.log)

$(B)/global_place.stamp: $(B)/scan_swap.odb flow/global_place.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(global_place_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/global_place.odb: $(B)/global_place.stamp
	@export $(call layout_env,global_place,$(B)/scan_swap.odb); $(call run_layout,flow/global_place.tcl,$(LOGS)/global_place.log)

$(B)/scan_stitch.stamp: $(B)/global_place.odb flow/scan_stitch.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(scan_stitch_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/scan_stitch.odb: $(B)/scan_stitch.stamp
	@export $(call layout_env,scan_stitch,$(B)/global_place.odb); $(call run_layout,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log)

$(B)/detail_place.stamp: $(B)/scan_stitch.odb flow/detail_place.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(detail_place_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/detail_place.odb: $(B)/detail_place.stamp
	@export $(call layout_env,detail_place,$(B)/scan_stitch.odb); $(call run_layout,flow/detail_place.tcl,$(LOGS)/detail_place.log)

$(B)/cts.stamp: $(B)/detail_place.odb flow/cts.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(cts_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/cts.odb: $(B)/cts.stamp
	@export $(call layout_env,cts,$(B)/detail_place.odb); $(call run_layout,flow/cts.tcl,$(LOGS)/cts.log)

$(B)/global_route.stamp: $(B)/cts.odb flow/global_route.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(global_route_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/global_route.odb: $(B)/global_route.stamp
	@export $(call layout_env,global_route,$(B)/cts.odb); $(call run_layout,flow/global_route.tcl,$(LOGS)/global_route.log)

$(B)/detail_route.stamp: $(B)/global_route.odb flow/detail_route.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(detail_route_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/detail_route.odb: $(B)/detail_route.stamp
	@export $(call layout_env,detail_route,$(B)/global_route.odb); $(call run_layout,flow/detail_route.tcl,$(LOGS)/detail_route.log)

# Closing pass on the routed database, where a level sets CLOSE_SETUP_MARGIN: the ECO script, on the
# kit's own RC and with nothing banned, repairs the last paths under the margins on the extracted
# layout, sizing first, with every other cell held in place, and routes what it changed.
ifneq ($(CLOSE_SETUP_MARGIN),)
ROUTED_STAGE_DB := $(B)/close.odb
close_SETTINGS := CLOSE_SETUP_MARGIN HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT SLEW_MARGIN DPL_MAX_DISPLACEMENT CASE_PORTS \
  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT DETAIL_ROUTE_ITERATIONS FILL_CELLS FAST_LIBS
$(B)/close.stamp: $(B)/detail_route.odb flow/eco.tcl $(ECO_HOOK) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(close_SETTINGS) $(LAYOUT_SETTINGS))
$(B)/close.odb: $(B)/close.stamp
	@export $(call layout_env,close,$(B)/detail_route.odb) FAST_LIB_FILES="$(FAST_LIBS)" ECO_NAME=close \
	  OUTPUT_SPEF=$(REPORTS_DIR)/close.spef ECO_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(HOLD_SLACK_MARGIN) \
	  ECO_BANNED_CELLS= ECO_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RULES=$(PLATFORM_DIR)/rcx_patterns.rules; \
	  $(call run_layout,flow/eco.tcl,$(LOGS)/close.log)
	@grep -h -e "^close: " -e "^drc: " $(LOGS)/close.log
else
ROUTED_STAGE_DB := $(B)/detail_route.odb
endif
close: $(ROUTED_STAGE_DB)

# final database, DEF, netlist and parasitics
FINAL := $(B)/finish.odb $(B)/finish.def $(B)/finish.v $(B)/finish.spef
$(B)/finish.stamp: $(ROUTED_STAGE_DB) flow/finish.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(finish_SETTINGS) $(LAYOUT_SETTINGS))
$(FINAL) &: $(B)/finish.stamp
	@export $(call layout_env,finish,$(ROUTED_STAGE_DB)) OUTPUT_DEF=$(B)/finish.def OUTPUT_NETLIST=$(B)/finish.v \
	  OUTPUT_SPEF=$(B)/finish.spef; $(call run_layout,flow/finish.tcl,$(LOGS)/finish.log)

# GDS: the routed DEF with the kit's cell layouts and, at the top, the partition's GDS merged in. The
# SRAM macros of the kit have no layout and stay as their LEF outlines.
gds: $(B)/finish.gds
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(BLOCK_GDS)
$(B)/gds.stamp: $(B)/finish.def flow/merge_gds.py $(BLOCK_GDS) FORCE
	$(call stamp,GDS_FILES GDS_ALLOW_EMPTY TECH_LEF SC_LEFS ADDITIONAL_LEFS)
$(B)/finish.gds: $(B)/gds.stamp
	@echo "[$(LEVEL)] gds"; export DEF_FILE=$(B)/finish.def OUTPUT_GDS=$@ LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_FILES="$(GDS_FILES)" LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(ADDITIONAL_LEFS)" GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"; \
	  $(call run_gds_merge,flow/merge_gds.py,$(LOGS)/gds.log)

# layout picture for the documents
image: $(B)/$(LEVEL).png
$(B)/$(LEVEL).png: $(B)/finish.def flow/image.tcl
	@echo "[$(LEVEL)] image"; export DEF_FILE=$(B)/finish.def IMAGE=$@ IMAGE_WIDTH=600; \
	  $(call run_image,flow/image.tcl,$(LOGS)/image.log)

# unit picture: cells coloured by the RTL unit they belong to, macros outlined and named
.PHONY: image-units
UNITS_IMAGE_WIDTH = $(if $(filter cpri_port,$(LEVEL)),500,900)
image-units: $(B)/$(LEVEL)_units.png
$(B)/$(LEVEL)_units.png: $(B)/finish.def flow/image_units.py
	@echo "[$(LEVEL)] image-units"; export DEF_FILE=$(B)/finish.def IMAGE=$@ IMAGE_WIDTH=$(UNITS_IMAGE_WIDTH) \
	  LEF_FILES="$(TECH_LEF) $(SC_LEFS) $(ADDITIONAL_LEFS)"; \
	  $(KLAYOUT) -zz -r flow/image_units.py > $(LOGS)/image_units.log 2>&1 || { tail -20 $(LOGS)/image_units.log; exit 1; }; \
	  grep -h "^units:" $(LOGS)/image_units.log

# Partition views from the routed partition and its parasitics, one session for each corner. Their
# SDC leaves out the port drivers, which would count into every arc, and the derates, which the level
# above applies.
VIEW_CORNERS := slow:SS typical:TT fast:FF
view_files = $(1)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(LEVEL)_$(word 1,$(subst :, ,$(corner))).lib)

# write_views DIR DATABASE SPEF: the LEF and each corner's view into DIR, without parasitics where SPEF
# is empty
define write_views
@mkdir -p $(1)
@grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(SDC_FILE) > $(1)/$(LEVEL).sdc
@$(foreach corner,$(VIEW_CORNERS),export SDC_FILE=$(1)/$(LEVEL).sdc VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) \
  LIB_FILES="$(call corner_libs,$(word 2,$(subst :, ,$(corner))))" VIEW_LEF=$(1)/$(LEVEL).lef \
  VIEW_LIB=$(1)/$(LEVEL)_$(word 1,$(subst :, ,$(corner))).lib VIEW_SPEF=$(3) \
  $(call layout_env,$(notdir $(1)),$(2)); \
  $(call run_layout,flow/views.tcl,$(LOGS)/$(notdir $(1))_$(word 1,$(subst :, ,$(corner))).log);)
endef

VIEWS := $(call view_files,$(B)/views)
views: $(VIEWS)
$(B)/views.stamp: $(B)/finish.odb $(B)/finish.spef flow/views.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS) VIEW_CORNERS)
$(VIEWS) &: $(B)/views.stamp
	$(call write_views,$(B)/views,$(B)/finish.odb,$(B)/finish.spef)

# Views of the placed partition, for the top's early check in CI, which then needs no routing. Their
# clocks are ideal and their wires estimated, so they serve the constraint checks and never timing.
EARLY_VIEW_STAGE := detail_place
EARLY_VIEWS := $(call view_files,$(B)/early_views)
early-views: $(EARLY_VIEWS)
$(B)/early_views.stamp: $(B)/$(EARLY_VIEW_STAGE).odb flow/views.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(LAYOUT_SETTINGS) VIEW_CORNERS EARLY_VIEW_STAGE)
$(EARLY_VIEWS) &: $(B)/early_views.stamp
	$(call write_views,$(B)/early_views,$(B)/$(EARLY_VIEW_STAGE).odb,)

build/cpri_port/views/%:
	$(MAKE) LEVEL=cpri_port views

# equivalence of the last placed netlist with the RTL, scan held off
EQUIV_STAGE := detail_place
equivalence: $(B)/equivalence/passed
$(B)/equivalence.stamp: $(B)/$(EQUIV_STAGE).odb $(B)/1_synth.v flow/equivalence_netlist.tcl FORCE
	$(call stamp,EQUIV_STAGE EQUIV_CLOCKS VERILOG_FILES)
$(B)/equivalence/passed: $(B)/equivalence.stamp
	@rm -rf $(B)/equivalence && mkdir -p $(B)/equivalence/in
	@echo "[$(LEVEL)] equivalence of $(EQUIV_STAGE) with the RTL"
	@$(call make_reference,$(B)/equivalence/in/reference.v,$(LOGS)/reference.log)
	@cp -r $(B)/stages $(B)/equivalence/in/stages
	@export STAGE=equivalence INPUT_DB=$(B)/$(EQUIV_STAGE).odb OUTPUT_NETLIST=$(B)/equivalence/in/netlist.v; \
	  $(call run_layout,flow/equivalence_netlist.tcl,$(LOGS)/equivalence_netlist.log)
	@$(call run_equivalence,$$(realpath $(B)/equivalence),$(EQUIV_CLOCKS))
	@touch $@

# constraints and taps held to the limits before routing: on the placed DEF where the level is placed
# in CI, else on its netlist
EARLY_INPUT = $(if $(filter cpri_port,$(LEVEL)),$(B)/detail_place.def,$(B)/1_synth.v)
early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --early $(EARLY_INPUT)

# floorplan and scan check of the placed design, and of a damaged copy that must fail
check_env = DESIGN_NAME=$(LEVEL) CHECK_DEF=$(B)/detail_place.def LIMITS_FILE=signoff/$(LEVEL).limits.toml \
  CHECK_EDIT=$(1)
check: $(B)/detail_place.def
	@$(check_env) $(OPENROAD) -exit scripts/check_floorplan.tcl > $(LOGS)/check.log 2>&1; status=$$?; \
	  grep -e "^ok" -e "^FAIL" -e "CHECK" $(LOGS)/check.log; exit $$status
check-faults: $(B)/detail_place.def
	@$(call check_env,tests/cases/floorplan_faults.tcl) $(OPENROAD) -exit scripts/check_floorplan.tcl \
	  > $(LOGS)/check_faults.log 2>&1; status=$$?; grep -e "^FAIL" -e "CHECK" $(LOGS)/check_faults.log; \
	  if [ $$status -eq 0 ]; then echo "the check passed a damaged floorplan"; exit 1; fi; \
	  for fault in "u_tx_align.* faces its pins east" "pin serdes_tx_block\[0\] is on the south edge" "scan registers are in no chain"; do \
	    grep -q -e "$$fault" $(LOGS)/check_faults.log || { echo "the check missed: $$fault"; exit 1; }; done; \
	  echo "the check fails the damaged floorplan as it should"

endif

# kit-update ECO
include flow/eco.mk

# own checks of the targets that sign-off does not measure
include flow/checks.mk
include flow/handoff.mk
