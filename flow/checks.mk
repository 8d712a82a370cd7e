# Project checks beside the sign-off
#
# make checks runs the checks that the placed design allows, make checks-final those that need the
# routed layout and the sign-off reports, make check-eco those of the kit-update ECO, and make
# checks-faults each check on its failing case.

include tools/checks.mk

.PHONY: checks checks-final checks-faults check-layout check-utilization check-scan-shift check-control-x \
  check-ir-split check-flat-timing check-layout-faults check-scan-faults check-control-x-faults check-ir-faults \
  check-flat-faults check-eco check-eco-faults traffic check-traffic-faults check-reset-data check-reset-data-faults

CHECK_LEVELS := cpri_port cpri_engine
CHECK_DIR := build/checks
OPENROAD ?= openroad

# Layout stages that write a DEF and a timing report, newest first. The checks take the newest that
# is built, and the utilization the routed one that sign-off reads.
LAYOUT_CHECK_STAGES := finish detail_place
ROUTED_STAGE := finish
newest_stage = $(firstword $(foreach stage,$(LAYOUT_CHECK_STAGES),$(if $(wildcard build/$(1)/$(stage).def),$(stage))))

# limits that sign-off does not hold
UTILIZATION_TARGET := 56
UTILIZATION_TOLERANCE := 3
SLVT_SHARE_MAX := 28
BANNED_SHARE_MAX := 4
HOLD_AREA_MAX := 10
SETUP_MARGIN_PS := 50
IR_DROP_TOTAL_PCT := 3.0

# Every signal port but the clocks has its own buffer of this cell.
PORT_BUFFER_CELL := BUFx2_ASAP7_75t_R
CLOCK_PORTS_cpri_port := core_clk lane_clk
CLOCK_PORTS_cpri_engine := core_clk axil_clk lane?_clk

# Sequential cells that the kit update bans in SLVT. A clock gate counts, because it holds a latch.
BANNED_SEQUENTIAL := DFF* SDF* DHL* DLL* ICG*
HOLD_BUFFER_NAMES := hold*

checks: check-layout check-scan-shift check-control-x check-reset-data
	@echo "checks passed; make checks-final covers the routed layout and the sign-off reports"

checks-final: check-utilization check-ir-split check-flat-timing

checks-faults: check-layout-faults check-scan-faults check-control-x-faults check-ir-faults check-flat-faults \
  check-eco-faults check-traffic-faults check-reset-data-faults

# show a check's progress and pass only on exit status 0 with its passing line
define show_verdict
grep -h -e "^ok" -e "^FAIL" -e "^chain " -e "^missing" -e "PASSED" -e "FAILED" $(2) || tail -20 $(2); \
  [ $(1) -eq 0 ] && grep -q "PASSED" $(2)
endef

# pass only when the check failed and its log names every expected fault
define expect_failure
grep -h -e "^FAIL" -e "FAILED" $(2) || tail -20 $(2); \
  if [ $(1) -eq 0 ]; then echo "the check passed its failing case"; exit 1; fi; \
  for fault in $(3); do grep -q -e "$$fault" $(2) || { echo "the check missed: $$fault"; exit 1; }; done; \
  echo "the check fails its failing case as it should"
endef

# layout figures: cell mix, hold buffers and setup margin on the newest layout of each level
own_layout_env = DESIGN_NAME=$(1) CHECK_DEF=build/$(1)/$(2).def CHECK_TIMING=build/$(1)/reports/$(2)_timing.txt \
  ADDITIONAL_LEFS="$(if $(filter cpri_engine,$(1)),build/cpri_port/views/cpri_port.lef)" \
  UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
  SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) BANNED_SHARE_MAX=$(BANNED_SHARE_MAX) HOLD_AREA_MAX=$(HOLD_AREA_MAX) \
  SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) BANNED_SEQUENTIAL="$(BANNED_SEQUENTIAL)" HOLD_BUFFER_NAMES="$(HOLD_BUFFER_NAMES)" \
  PORT_BUFFER=$(PORT_BUFFER_CELL) CLOCK_PORTS="$(CLOCK_PORTS_$(1))"

check-layout: $(foreach level,$(CHECK_LEVELS),check-layout-$(level))
check-layout-%:
	@mkdir -p $(CHECK_DIR)
	@stage=$(call newest_stage,$*); if [ -z "$$stage" ]; then echo "[$*] no layout of $* is built"; exit 1; fi; \
	  echo "[$*] layout figures of $$stage"; \
	  $(call own_layout_env,$*,$${stage}) CHECK_ITEMS="cells timing ports" $(OPENROAD) -exit scripts/check_layout.tcl \
	  > $(CHECK_DIR)/layout_$*.log 2>&1; status=$$?; $(call show_verdict,$$status,$(CHECK_DIR)/layout_$*.log)

check-utilization:
	@mkdir -p $(CHECK_DIR)
	@echo "[cpri_port] utilization of $(ROUTED_STAGE)"
	@$(call own_layout_env,cpri_port,$(ROUTED_STAGE)) CHECK_ITEMS=utilization $(OPENROAD) -exit scripts/check_layout.tcl \
	  > $(CHECK_DIR)/utilization.log 2>&1; status=$$?; $(call show_verdict,$$status,$(CHECK_DIR)/utilization.log)

check-layout-faults:
	@mkdir -p $(CHECK_DIR)
	@echo "[cpri_port] layout figures of a damaged copy"
	@$(call own_layout_env,cpri_port,detail_place) CHECK_ITEMS="cells timing" CHECK_TIMING=tests/cases/timing_short.txt \
	  CHECK_EDIT=tests/cases/layout_faults.tcl $(OPENROAD) -exit scripts/check_layout.tcl \
	  > $(CHECK_DIR)/layout_faults.log 2>&1; status=$$?; \
	  $(call expect_failure,$$status,$(CHECK_DIR)/layout_faults.log,"FAIL SLVT" "FAIL banned" "FAIL hold" "FAIL worst setup")
	@echo "[cpri_port] port buffers of a damaged copy"
	@$(call own_layout_env,cpri_port,detail_place) CHECK_ITEMS=ports CHECK_EDIT=tests/cases/port_faults.tcl \
	  $(OPENROAD) -exit scripts/check_layout.tcl > $(CHECK_DIR)/port_faults.log 2>&1; status=$$?; \
	  $(call expect_failure,$$status,$(CHECK_DIR)/port_faults.log,"FAIL port xtx_rsp_valid")

# Scan shift through the stitched netlists. The kit's cell models come in one threshold voltage, so
# each is renamed for the other two at run time.
SCAN_STAGE := detail_place
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODEL_DIR := $(CHECK_DIR)/cells
CELL_MODELS := $(foreach vt,R L SL,$(foreach model,$(notdir $(KIT_CELL_MODELS)),$(CELL_MODEL_DIR)/$(vt)_$(model)))
MACRO_MODELS := $(wildcard sim/*.sv)

$(CELL_MODEL_DIR)/R_%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@cp $< $@
$(CELL_MODEL_DIR)/L_%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@
$(CELL_MODEL_DIR)/SL_%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# The top's scan inputs take its own chains, then eight of each partition copy in order. Each level's
# chains are shifted through its newest netlist, the routed one once it is built.
scan_netlists_cpri_port = build/cpri_port/$(call newest_stage,cpri_port).v
scan_netlists_cpri_engine = build/cpri_engine/$(call newest_stage,cpri_engine).v build/cpri_port/$(call newest_stage,cpri_port).v
scan_reports_cpri_port := build/cpri_port/reports/scan_chains.txt
scan_reports_cpri_engine := build/cpri_engine/reports/scan_chains.txt $(foreach copy,0 1 2 3,build/cpri_port/reports/scan_chains.txt)

# scan_shift LEVEL DIR NETLIST: write the testbench for NETLIST and simulate it with the level's netlists
define scan_shift
mkdir -p $(2); \
  tclsh scripts/scan_shift.tcl $(3) $(1) $(2)/scan_shift_tb.sv $(scan_reports_$(1)) > $(2)/testbench.log 2>&1 \
  || { cat $(2)/testbench.log; exit 1; }; \
  $(call run_netlist_simulation,scan_shift_tb,$(2)/scan_shift_tb.sv $(3) $(wordlist 2,9,$(scan_netlists_$(1))) \
    $(CELL_MODELS) $(MACRO_MODELS),$(2)/simulation.log)
endef

check-scan-shift: $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level))
check-scan-shift-%: $(CELL_MODELS)
	@echo "[$*] scan shift simulation of $(scan_netlists_$*)"
	@$(call scan_shift,$*,$(CHECK_DIR)/scan_$*,$(word 1,$(scan_netlists_$*))); status=$$?; \
	  $(call show_verdict,$$status,$(CHECK_DIR)/scan_$*/simulation.log)

check-scan-faults: $(CELL_MODELS)
	@echo "[cpri_port] scan shift simulation of a damaged copy"
	@mkdir -p $(CHECK_DIR)/scan_faults
	@tclsh tests/cases/scan_faults.tcl build/cpri_port/$(SCAN_STAGE).v build/cpri_port/reports/scan_chains.txt 3 \
	  $(CHECK_DIR)/scan_faults/netlist.v
	@$(call scan_shift,cpri_port,$(CHECK_DIR)/scan_faults,$(CHECK_DIR)/scan_faults/netlist.v); status=$$?; \
	  $(call expect_failure,$$status,$(CHECK_DIR)/scan_faults/simulation.log,"FAIL chain 3 ")

# four-state simulation of the RTL after reset
check-control-x:
	@mkdir -p $(CHECK_DIR)/control_x
	@echo "[cpri_engine] control outputs after reset"
	@$(call run_rtl_simulation,control_x_tb,scripts/control_x_tb.sv $(VERILOG_FILES) $(MACRO_MODELS),$(CHECK_DIR)/control_x/simulation.log); \
	  status=$$?; $(call show_verdict,$$status,$(CHECK_DIR)/control_x/simulation.log)

check-control-x-faults:
	@rm -rf $(CHECK_DIR)/control_x_faults && mkdir -p $(CHECK_DIR)/control_x_faults/rtl
	@echo "[cpri_engine] control outputs after reset, damaged copy"
	@cp $(VERILOG_FILES) $(CHECK_DIR)/control_x_faults/rtl/
	@sed -f tests/cases/control_x_faults.sed rtl/regs.sv > $(CHECK_DIR)/control_x_faults/rtl/regs.sv
	@! cmp -s rtl/regs.sv $(CHECK_DIR)/control_x_faults/rtl/regs.sv || { echo "the fault matches nothing in rtl/regs.sv"; exit 1; }
	@$(call run_rtl_simulation,control_x_tb,scripts/control_x_tb.sv $(addprefix $(CHECK_DIR)/control_x_faults/rtl/,$(notdir $(VERILOG_FILES))) \
	  $(MACRO_MODELS),$(CHECK_DIR)/control_x_faults/simulation.log); status=$$?; \
	  $(call expect_failure,$$status,$(CHECK_DIR)/control_x_faults/simulation.log,"FAIL s_axil_awready")

# Registers that read a raw reset as data, on the RTL of each level. A reset's assertion must pass
# two flops of the register's own domain first, or reset the register itself.
RESET_PINS_cpri_port := core_rst_n,lane_rst_n
RESET_PINS_cpri_engine := core_rst_n,axil_rst_n,lane0_rst_n,lane1_rst_n,lane2_rst_n,lane3_rst_n
reset_data = python3 scripts/reset_data_check.py --top $(1) --resets $(RESET_PINS_$(1)) \
  --allow scripts/reset_data_check.allow $(2) $(MACRO_MODELS)

check-reset-data: $(foreach level,$(CHECK_LEVELS),check-reset-data-$(level))
check-reset-data-%:
	@mkdir -p $(CHECK_DIR)
	@echo "[$*] registers that read a raw reset as data"
	@$(call reset_data,$*,$(VERILOG_FILES)) > $(CHECK_DIR)/reset_data_$*.log 2>&1; status=$$?; \
	  $(call show_verdict,$$status,$(CHECK_DIR)/reset_data_$*.log)

check-reset-data-faults:
	@rm -rf $(CHECK_DIR)/reset_data_faults && mkdir -p $(CHECK_DIR)/reset_data_faults/rtl
	@echo "[cpri_engine] registers that read a raw reset as data, damaged copy"
	@cp $(VERILOG_FILES) $(CHECK_DIR)/reset_data_faults/rtl/
	@for unit in regs tx_fifo; do \
	  sed -f tests/cases/reset_data_faults.sed rtl/$$unit.sv > $(CHECK_DIR)/reset_data_faults/rtl/$$unit.sv; \
	  ! cmp -s rtl/$$unit.sv $(CHECK_DIR)/reset_data_faults/rtl/$$unit.sv || { echo "the fault matches nothing in rtl/$$unit.sv"; exit 1; }; \
	done
	@$(call reset_data,cpri_engine,$(addprefix $(CHECK_DIR)/reset_data_faults/rtl/,$(notdir $(VERILOG_FILES)))) \
	  > $(CHECK_DIR)/reset_data_faults/check.log 2>&1; status=$$?; \
	  $(call expect_failure,$$status,$(CHECK_DIR)/reset_data_faults/check.log,"FAIL   u_regs.bus_state reads core_rst_n" \
	    "FAIL   u_port0.u_lane_tx.state reads core_rst_n")

# Traffic monitor: an optional build of the top-level testbench with sim/traffic/traffic_monitor.sv
# bound into the datapath, kept apart from the locked testbench, which it leaves unchanged. Each run
# prints the depths that the datapath's queues reached, and scripts/traffic_table.py makes the
# queue-depth table and compares it with TRAFFIC_REFERENCE (run 23's figures; empty to tabulate only).
TRAFFIC_DIR := build/traffic
TRAFFIC_TESTS := streams contention workload regs
TRAFFIC_REFERENCE := sim/traffic/run23_figures.csv
TRAFFIC_BENCH := tb/cpri_tb_pkg.sv tb/cpri_engine_tb.sv $(VERILOG_FILES) $(MACRO_MODELS) sim/traffic/traffic_monitor.sv
traffic_table = python3 scripts/traffic_table.py $(if $(2),--reference $(2)) --out $(1)

traffic: $(foreach test,$(TRAFFIC_TESTS),$(TRAFFIC_DIR)/$(test).log)
	@$(call traffic_table,$(TRAFFIC_DIR)/queue_depths.rst,$(TRAFFIC_REFERENCE)) \
	  $(foreach test,$(TRAFFIC_TESTS),$(test)=$(TRAFFIC_DIR)/$(test).log)

$(TRAFFIC_DIR)/%.log: $(TRAFFIC_BENCH) FORCE
	@mkdir -p $(@D)
	@echo "[traffic] $* run with the monitor"
	@$(call run_rtl_simulation,cpri_engine_tb,$(TRAFFIC_BENCH) +test=$* +period_ns=1,$@) \
	  || { tail -20 $@; echo "[traffic] the simulation of $* failed"; exit 1; }

# The table's check on its passing case (tests/cases/traffic: the end of each run's output, with run
# 23's figures) and on damaged copies of it: a missing figure, a failed run, a line that does not parse,
# the wrong run's output and a figure off the reference.
TRAFFIC_CASES := tests/cases/traffic
traffic_case_runs = $(foreach test,$(TRAFFIC_TESTS),$(test)=$(if $(filter $(test),$(2)),$(1)/$(test).txt,$(TRAFFIC_CASES)/$(test).txt))
check-traffic-faults:
	@rm -rf $(CHECK_DIR)/traffic_faults && mkdir -p $(CHECK_DIR)/traffic_faults
	@echo "[traffic] queue-depth table, passing case and damaged copies"
	@d=$(CHECK_DIR)/traffic_faults; \
	  $(call traffic_table,$$d/good.rst,$(TRAFFIC_REFERENCE)) $(call traffic_case_runs,,) > $$d/good.log 2>&1; \
	  status=$$?; tail -1 $$d/good.log; [ $$status -eq 0 ] || { cat $$d/good.log; exit 1; }
	@d=$(CHECK_DIR)/traffic_faults; c=$(TRAFFIC_CASES); \
	  grep -v "^TRAFFIC tx_bank_read_run_max" $$c/streams.txt > $$d/streams.txt; \
	  sed 's/^BENCH PASS$$/BENCH FAIL: 1 errors/' $$c/regs.txt > $$d/regs.txt; \
	  sed 's/^TRAFFIC rx_bank_write_queue_max 3$$/TRAFFIC rx_bank_write_queue_max three/' $$c/contention.txt > $$d/contention.txt; \
	  cp $$c/streams.txt $$d/workload.txt; \
	  for t in streams regs contention workload; do cmp -s $$c/$$t.txt $$d/$$t.txt \
	    && { echo "the damage to $$t matches nothing in $$c/$$t.txt"; exit 1; }; done; \
	  $(call traffic_table,$$d/bad.rst,$(TRAFFIC_REFERENCE)) \
	    $(call traffic_case_runs,$$d,streams regs contention workload) > $$d/bad.log 2>&1; status=$$?; \
	  $(call expect_failure,$$status,$$d/bad.log,"streams: figure tx_bank_read_run_max is missing" \
	    "regs: the run did not end with BENCH PASS" "contention: line .* does not parse" \
	    "workload: the log is of run streams")
	@d=$(CHECK_DIR)/traffic_faults/changed; c=$(TRAFFIC_CASES); mkdir -p $$d; \
	  sed 's/^TRAFFIC tx_bank_write_queue_max 14$$/TRAFFIC tx_bank_write_queue_max 13/' $$c/streams.txt > $$d/streams.txt; \
	  ! cmp -s $$c/streams.txt $$d/streams.txt || { echo "the damage matches nothing in $$c/streams.txt"; exit 1; }; \
	  $(call traffic_table,$$d/changed.rst,$(TRAFFIC_REFERENCE)) $(call traffic_case_runs,$$d,streams) > $$d/changed.log 2>&1; \
	  status=$$?; $(call expect_failure,$$status,$$d/changed.log,"streams: tx_bank_write_queue_max is 13$(comma) the reference 14")

# IR-drop split between the levels, from the sign-off reports
ir_levels = $(foreach level,$(CHECK_LEVELS),$(level) $(1)/$(level)/report.json signoff/$(level).limits.toml)

check-ir-split:
	@echo "IR-drop split"
	@tclsh scripts/ir_split.tcl $(IR_DROP_TOTAL_PCT) $(call ir_levels,build/signoff)

check-ir-faults:
	@mkdir -p $(CHECK_DIR)
	@echo "IR-drop split of an over-limit case"
	@tclsh scripts/ir_split.tcl $(IR_DROP_TOTAL_PCT) $(call ir_levels,tests/cases/ir_split) > $(CHECK_DIR)/ir_faults.log 2>&1; \
	  status=$$?; $(call expect_failure,$$status,$(CHECK_DIR)/ir_faults.log,"FAIL cpri_port" "FAIL sum")

# Flat timing of the top with every partition copy, from the sign-off's final netlists and
# parasitics, one corner a session. Setup keeps the frozen design's margin at the slow corner.
FLAT_CORNERS := slow:SS fast:FF
FLAT_SETUP_MARGIN_slow := $(SETUP_MARGIN_PS)
FLAT_SETUP_MARGIN_fast := 0
flat_env = FLAT_CORNER=$(1) LIB_FILES="$(call corner_libs,$(2))" SDC_FILE=constraints/cpri_engine.func.sdc \
  FLAT_TOP=cpri_engine FLAT_PARTITION=cpri_port FLAT_SETUP_MARGIN_PS=$(FLAT_SETUP_MARGIN_$(1)) \
  FLAT_REPORT=$(CHECK_DIR)/flat_$(1)$(3).txt
flat_inputs = FLAT_TOP_NETLIST=build/signoff/cpri_engine/layout/final.v \
  FLAT_TOP_SPEF=build/signoff/cpri_engine/parasitics/$(2).spef \
  FLAT_PARTITION_NETLIST=build/signoff/cpri_port/layout/final.v \
  FLAT_PARTITION_SPEF=build/signoff/cpri_port/parasitics/$(2).spef

check-flat-timing: $(foreach corner,$(FLAT_CORNERS),check-flat-timing-$(word 1,$(subst :, ,$(corner))))
check-flat-timing-%:
	@mkdir -p $(CHECK_DIR)
	@echo "[cpri_engine] flat timing at the $* corner"
	@export $(call flat_env,$*,$(word 2,$(subst :, ,$(filter $*:%,$(FLAT_CORNERS)))),) \
	  $(call flat_inputs,$*,$(word 2,$(subst :, ,$(filter $*:%,$(FLAT_CORNERS))))); \
	  $(call run_timing,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_$*.log); status=$$?; \
	  $(call show_verdict,$$status,$(CHECK_DIR)/flat_$*.log)

# The partition's placed netlist and the top's synthesized one, with parasitics that cover one net,
# must fail.
check-flat-faults:
	@mkdir -p $(CHECK_DIR)
	@echo "[cpri_engine] flat timing without parasitics"
	@export $(call flat_env,slow,SS,_faults) FLAT_TOP_NETLIST=build/cpri_engine/1_synth.v \
	  FLAT_PARTITION_NETLIST=build/cpri_port/detail_place.v FLAT_TOP_SPEF=tests/cases/flat_timing_unannotated.spef \
	  FLAT_PARTITION_SPEF=tests/cases/flat_timing_unannotated.spef; \
	  $(call run_timing,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_faults.log); status=$$?; \
	  $(call expect_failure,$$status,$(CHECK_DIR)/flat_faults.log,"drivers have no parasitics")

# ECO against the frozen layout: no banned cell, at most ECO_CHANGE_LIMIT percent of the cells
# changed, and macros and clock roots where they were
eco_check = python3 scripts/check_eco.py --start $(1) --final $(2) --design designs/$(3).json \
  --banned $(KIT_UPDATE)/banned_cells.txt --limit $(ECO_CHANGE_LIMIT) --lef $(TECH_LEF) $(SC_LEFS) \
  $(if $(filter cpri_engine,$(3)),build/cpri_port/views/cpri_port.lef)

check-eco: $(foreach level,$(CHECK_LEVELS),check-eco-$(level))
check-eco-%: $(KIT_UPDATE_FILES)
	@mkdir -p $(CHECK_DIR)
	@echo "[$*] ECO against the frozen layout"
	@$(call eco_check,build/$*/finish.def,build/$*/eco.def,$*) > $(CHECK_DIR)/eco_$*.log 2>&1; status=$$?; \
	  $(call show_verdict,$$status,$(CHECK_DIR)/eco_$*.log)

# The placed partition with a banned flip-flop and inverter, a tenth of its cells moved, a macro
# moved and a pin taken off its clock root must fail.
check-eco-faults: $(KIT_UPDATE_FILES)
	@mkdir -p $(CHECK_DIR)
	@echo "[cpri_port] ECO check of a damaged copy"
	@python3 tests/cases/eco_faults.py build/cpri_port/detail_place.def $(CHECK_DIR)/eco_faults.def core_clk
	@$(call eco_check,build/cpri_port/detail_place.def,$(CHECK_DIR)/eco_faults.def,cpri_port) \
	  > $(CHECK_DIR)/eco_faults.log 2>&1; status=$$?; $(call expect_failure,$$status,$(CHECK_DIR)/eco_faults.log,\
	  "FAIL banned SLVT flip-flop" "FAIL banned xp33" "FAIL changes" "FAIL macro" "FAIL clock root core_clk: pins changed")
