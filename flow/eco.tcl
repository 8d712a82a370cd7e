# ECO on a routed database: the kit-update ECO, and the closing pass of the frozen flow
#
# The kit-update ECO (ECO_NAME eco) swaps the banned cells and repairs on the updated kit's RC. The
# closing pass (ECO_NAME close) gives no banned cells and the kit's own RC, and repairs the last paths
# under the margins on the extracted routed layout. Each prints and reports under its name.

source [file join [file dirname [info script]] common.tcl]

set eco [setting ECO_NAME eco]
load_clocked_design
source $::env(ECO_LAYER_RC)
flow_hook eco
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} { source $::env(ECO_HOOK) }

# repair options that the layout tool's ECO hook adds
proc hook_options {name} {
  if {[info exists ::$name]} { return [set ::$name] }
  return {}
}

# setup and hold at every corner on the parasitics last read, under a label
proc report_eco_slack {label} {
  foreach corner [timing_corners] {
    puts [format "%s: %s, %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $::eco $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# write the violators of slew, load and fanout limits to a report and count them
proc report_limits {label file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set report [open $file]
  set count [regexp -all {VIOLATED} [read $report]]
  close $report
  puts "$::eco: $label, $count slew, load or fanout violations"
}

# extract with the given rules and time both corners on the result
proc extract_and_time {rules spef label} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner [timing_corners] { read_spef -corner $corner $spef }
  report_eco_slack $label
}

# instance name: master, place, orientation and status
proc snapshot {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# signal net name: its sorted connections
proc connections {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set frozen [snapshot]
set frozen_nets [connections]

# the frozen design on the old and the new RC
set old_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# The kit-update ECO starts from the frozen design, the closing pass from the routed one.
set new_rc [expr {$::env(ECO_RULES) ne $old_rules}]
set start [expr {$new_rc ? "frozen" : "routed"}]
extract_and_time $old_rules [report_file ${eco}_frozen_old_rc.spef] "$start, old RC"
if {$new_rc} { extract_and_time $::env(ECO_RULES) [report_file ${eco}_frozen_new_rc.spef] "$start, new RC" }
report_limits "$start, [expr {$new_rc ? "new" : "old"}] RC" [report_file ${eco}_frozen_limits.txt]

# banned cells: never used again, and each instance swapped for its nearest allowed twin
# The closing pass names no list and bans nothing.
set banned {}
if {[setting ECO_BANNED_CELLS ""] ne ""} {
  set report [open $::env(ECO_BANNED_CELLS)]
  foreach line [split [read $report] \n] {
    if {[llength $line] == 2} { dict set banned [lindex $line 0] [lindex $line 1] }
  }
  close $report
  if {![dict size $banned]} { error "$::env(ECO_BANNED_CELLS) names no cell" }
}
set loaded [get_lib_cells -quiet [dict keys $banned]]
if {[llength $loaded]} { set_dont_use $loaded }
puts "$eco: [dict size $banned] banned cells, [llength [lsort -unique [lmap cell $loaded { get_name $cell }]]] of them in the libraries read"

proc allowed {name} {
  if {[dict exists $::banned $name]} { return 0 }
  foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { return 0 } }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet $name]]}]
}

proc same_pins {master twin} {
  expr {[lsort [lmap term [$master getMTerms] { $term getName }]] eq [lsort [lmap term [$twin getMTerms] { $term getName }]]}
}

# An SLVT register takes the LVT twin, else the RVT one. An xp33 cell takes the nearest drive of its
# kind and threshold voltage, stronger first.
proc twin_of {master} {
  set name [$master getName]
  set candidates {}
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set candidates [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R]
  }
  if {[regexp {^(.*)xp33(_ASAP7_75t_\w+)$} $name -> base suffix]} {
    set candidates [lmap drive {xp5 xp67 x1 xp25} { string cat $base $drive $suffix }]
  }
  foreach candidate $candidates {
    if {[allowed $candidate]} {
      set twin [[ord::get_db] findMaster $candidate]
      if {[same_pins $master $twin]} { return $twin }
    }
  }
  return ""
}

# outline and pin shapes of two masters alike
proc same_shapes {name other} {
  set shapes {}
  foreach master [list [[ord::get_db] findMaster $name] [[ord::get_db] findMaster $other]] {
    set boxes [list [$master getWidth] [$master getHeight]]
    foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend boxes [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    lappend shapes $boxes
  }
  expr {[lindex $shapes 0] eq [lindex $shapes 1]}
}

proc banned_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::banned [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
remove_fillers
global_route -start_incremental

set found [banned_instances]
puts "$eco: [llength $found] banned instances before the swap"
set swaps {}
foreach inst $found {
  set master [$inst getMaster]
  set twin [twin_of $master]
  if {$twin eq ""} { error "no allowed twin for [$inst getName] ([$master getName])" }
  $inst swapMaster $twin
  dict incr swaps "[$master getName] to [$twin getName]"
}
dict for {swap count} $swaps { puts "$eco: $count $swap" }
set left [llength [banned_instances]]
puts "$eco: $left banned instances after the swap"
if {$left} { error "$left banned instances are left" }

# Repair setup by sizing alone, then slew and load, then setup with buffers where sizing was not
# enough, and hold last. Clock cells stay as they are.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp {*}[hook_options eco_setup_options]
repair_design -slew_margin [setting SLEW_MARGIN 0]
set case_ports [setting CASE_PORTS ""]
if {[llength $case_ports]} {
  unset_case_analysis [get_ports $case_ports]
  repair_design -slew_margin [setting SLEW_MARGIN 0]
  read_constraints
  source $::env(ECO_LAYER_RC)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -skip_last_gasp \
  {*}[hook_options eco_setup_options]
set before [cell_names]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  {*}[hook_options eco_hold_options]
report_hold_cells $eco $before

# Legalize the new and resized cells alone: every other cell is locked for the placer.
set statuses {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  if {[lindex [dict get $frozen $name] 0] ne [[$inst getMaster] getName]} continue
  dict set statuses $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
dict for {name status} $statuses { [[block] findInst $name] setPlacementStatus $status }
check_placement

# changes against the frozen database, standard cells and macros alike
set now [snapshot]
set added 0
set resized 0
set moved 0
set touched {}
set rewired {}
dict for {name place} $now {
  if {![dict exists $frozen $name]} {
    incr added
    dict set touched $name 1
    dict set rewired $name 1
    continue
  }
  lassign [dict get $frozen $name] master location orientation
  if {$master ne [lindex $place 0]} {
    incr resized
    if {![same_shapes $master [lindex $place 0]]} { dict set rewired $name 1 }
  }
  if {$location ne [lindex $place 1] || $orientation ne [lindex $place 2]} {
    incr moved
    dict set rewired $name 1
  }
  if {$master ne [lindex $place 0] || [dict exists $rewired $name]} { dict set touched $name 1 }
}
set removed [llength [lmap name [dict keys $frozen] { if {[dict exists $now $name]} continue; set name }]]
set total [dict size $frozen]
puts [format "$eco: %d added, %d removed, %d resized, %d moved of %d cells, %d changed (%.2f%%)" $added $removed \
  $resized $moved $total [expr {[dict size $touched] + $removed}] [expr {100.0 * ([dict size $touched] + $removed) / $total}]]

# Take the wires off each net whose connections changed, or whose cells moved or changed their pin
# shapes, and route them anew on the incremental global route. A twin of another threshold voltage
# has the same shapes and keeps its wires. Repair has already taken them off the nets it changed.
set changed_nets 0
set destroyed 0
set nets [connections]
dict for {name pins} $nets {
  set fresh [expr {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne $pins}]
  if {!$fresh} {
    foreach pin $pins {
      if {[dict exists $rewired [lindex [split $pin /] 0]]} {
        set fresh 1
        break
      }
    }
  }
  if {!$fresh} continue
  incr changed_nets
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$eco: $changed_nets nets to route again, $destroyed of them still with wires, taken off"
global_route -end_incremental -congestion_report_file [report_file ${eco}_congestion.rpt]

set drc_report [report_file ${eco}_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] { if {[string match "violation type:*" [string trim $line]]} { incr violations } }
  close $report
}
puts "drc: $violations violations after the ECO's detailed routing"
check_antennas

# fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies
check_macros

# Write the database and DEF ahead of extraction, which drops the router's patches.
save_design

# the result on the RC that its parasitics carry, and on the old RC for comparison where they differ
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(OUTPUT_SPEF)
foreach corner [timing_corners] { read_spef -corner $corner $::env(OUTPUT_SPEF) }
report_eco_slack "$eco, [expr {$new_rc ? "new" : "old"}] RC"
check_endpoints
report_clock_tree_summary $eco
report_timing_summary ${eco}_timing.txt
report_limits "$eco, [expr {$new_rc ? "new" : "old"}] RC" [report_file ${eco}_limits.txt]
report_design_area
if {$new_rc} { extract_and_time $old_rules [report_file ${eco}_old_rc.spef] "$eco, old RC" }
