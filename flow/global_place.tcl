# Global placement

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook global_place

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

check_endpoints
report_timing_summary global_place_timing.txt
save_design
