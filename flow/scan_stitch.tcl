# Scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook scan_stitch

# Follow a clock net back through buffers and inverters to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inputs [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

# sort the scan flip-flops by clock
set scan_cells {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict lappend scan_cells [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}

# Keep each synchronizer's first stage right before its second, so that it feeds that register alone.
proc chain_units {cells} {
  set by_name {}
  foreach inst $cells { dict set by_name [$inst getName] $inst }
  set units {}
  foreach inst $cells {
    set name [$inst getName]
    if {[string match *sync_stage2* $name]} {
      set first [string map {sync_stage2 sync_stage1} $name]
      if {[dict exists $by_name $first]} {
        lappend units [list [dict get $by_name $first] $inst]
        continue
      }
    }
    if {[string match *sync_stage1* $name] && [dict exists $by_name [string map {sync_stage1 sync_stage2} $name]]} continue
    lappend units [list $inst]
  }
  return $units
}

# Split the units into columns of equal count, then run each chain up the column's west half and back
# down its east half, so that it starts and ends near the south edge.
proc order_chains {units count} {
  set units [lsort -real -command {apply {{a b} {
    expr {[lindex [location [lindex $a end]] 0] < [lindex [location [lindex $b end]] 0] ? -1 : 1}
  }}} $units]
  set chains {}
  set total [llength $units]
  for {set index 0} {$index < $count} {incr index} {
    set column [lrange $units [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set by_y {apply {{a b} {expr {[lindex [location [lindex $a end]] 1] < [lindex [location [lindex $b end]] 1] ? -1 : 1}}}}
    set up [lsort -command $by_y [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command $by_y [lrange $column $half end]]
    set chain {}
    foreach unit [concat $up $down] { lappend chain {*}$unit }
    lappend chains $chain
  }
  return $chains
}

# connect one chain from its scan input port to its scan output port
proc stitch {index chain} {
  set previous [[[block] findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [[block] findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $previous

  # drop the tie cell that held the output until now
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
}

set report [open [report_file scan_chains.txt] w]
set index 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $scan_cells $clock]} { error "no scan flip-flops on $clock" }
  set cells [dict get $scan_cells $clock]
  foreach chain [order_chains [chain_units $cells] $count] {
    stitch $index $chain
    puts "chain $index: $clock, [llength $chain] flip-flops"
    puts $report "chain $index $clock [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    incr index
  }
  dict unset scan_cells $clock
}
close $report
if {[dict size $scan_cells]} { error "scan flip-flops on clocks without chains: [dict keys $scan_cells]" }

check_endpoints
save_design
