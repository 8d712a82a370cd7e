# Layout figures check
#
# Run in openroad on a DEF, with the settings in the environment (flow/checks.mk):
#   openroad -exit scripts/check_layout.tcl

set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

proc pass {text} { puts "ok   $text" }

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LAYOUT CHECK FAILED: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

set design [setting DESIGN_NAME]
set items [setting CHECK_ITEMS]
set def_file [setting CHECK_DEF]
foreach item $items {
  if {$item ni {utilization cells timing ports}} {
    puts "LAYOUT CHECK FAILED: unknown item $item"
    exit 1
  }
}

# read the layout
foreach file [concat [setting TECH_LEF] [setting SC_LEFS] [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] $def_file] {
  if {![file readable $file]} {
    puts "LAYOUT CHECK FAILED: $file is missing"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "LAYOUT CHECK FAILED: $def_file holds [$block getName], not $design"
  exit 1
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "editing the design with $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
puts "checking $design in $def_file: $items"

# sort the instances: macros and partitions, physical-only cells, standard cells
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_count [llength $cells]
if {!$cell_count} {
  puts "LAYOUT CHECK FAILED: $def_file holds no standard cells"
  exit 1
}
puts [format "     %d standard cells, %.1f um2, and %.1f um2 of macros" $cell_count $cell_area $macro_area]

# Utilization of the routed design: every standard cell with its taps and buffers, and the macros,
# over the core. Fill and decap cells do not count.
if {"utilization" in $items} {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set target [setting UTILIZATION_TARGET]
  set tolerance [setting UTILIZATION_TOLERANCE]
  if {!$routed} {
    fault [format "utilization %.1f%% is of an unrouted database, the target %s%% is of the routed design" $utilization $target]
  } elseif {abs($utilization - $target) > $tolerance} {
    fault [format "routed utilization %.1f%%, target %s%% within %s points" $utilization $target $tolerance]
  } else {
    pass [format "routed utilization %.1f%%, target %s%% within %s points" $utilization $target $tolerance]
  }
}

# threshold-voltage mix, banned classes and hold buffers
if {"cells" in $items} {
  set slvt 0
  set banned 0
  set banned_sequential 0
  set hold_count 0
  set hold_area 0.0
  set sequential_patterns [setting BANNED_SEQUENTIAL]
  set hold_pattern [setting HOLD_BUFFER_NAMES]
  foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    set is_slvt [string match *_SL $name]
    if {$is_slvt} { incr slvt }
    set is_sequential 0
    foreach pattern $sequential_patterns {
      if {[string match $pattern $name]} { set is_sequential 1 }
    }
    if {[string match *xp33_* $name] || ($is_slvt && $is_sequential)} {
      incr banned
      if {$is_sequential} { incr banned_sequential }
    }
    if {[string match $hold_pattern [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }

  set slvt_share [expr {100.0 * $slvt / $cell_count}]
  set limit [setting SLVT_SHARE_MAX]
  set text [format "SLVT cells %d of %d, %.2f%%, limit %s%%" $slvt $cell_count $slvt_share $limit]
  if {$slvt_share > $limit} { fault $text } else { pass $text }

  set banned_share [expr {100.0 * $banned / $cell_count}]
  set limit [setting BANNED_SHARE_MAX]
  set text [format "banned classes %d of %d cells (%d SLVT flip-flops and latches, %d xp33), %.2f%%, limit under %s%%" \
    $banned $cell_count $banned_sequential [expr {$banned - $banned_sequential}] $banned_share $limit]
  if {$banned_share >= $limit} { fault $text } else { pass $text }

  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set limit [setting HOLD_AREA_MAX]
  set text [format "hold buffers (%s) %d, %.1f um2, %.2f%% of cell area, limit under %s%%" \
    $hold_pattern $hold_count $hold_area $hold_share $limit]
  if {$hold_share >= $limit} { fault $text } else { pass $text }
}

# Worst setup slack in the flow's timing report of this database, at the slow corner. Every
# max-delay path counts, recovery checks among them.
if {"timing" in $items} {
  set report_file [setting CHECK_TIMING]
  if {![file readable $report_file]} {
    puts "LAYOUT CHECK FAILED: timing report $report_file is missing"
    exit 1
  }
  set report [open $report_file]
  set type ""
  set worst ""
  set paths 0
  set endpoint ""
  while {[gets $report line] >= 0} {
    if {[regexp {^Endpoint: (\S+)} $line -> name]} { set endpoint $name }
    if {[regexp {^Path Type: (\w+)} $line -> type]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$type eq ""} {
        puts "LAYOUT CHECK FAILED: slack line without a path type in $report_file"
        exit 1
      }
      if {$type eq "max"} {
        incr paths
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_endpoint $endpoint
        }
      }
      set type ""
    } elseif {[string match "*slack (*" $line]} {
      puts "LAYOUT CHECK FAILED: unread slack line in $report_file: $line"
      exit 1
    }
  }
  close $report
  if {!$paths} {
    puts "LAYOUT CHECK FAILED: no setup path in $report_file"
    exit 1
  }
  set margin [setting SETUP_MARGIN_PS]
  set text [format "worst setup slack %.1f ps over %d reported paths (at %s), margin %s ps" $worst $paths $worst_endpoint $margin]
  if {$worst < $margin} { fault $text } else { pass $text }
}

# Every signal port but the clocks meets a port buffer alone: an input drives only the buffer's input,
# and an output is driven by the buffer. An input that nothing reads needs none.
if {"ports" in $items} {
  set buffer_master [setting PORT_BUFFER]
  set clock_ports [setting CLOCK_PORTS]
  set buffered 0
  set unbuffered 0
  set unread 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set clock 0
    foreach pattern $clock_ports {
      if {[string match $pattern $name]} { set clock 1 }
    }
    if {$clock} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fault "port $name is not connected"
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && ![llength [$net getITerms]]} {
      incr unread
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} { lappend pins $iterm }
    }
    set good [expr {[llength $pins] == 1}]
    if {$good} {
      set inst [[lindex $pins 0] getInst]
      set good [expr {[[$inst getMaster] getName] eq $buffer_master && [llength [$net getBTerms]] == 1}]
    }
    if {$good} {
      incr buffered
    } else {
      set masters {}
      foreach iterm $pins { lappend masters [[[$iterm getInst] getMaster] getName] }
      fault "port $name meets [join $masters {, }], not one $buffer_master alone"
      incr unbuffered
    }
  }
  if {!$unbuffered} { pass "$buffered ports each with one $buffer_master, $unread inputs read by nothing" }
}

if {$faults} {
  puts "LAYOUT CHECK FAILED: $faults faults"
  exit 1
}
puts "LAYOUT CHECK PASSED"
