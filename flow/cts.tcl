# Clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook cts

# Estimate clock wires on M5, where the tree runs, not at the platform's average of all layers.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Search the fan-in of a net, a few gates deep, for a register.
proc driving_register {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

# the register nearest to a pin among those whose clock net is driven by a cell of the tree and is
# not yet taken
proc nearest_register {iterm {taken {}}} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [llength [[$clock getNet] getBTerms]]} continue
    if {[$clock getNet] in $taken} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Take the SRAMs off the clock before the tree is built, so that they are not clustered on an early
# macro tree of their own. Each is hung on the register tree afterwards.
set sram_clocks {}
foreach inst [macros fakeram*] {
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  dict set sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# build the trees of the level's own clocks
set clock_nets {}
foreach port $::env(CTS_CLOCK_PORTS) { lappend clock_nets [get_nets -of_objects [get_ports $port]] }
set cluster_args {}
if {[setting CTS_CLUSTER_SIZE ""] ne ""} {
  lappend cluster_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -clk_nets $clock_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) {*}$cluster_args

# Hang each SRAM on the leaf net of the register that drives its address, so that it is clocked at
# that register's latency, or else on the leaf net of the register nearest to its clock pin. A leaf
# takes one SRAM at most: two receive alignment macros on one leaf took its slew to 74 ps at TT. At
# the top a bank on a full leaf took that leaf's registers to 130 ps, so there each SRAM gets a
# buffer of its own beside the leaf's (SRAM_CLOCK_BUFFER).
set sram_leaves {}
foreach {inst net} $sram_clocks {
  set register ""
  foreach iterm [$inst getITerms] {
    if {![string match $::env(SRAM_ADDRESS_PINS) [[$iterm getMTerm] getName]]} continue
    set register [driving_register [$iterm getNet]]
    if {$register ne ""} break
  }
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  if {$register eq "" || [[$register findITerm CLK] getNet] in $sram_leaves} {
    set register [nearest_register $pin $sram_leaves]
  }
  set leaf [[$register findITerm CLK] getNet]
  lappend sram_leaves $leaf
  if {[setting SRAM_CLOCK_BUFFER 0]} {
    # Drive the SRAM from a buffer of its own beside the leaf's buffer, fed from the same net, so
    # that it keeps the leaf's latency while the leaf's registers keep their slew.
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set master [$leaf_buffer getMaster]
    set input ""
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set name [string map {. _ \\ "" [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create [block] $master ${name}_clock_buffer]
    set net [odb::dbNet_create [block] ${name}_clock]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect [[block] findNet VDD] }
        GROUND { $iterm connect [[block] findNet VSS] }
        default {
          if {[$iterm isInputSignal]} { $iterm connect $input }
          if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
      }
    }
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin connect $net
    puts "sram [$inst getName]: clocked by [$buffer getName] ([$master getName]) beside [$leaf_buffer getName] of [$leaf getName] with [$register getName]"
  } else {
    $pin connect $leaf
    puts "sram [$inst getName]: clocked from [$leaf getName] with [$register getName]"
  }
}

# Constrain ports against the tree, then time the built clocks.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# middle of a clock's latency at its sinks, in the slow corner
proc clock_latency {clock} {
  set file [report_file latency_$clock.txt]
  report_clock_latency -clock [get_clocks $clock] -corner slow -digits 1 > $file
  set report [open $file]
  set text [read $report]
  close $report
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> low high]} { error "no latency for $clock" }
  expr {($low + $high) / 2.0}
}

# Delay a clock that is timed together with a later one by buffers at its root, until their
# latencies meet within the step of one buffer.
if {$::env(CTS_BALANCE_CLOCKS) ne ""} {
  lassign $::env(CTS_BALANCE_CLOCKS) early late
  set root [get_nets -of_objects [get_ports $early]]
  for {set index 0} {$index < 20} {incr index} {
    set gap [expr {[clock_latency $late] - [clock_latency $early]}]
    puts [format "clock balance: %s %.1f ps before %s" $early $gap $late]
    if {$gap < $::env(CTS_BALANCE_STEP)} break
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) -net $root -buffer_name ${early}_balance -net_name ${early}_balance
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
  }
}
report_clock_tree_summary cts
report_clock_skew -digits 1 > [report_file cts_skew.txt]
report_clock_latency -digits 1 >> [report_file cts_skew.txt]

# repair slew and load, then setup and hold at both corners
repair_design -slew_margin [setting SLEW_MARGIN 0]
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN)
set before [cell_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_hold_cells cts $before
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement
check_supplies

estimate_parasitics -placement
check_endpoints
report_timing_summary cts_timing.txt
report_corner_slack
report_design_area
save_design
