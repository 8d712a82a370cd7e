# Partition views for the level above

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook views

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
