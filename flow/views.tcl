# Partition views for the level above

source [file join [file dirname [info script]] common.tcl]

load_clocked_design
flow_hook views

read_spef $::env(VIEW_SPEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
