# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook detail_place

# Keep each port buffer and the net between it and its port through every later repair. With the
# buffer alone kept, timing repair put a buffer of its own on the port's net and the port buffer
# was taken out.
proc keep_port_buffer {inst} {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} { $net setDoNotTouch 1 }
  }
}

set port_buffer [setting PORT_BUFFER ""]
if {$port_buffer ne ""} {
  set existing [dict create]
  foreach inst [[block] getInsts] { dict set existing [$inst getName] 1 }
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  set kept 0
  foreach inst [[block] getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      keep_port_buffer $inst
      incr kept
    }
  }
  puts "$kept port buffers and their port nets kept dont_touch"
}

# buffer_ports leaves out a port whose net global placement's repair already gave a buffer of its
# own, sized to its loads. Each such port gets its port buffer in front of that one.
proc port_buffered {bterm buffer_master} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[$inst isDoNotTouch] && [[$inst getMaster] getName] eq $buffer_master}]
    }
  }
  return 1
}

if {$port_buffer ne ""} {
  set skipped [setting CASE_PORTS ""]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
  }
  set added 0
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $skipped || [$bterm getNet] eq "NULL"} continue
    if {[port_buffered $bterm $port_buffer]} continue
    set label [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name ${label}_port_buffer -net_name ${label}_port_net
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} { keep_port_buffer [$iterm getInst] }
    }
    incr added
  }
  puts "$added port buffers added where buffer_ports left a port out"
}

# buffer long and heavy nets, the scan enable among them
estimate_parasitics -placement
repair_design -case_ports

# buffer_ports leaves out the inputs under case analysis, which switch in another mode. Each gets
# its buffer here, after its net is repaired, and keeps it through later repair.
if {$port_buffer ne ""} {
  foreach port [setting CASE_PORTS ""] {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
    keep_port_buffer [[lindex [[[[block] findBTerm $port] getNet] getITerms] 0] getInst]
  }
}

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
