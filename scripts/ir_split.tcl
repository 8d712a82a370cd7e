# IR-drop split check
#
# Holds each level's static IR drop from its sign-off report to the level's limit, and the sum of
# the levels to the limit of the whole rail:
#   tclsh scripts/ir_split.tcl TOTAL_PCT NAME REPORT LIMITS [NAME REPORT LIMITS]...

package require json

proc stop {text} {
  puts "IR SPLIT CHECK FAILED: $text"
  exit 1
}

set total_limit [lindex $argv 0]
set levels [lrange $argv 1 end]
if {![string is double -strict $total_limit] || ![llength $levels] || [llength $levels] % 3} {
  stop "usage: ir_split.tcl TOTAL_PCT NAME REPORT LIMITS..."
}

proc read_file {name} {
  if {![file readable $name]} { stop "$name is missing" }
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

set faults 0
set total 0.0
foreach {name report_file limits_file} $levels {
  # the level's own limit
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_file $limits_file] -> limit]} {
    stop "$limits_file sets no ir_drop_pct"
  }

  # The worst drop is the report's figure, also kept under the ir check.
  if {[catch {json::json2dict [read_file $report_file]} report]} { stop "$report_file is not JSON: $report" }
  if {[dict exists $report figures ir_drop_pct]} {
    set drop [dict get $report figures ir_drop_pct]
  } elseif {[dict exists $report checks ir figures ir_drop_pct]} {
    set drop [dict get $report checks ir figures ir_drop_pct]
  } else {
    stop "$report_file has no ir_drop_pct: the ir check of $name has not run"
  }
  if {![string is double -strict $drop]} { stop "unread ir_drop_pct in $report_file: $drop" }
  set status [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "not recorded"}]

  set text [format "%s: IR drop %.3f%%, limit %s%% (sign-off ir check: %s)" $name $drop $limit $status]
  if {$drop > $limit} {
    incr faults
    puts "FAIL $text"
  } else {
    puts "ok   $text"
  }
  set total [expr {$total + $drop}]
}

set text [format "sum of the levels %.3f%%, limit %s%%" $total $total_limit]
if {$total > $total_limit} {
  incr faults
  puts "FAIL $text"
} else {
  puts "ok   $text"
}
if {$faults} { stop "$faults faults" }
puts [format "IR SPLIT CHECK PASSED: %.3f%% of %s%%" $total $total_limit]
