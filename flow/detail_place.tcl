# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook detail_place

# buffer long and heavy nets, the scan enable among them
estimate_parasitics -placement
repair_design -case_ports

detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

# repair setup against ideal clocks, keeping a margin for the clock tree, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement
check_macros
check_supplies

estimate_parasitics -placement
check_endpoints
report_timing_summary detail_place_timing.txt
report_design_area
save_design
