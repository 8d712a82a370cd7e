# Tool commands for each step of the build
#
# The Makefile calls only the macros below. tools/README.rst names the tool of each step.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

export FLOW_HOOKS := tools/hooks
export ECO_HOOK := tools/eco.tcl

# Results carry no version line, so that equal inputs give equal files and the stamps hold.
export EDA_NO_STAMP := 1

# run_synthesis LOG: the synthesis script on the settings in the environment
define run_synthesis
echo "[$(LEVEL)] synthesis"; $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }; \
  grep -h "FLOW-040" $(1) || true
endef

# run_unit_synthesis LOG: one unit of the level alone, from UNIT, UNIT_DIR and the settings in the
# environment, its cell and register counts on the console
define run_unit_synthesis
echo "[$(LEVEL)] synthesis of $$UNIT alone"; $(SYNTH_TOOL) tools/synth_unit.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }; \
  grep -h -e "^cells " -e "^registers " $$UNIT_DIR/results.txt
endef

# run_layout SCRIPT LOG: one layout stage, its summary lines on the console
define run_layout
echo "[$(LEVEL)] $$STAGE"; $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }; \
  grep -h -e "^chain " -e " wns " -e "^macros:" -e "^supplies:" -e "^endpoints:" -e "^scan swap:" $(2) || true
endef

# make_reference OUT LOG: the RTL as a word-level reference for the equivalence check, without the
# scan outputs that the RTL ties off
define make_reference
$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
  --findings $(1).found -o $(1) $(VERILOG_FILES) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# run_equivalence DIR CLOCKS: prove DIR/in/netlist.v against DIR/in/reference.v with scan held off.
# The checker runs in DIR itself, given as a real path, because it refuses paths through links and
# inputs in its working folder. The reference leaves undriven values open (golden_x), and only an
# exit code of 0 passes.
comma := ,
space := $(subst ,, )
define run_equivalence
cd $(1) && { \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(LIB_FILES)))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "control_rule: off"; \
  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(2)))]"; \
  echo "constants: {$(SCAN_ENABLE): 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(NUM_CORES)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: report.json"; \
} > job.yaml && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log; exit $$status
endef
