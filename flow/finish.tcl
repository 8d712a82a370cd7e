# Final database, netlist, parasitics and reports

source [file join [file dirname [info script]] common.tcl]

load_clocked_design
flow_hook finish

check_placement
check_supplies
check_macros

# Write the database and DEF ahead of extraction, which drops the router's patches.
save_design

# extract and time at both corners from the same parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
foreach corner [timing_corners] { read_spef -corner $corner $::env(OUTPUT_SPEF) }

check_endpoints
report_clock_tree_summary finish
report_timing_summary finish_timing.txt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file finish_limits.txt]
report_design_area
