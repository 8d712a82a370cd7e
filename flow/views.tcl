# Partition views for the level above

source [file join [file dirname [info script]] common.tcl]

# The routed partition is timed through its clock trees with its extracted parasitics. A placed one
# has no trees yet, so its clocks stay ideal and its wires are estimated from the placement.
if {[setting VIEW_SPEF ""] ne ""} {
  load_clocked_design
  flow_hook views
  read_spef $::env(VIEW_SPEF)
} else {
  load_design
  flow_hook views
  estimate_parasitics -placement
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
