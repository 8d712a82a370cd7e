# Floorplan and scan check
#
# Run in openroad on a placed DEF, with the level's flow settings in the environment:
#   openroad -exit scripts/check_floorplan.tcl
# CHECK_EDIT names a script that changes the design before the checks, for the failing cases.

set design $::env(DESIGN_NAME)
set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

proc pass {text} { puts "ok   $text" }

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc block {} { ord::get_db_block }

# read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "editing the design with $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
puts "checking $design in $::env(CHECK_DEF)"

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# routing layers against the specification's limits
set limits [open $::env(LIMITS_FILE)]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fault "the flow routes up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
if {$::env(PDN_PIN_LAYER) ne $top_supply_layer} {
  fault "supply pins are set on $::env(PDN_PIN_LAYER), the limit is $top_supply_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [[block] getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $top_supply_layer} {
        fault "supply pin [$bterm getName] on [$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
foreach net [[block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]} {
        fault "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
pass "supply pins on $top_supply_layer"

# Utilization of the routed design: the placed cells grow by what repair and the clock tree still
# add, as measured from placement to routing where the level gives it, else as planned.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
set growth $::env(REPAIR_GROWTH)
if {[info exists ::env(PLACED_GROWTH)] && $::env(PLACED_GROWTH) ne ""} { set growth $::env(PLACED_GROWTH) }
set routed [expr {100 * ($cell_area * (1 + $growth) + $macro_area) / $core_area}]
puts [format "     placed utilization %.1f%%, routed estimate %.1f%%" $placed $routed]
if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) ne ""} {
  set target $::env(CORE_UTILIZATION)
  if {abs($routed - $target) > $::env(UTILIZATION_TOLERANCE)} {
    fault [format "routed utilization %.1f%% is off the target of %s%% by more than %s points" $routed $target $::env(UTILIZATION_TOLERANCE)]
  } else {
    pass [format "routed utilization %.1f%% within %s points of %s%%" $routed $::env(UTILIZATION_TOLERANCE) $target]
  }
}

# keep-outs: no cell within the halo of a macro
set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set intruders 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} { fault "[$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
if {!$intruders} { pass "no cell within $::env(MACRO_HALO) um of a macro" }

# Side of the core that a placed macro's signal pins face: west, east, south or north.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc expect_macro {pattern master count side edge} {
  set found 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    incr found
    set box [$inst getBBox]
    set name [$inst getName]
    set faces [pin_side $inst]
    if {$faces ne $side} {
      fault "$name faces its pins $faces, not $side"
    } else {
      pass "$name pins face $side"
    }
    set gaps [dict create west [expr {[microns [$box xMin]] - $::core_left}] east [expr {$::core_right - [microns [$box xMax]]}] \
      south [expr {[microns [$box yMin]] - $::core_bottom}] north [expr {$::core_top - [microns [$box yMax]]}]]
    if {$edge ne "" && [dict get $gaps $edge] > 0.5} {
      fault [format "%s stands %.2f um off the %s edge" $name [dict get $gaps $edge] $edge]
    }
  }
  if {$found != $count} { fault "$count macros $pattern expected, $found found" }
}

# pins of ports matching a pattern on one edge of the die, optionally within an x span
proc expect_pins {patterns edge {from ""} {to ""}} {
  set die [[block] getDieArea]
  set wrong 0
  set seen 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
    incr seen
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on [expr {$y >= [$die yMax] - 500 ? "north" : ($y <= [$die yMin] + 500 ? "south" : "side")}]
    if {$on ne $edge || ($from ne "" && ($x < $from || $x > $to))} {
      incr wrong
      if {$wrong <= 5} { fault "pin $name is on the $on edge at x [format %.2f $x]" }
    }
  }
  if {!$seen} { fault "no pin matches $patterns" }
  if {!$wrong} { pass "[llength $patterns] pin groups, $seen pins, on the $edge edge" }
  return $seen
}

set all_pins [llength [lmap bterm [[block] getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { set bterm } else continue }]]

if {$design eq "cpri_port"} {
  # portrait outline
  set aspect [expr {$die_height / $die_width}]
  if {abs($aspect - $::env(CORE_ASPECT)) > 0.1} {
    fault [format "outline %.1f x %.1f um is %.2f high to 1 wide, not %s" $die_width $die_height $aspect $::env(CORE_ASPECT)]
  } else {
    pass [format "outline %.1f x %.1f um, %.2f high to 1 wide" $die_width $die_height $aspect]
  }

  # macros: receive stack west, transmit east, maps in the south band, pins to the middle
  expect_macro *u_rx_align.* fakeram_256x64 2 east west
  expect_macro *u_tx_align.* fakeram_256x64 1 west east
  expect_macro *u_unpacker.* fakeram7_64x28 1 east west
  expect_macro *u_packer.* fakeram7_64x28 1 west east

  # pins: SerDes and the lane clock north, all else south
  set north [expect_pins {serdes_* lane_clk lane_rst_n} north]
  set south [expect_pins {xrx_* xtx_* cwrx_* cwtx_* tmr_* cfg_* axc_limit* core_clk core_rst_n scan_* test_mode} south]
  if {$north + $south != $all_pins} { fault "[expr {$all_pins - $north - $south}] pins belong to no edge group" }
} else {
  # partitions in a row below the north band, channels at most the limit
  set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [lmap inst $macros { if {[[$inst getMaster] getName] eq $::env(PARTITION)} { set inst } else continue }]]
  if {[llength $partitions] != 4} { fault "4 partitions expected, [llength $partitions] found" }
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    set band [expr {$core_top - [microns [$box yMax]]}]
    if {abs($band - $::env(NORTH_BAND)) > 0.5} {
      fault [format "%s stands %.2f um below the north edge, not %s" [$inst getName] $band $::env(NORTH_BAND)]
    } else {
      pass [format "%s stands %.2f um below the north edge" [$inst getName] $band]
    }
    if {[$inst getOrient] ne "R0"} { fault "[$inst getName] is turned [$inst getOrient]" }
    if {$previous ne ""} {
      set channel [expr {[microns [$box xMin]] - [microns [[$previous getBBox] xMax]]}]
      if {$channel > $::env(PARTITION_CHANNEL_MAX)} {
        fault [format "channel of %.2f um between %s and %s" $channel [$previous getName] [$inst getName]]
      } else {
        pass [format "channel of %.2f um between %s and %s" $channel [$previous getName] [$inst getName]]
      }
    }
    set previous $inst
  }

  # banks below the partitions, pins facing west into the channel beside each
  foreach index {0 1 2 3} {
    expect_macro *u_bank_rx$index* fakeram_256x64 1 west ""
    expect_macro *u_bank_tx$index* fakeram_256x64 1 west ""
  }

  # pins: each port's SerDes pins and lane clock above its partition, all else south
  set north 0
  foreach port {0 1 2 3} {
    set box [[lindex $partitions $port] getBBox]
    incr north [expect_pins "serdes${port}_* lane${port}_clk lane${port}_rst_n" north [microns [$box xMin]] [microns [$box xMax]]]
  }
  set south [expect_pins {s_axis_* m_axis_* cm_* frame_pulse s_axil_* irq scan_* test_mode core_clk core_rst_n axil_clk axil_rst_n} south]
  if {$north + $south != $all_pins} { fault "[expr {$all_pins - $north - $south}] pins belong to no edge group" }
}

# Follow a net back through buffers and inverters to the port that drives it.
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inputs [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan chains: trace each from its input port to its output port
set expected {}
foreach {clock count} $::env(SCAN_CHAINS) { lappend expected {*}[lrepeat $count $clock] }
set scan_cells {}
set enable_faults 0
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  dict set scan_cells [$inst getName] 0
  if {[source_port [[$inst findITerm SE] getNet]] ne $::env(SCAN_ENABLE)} { incr enable_faults }
}
if {$enable_faults} { fault "$enable_faults scan enables are not driven from $::env(SCAN_ENABLE)" }
set enable_loads [llength [[[[block] findBTerm $::env(SCAN_ENABLE)] getNet] getITerms]]
if {$enable_loads > $::env(SCAN_ENABLE_FANOUT)} {
  fault "$::env(SCAN_ENABLE) drives $enable_loads pins unbuffered"
} else {
  pass "$::env(SCAN_ENABLE) is buffered, $enable_loads loads on the port"
}

# Follow a scan output back through buffers and inverters to the flip-flop that drives it.
proc driving_register {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} { return $inst }
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set chained 0
for {set index 0} {$index < [llength $expected]} {incr index} {
  set output [[block] findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fault "scan_out\[$index\] is not connected"
    continue
  }
  # walk backwards from the output to the input port
  set chain {}
  set inst [driving_register [$output getNet]]
  while {$inst ne ""} {
    set chain [linsert $chain 0 $inst]
    set si [[$inst findITerm SI] getNet]
    if {$si ne "NULL" && [source_port $si] eq "scan_in\[$index\]"} break
    set inst [driving_register $si]
    if {[llength $chain] > 100000} break
  }
  if {![llength $chain] || [source_port [[[lindex $chain 0] findITerm SI] getNet]] ne "scan_in\[$index\]"} {
    fault "chain $index does not reach scan_in\[$index\]"
    continue
  }
  set clocks [lsort -unique [lmap inst $chain { source_port [[$inst findITerm CLK] getNet] }]]
  if {$clocks ne [list [lindex $expected $index]]} {
    fault "chain $index runs on $clocks, not [lindex $expected $index]"
  }
  set last [[lindex $chain end] getName]
  if {[string match *sync_stage1* $last]} { fault "chain $index ends on the synchronizer stage $last" }
  foreach inst $chain {
    set name [$inst getName]
    if {[dict exists $scan_cells $name] && [dict get $scan_cells $name]} { fault "$name is in two chains" }
    dict set scan_cells $name 1
  }
  for {set at 0} {$at < [llength $chain] - 1} {incr at} {
    set name [[lindex $chain $at] getName]
    if {[string match *sync_stage1* $name] &&
        [[lindex $chain [expr {$at + 1}]] getName] ne [string map {sync_stage1 sync_stage2} $name]} {
      fault "$name feeds a register other than its second stage"
    }
  }
  incr chained [llength $chain]
  pass "chain $index: [llength $chain] registers on [lindex $expected $index]"
}
set loose [lmap {name used} $scan_cells { if {!$used} { set name } else continue }]
if {[llength $loose]} {
  fault "[llength $loose] scan registers are in no chain, such as [lindex $loose 0]"
}
set extra [[block] findBTerm "scan_out\[[llength $expected]\]"]
if {$extra ne "NULL" && $design eq "cpri_port"} { fault "scan_out\[[llength $expected]\] exists beyond the chains set" }
pass "$chained scan registers in [llength $expected] chains"

if {$faults} {
  puts "FLOORPLAN CHECK FAILED: $faults faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
