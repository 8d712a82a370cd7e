# Synthesis of one level
#
# Run by tools.mk from the repository root; every setting comes from the environment.

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# read the slow corner, macros last
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)]
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }

# keep every register of the text, stored with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every reset synchronizer whole, so that its test-mode bypass mux stays a cell of its own and
# case analysis on test_mode blocks the raw reset. Folded into the logic behind it, the mux left the
# raw reset timed as data into ports and registers.
set_keep_hierarchy reset_sync

# read the design, partitions as black boxes
set read_options [list -top $top -ignore_assertions]
foreach box $::env(SYNTH_BLACKBOXES) { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)
set_dont_touch [get_cells -hierarchical -filter "ref_name == reset_sync"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# build for the core clock at the slow corner
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat -paths $results/1_synth.v
