# Global routing and timing repair on its wires

source [file join [file dirname [info script]] common.tcl]

load_clocked_design
flow_hook global_route

# route, failing on any overflow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file [report_file global_route_congestion.rpt] -verbose

# repair on the routed wires, rerouting what the repair touched
estimate_parasitics -global_routing
report_corner_slack
global_route -start_incremental
repair_design -slew_margin [setting SLEW_MARGIN 0]

# Repair the trees below the inputs held by case analysis. The timer gives a constant net no slew,
# so the repair above neither sees nor mends them, while sign-off reads their slew in every mode.
# Timing repair comes after, because this repair buffers the functional nets once more as well.
set case_ports [setting CASE_PORTS ""]
if {[llength $case_ports]} {
  unset_case_analysis [get_ports $case_ports]
  repair_design -slew_margin [setting SLEW_MARGIN 0]
  read_constraints
}

repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN)
set before [cell_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_hold_cells global_route $before

detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file [report_file global_route_congestion.rpt]
check_placement

# Repair antennas where the technology has rules; the kit's LEF gives none.
set antennas [check_antennas]
puts "antennas: $antennas violating nets after global routing"
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_antennas
}

estimate_parasitics -global_routing
check_endpoints
report_clock_tree_summary global_route
report_timing_summary global_route_timing.txt
report_corner_slack
report_design_area
save_design
