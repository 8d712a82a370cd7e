# Fill and detailed routing

source [file join [file dirname [info script]] common.tcl]

load_clocked_design
flow_hook detail_route

# fill every gap in the rows, so that each row's wells and rails run through
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

# route on the global routes' guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report [report_file detail_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# count what the router left
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] { if {[string match "violation type:*" [string trim $line]]} { incr violations } }
  close $report
}
puts "drc: $violations violations after detailed routing"

check_antennas
save_design
