# Layout flow procedures

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

set_thread_count $::env(NUM_CORES)
flow_hook session

# Read the slow corner alone, or the slow and the fast corner where the stage repairs hold.
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
  } else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc timing_corners {} { lmap corner [sta::corners] { $corner name } }

# Read the SDC and fail on any query in it that matches nothing.
proc read_constraints {} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched_queries "QUERY $args" }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} { error $message }
  if {[llength $::unmatched_queries]} {
    foreach query $::unmatched_queries { puts "constraint matches nothing: $query" }
    error "[llength $::unmatched_queries] constraints in $::env(SDC_FILE) match nothing"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  flow_hook constraints
}

proc load_design {} {
  read_libraries
  read_db $::env(INPUT_DB)
  read_constraints
}

# A design with its clock trees built: port budgets follow the trees, and the clocks are propagated.
proc load_clocked_design {} {
  set ::clock_tree_built 1
  load_design
  set_propagated_clock [all_clocks]
}

proc save_design {} {
  write_db $::env(OUTPUT_DB)
  if {[info exists ::env(OUTPUT_DEF)] && $::env(OUTPUT_DEF) ne ""} { write_def $::env(OUTPUT_DEF) }
  if {[info exists ::env(OUTPUT_NETLIST)] && $::env(OUTPUT_NETLIST) ne ""} {
    write_verilog -remove_cells [physical_cells] $::env(OUTPUT_NETLIST)
  }
}

proc report_file {name} { file join $::env(REPORTS_DIR) $name }

# a level's setting, or its default where the level leaves it out
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc block {} { ord::get_db_block }

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Masters without logic, left out of netlists for other tools.
proc physical_cells {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} { lappend names [$master getName] }
    }
  }
  return $names
}

proc macros {{master_pattern *} {name_pattern *}} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place a macro near x y (um, lower left corner after turning) with its pins on tracks.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  snap_pins_to_tracks $inst
  lassign [$inst getLocation] placed_x placed_y
  puts [format "placed %s at %.3f %.3f %s" [$inst getName] [microns $placed_x] [microns $placed_y] $orientation]
}

# The placer snaps pins to tracks only for macros that are not turned by a right angle. Shift the
# macro so that its first signal pin lies on a track of its own layer and of the layer above,
# towards the middle of the core so that it stays inside.
proc snap_pins_to_tracks {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set above [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list $layer $above] horizontal vertical
  } else {
    lassign [list $above $layer] horizontal vertical
  }
  set pin [$iterm getBBox]
  set core [[block] getCoreArea]
  set box [$inst getBBox]
  set dx [track_shift [[block] findTrackGrid $vertical] X [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]}]]
  set dy [track_shift [[block] findTrackGrid $horizontal] Y [expr {([$pin yMin] + [$pin yMax]) / 2}] \
    [expr {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]}]]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

proc track_shift {grid axis position upward} {
  lassign [$grid getGridPattern$axis 0] origin count step
  set offset [expr {($position - $origin) % $step}]
  if {$offset == 0} { return 0 }
  expr {$upward ? $step - $offset : -$offset}
}

proc macro_width {inst} { microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }

# Fail on macros outside the core, off the site grid, overlapping or unplaced.
proc check_macros {} {
  set core [[block] getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} { set grid 1 }
  set faults {}
  set boxes {}
  foreach inst [macros] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  foreach fault $faults { puts "illegal macro placement: $fault" }
  if {[llength $faults]} { error "[llength $faults] illegal macro placements" }
  puts "macros: [llength [macros]] placed legally"
}

# Fail on any supply pin of a cell or macro that is not on a supply net of its kind.
proc check_supplies {} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr faults
        if {$faults <= 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$faults} { error "$faults supply pins are not connected" }
  puts "supplies: every supply pin is connected"
}

# Fail on endpoints without a setup bound. An endpoint bounded by set_max_delay whose hold is false
# on purpose (an asynchronous reset into a partition's timing view) counts as constrained.
proc check_endpoints {} {
  set file [report_file $::env(STAGE)_unconstrained.txt]
  check_setup -verbose -unconstrained_endpoints > $file
  set report [open $file]
  set lines [split [read $report] \n]
  close $report
  set open {}
  foreach line $lines {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    # Inputs whose bits the logic never reads load nothing once the port budgets follow the tree.
    set bterm [[block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} continue
    lappend open $name
  }
  if {[llength $open]} {
    foreach name $open { puts "unconstrained endpoint: $name" }
    error "[llength $open] unconstrained endpoints in $::env(DESIGN_NAME)"
  }
  puts "endpoints: every endpoint is constrained"
}

proc report_timing_summary {name} {
  set file [report_file $name]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    puts [format "%s: setup wns %.1f ps tns %.1f ps on %s" $::env(STAGE) [worst_slack_for $clock_name] [tns_for $clock_name] $clock_name]
  }
  puts [format "%s: setup wns %.1f ps tns %.1f ps over all paths" $::env(STAGE) [worst_slack -max] [total_negative_slack -max]]
}

# setup and hold at every corner, in ps
proc report_corner_slack {} {
  foreach corner [timing_corners] {
    puts [format "%s: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $::env(STAGE) $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc worst_slack_for {clock} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  if {![llength $paths]} { return 0.0 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc tns_for {clock} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -path_group $clock] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return $total
}

proc cell_names {} { lmap inst [[block] getInsts] { $inst getName } }

# Count the cells that hold repair added since the names in before, and their share of the cell
# area, macros left out.
proc report_hold_cells {stage before} {
  set known {}
  foreach name $before { dict set known $name 1 }
  set hold_area 0.0
  set cell_area 0.0
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $known [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  set report [open [report_file ${stage}_hold_cells.txt] w]
  puts $report "$stage $count $hold_area $cell_area"
  close $report
  puts [format "%s: hold repair added %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" $stage $count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# Insertion delay and skew of each clock at each corner, in the log and in a report
proc report_clock_tree_summary {stage} {
  set file [report_file ${stage}_clocks.txt]
  set report [open $file w]
  close $report
  foreach corner [timing_corners] {
    set report [open $file a]
    puts $report "corner $corner"
    close $report
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $file
    report_clock_skew -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string trim $line] ne ""} { puts "$stage clocks: $line" }
  }
  close $report
}
