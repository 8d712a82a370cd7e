# Scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]

load_design
flow_hook scan_swap

# Every plain rising-edge flip-flop gets its scan twin of the same drive and threshold. Flip-flops
# with an asynchronous reset (the reset synchronizers) have no twin and stay unscanned.
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} { return "" }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

set enable [[block] findNet $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} { error "no net $::env(SCAN_ENABLE)" }

set swapped 0
set kept 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq "" || $twin eq "NULL"} {
    incr kept
    puts "not scanned: [$inst getName] ([$master getName])"
    continue
  }

  # note the connections, then put the twin in the same place under the same name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $twin $name]
  $scan setOrient $orientation
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$group ne "NULL"} { $group addInst $scan }

  # The scan input loops back to the register's own output until the chains are stitched, so that
  # every pin stays timed.
  set output [dict get $nets QN]
  if {$output eq "NULL"} { set output [odb::dbNet_create [block] ${name}_scan_loop] }
  foreach pin {CLK D} { [$scan findITerm $pin] connect [dict get $nets $pin] }
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "scan swap: $swapped flip-flops swapped, $kept left as they are"

global_connect
check_supplies
check_endpoints
save_design
