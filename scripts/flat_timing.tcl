# Flat timing across the partition edges
#
# Run for one corner a session, with the settings in the environment (flow/checks.mk):
#   openroad -exit scripts/flat_timing.tcl

proc stop {text} {
  puts "FLAT TIMING FAILED: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set partition_spef [setting FLAT_PARTITION_SPEF]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set margin [setting FLAT_SETUP_MARGIN_PS]
set report_file [setting FLAT_REPORT]

# every input first, so that a missing one fails before any work
set missing {}
foreach file [concat [setting LIB_FILES] [setting SDC_FILE] $partition_netlist $partition_spef $top_netlist $top_spef] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  foreach file $missing { puts "missing: $file" }
  stop "[llength $missing] inputs of the $corner corner are missing"
}

# read the hierarchy: the partition's netlist defines the module that the top instantiates
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics of the top, then of each partition instance
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq [setting FLAT_PARTITION]} { lappend partitions [get_full_name $cell] }
}
if {![llength $partitions]} { stop "$top holds no instance of [setting FLAT_PARTITION]" }
puts "$corner corner: $top with partitions [join $partitions {, }]"
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# Fail on a loaded net that no parasitics cover, which would be timed as if it had no wire. A driver
# whose net has no load, such as an unused carry output, has nothing to annotate.
report_parasitic_annotation -report_unannotated > $report_file
set annotation [open $report_file]
set text [read $annotation]
close $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $text -> unannotated names partial]} {
  stop "unread annotation report: [string range $text 0 400]"
}
set names [string trim $names]
if {[llength $names] != $unannotated} { stop "the annotation report lists [llength $names] of $unannotated drivers" }
set loaded {}
foreach name $names {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { stop "unannotated driver $name is neither a pin nor a port" }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend loaded $name }
}
if {[llength $loaded]} {
  stop "[llength $loaded] loaded drivers have no parasitics at the $corner corner, first [lrange $loaded 0 4]"
}
puts "parasitics: every loaded driver annotated, $partial partially; [llength $names] drivers without a load"

# Worst setup and hold of the paths through each partition's functional pins. A path that starts and
# ends in the top but passes a partition pin also counts. The scan pins are left out: the library's
# scan input arcs hold whatever the scan enable, and the chains are timed in shift mode at each level.
proc functional_pins {instance} {
  set pins {}
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {[string match scan_* $name] || $name eq "test_mode"} continue
    lappend pins $pin
  }
  return $pins
}

set faults 0
set summary {}
foreach instance $partitions {
  set pins [functional_pins $instance]
  foreach {check delay limit} [list setup max $margin hold min 0] {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { stop "no $check path crosses the pins of $instance" }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set text [format "%s %s: worst slack %.1f ps from %s to %s, limit %s ps" $instance $check $slack $start $end $limit]
    lappend summary $text
    if {$slack < $limit} {
      incr faults
      puts "FAIL $text"
    } else {
      puts "ok   $text"
    }
  }
}

# keep the worst crossing paths of each partition
set report [open $report_file w]
puts $report "Flat timing at the $corner corner\n"
puts $report [join $summary \n]
close $report
foreach instance $partitions {
  report_checks -through [functional_pins $instance] -path_delay min_max -format full_clock_expanded -digits 1 >> $report_file
}

if {$faults} { stop "$faults crossings below their limit at the $corner corner" }
puts "FLAT TIMING PASSED at the $corner corner: every partition crossing within its limit"
