# Tool commands of the project's own checks
#
# flow/checks.mk calls only the macros below.

SIM_TOOL := poppy
CHECK_THREADS := 4

# run_rtl_simulation TOP FILES LOG: a four-state simulation, failing on an error or a fatal
define run_rtl_simulation
$(SIM_TOOL) sim --top $(1) --threads $(CHECK_THREADS) $(2) > $(3) 2>&1
endef

# run_netlist_simulation TOP FILES LOG: a netlist on the kit's cell models, without delays or
# timing checks
define run_netlist_simulation
$(SIM_TOOL) sim --top $(1) --threads $(CHECK_THREADS) -nospecify $(2) > $(3) 2>&1
endef

# run_timing SCRIPT LOG: a timing script in the layout tool
define run_timing
$(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
endef
