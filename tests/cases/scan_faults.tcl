# Scan faults for the scan shift simulation's failing run
#
# Writes a copy of a stitched netlist in which the second register of one chain is bypassed, so
# that the chain is one register short and its output polarity turns:
#   tclsh tests/cases/scan_faults.tcl NETLIST CHAIN_REPORT CHAIN COPY

lassign $argv netlist_file report_file chain copy_file

# find the register to bypass and the one after it
set report [open $report_file]
set names {}
set in_chain 0
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set in_chain [expr {$index == $chain}]
  } elseif {$in_chain && [llength $names] < 2} {
    lappend names [string map {\\ {}} [string trim $line]]
  }
}
close $report
lassign $names bypassed next
if {$next eq ""} { error "chain $chain is not in $report_file" }

set file [open $netlist_file]
set netlist [read $file]
close $file

# Match an instance by its escaped name, up to the end of its connections.
proc instance {netlist name} {
  set pattern "\\\\[string map {\[ \\\[ \] \\\] . \\. \$ \\\$} $name] +\\((\[^;\]*)\\);"
  if {![regexp -indices $pattern $netlist range]} { error "no instance $name" }
  return $range
}

lassign [instance $netlist $bypassed] from to
regexp {\.SI\(([^)]+)\)} [string range $netlist $from $to] -> scan_input
regexp {\.QN\(([^)]+)\)} [string range $netlist $from $to] -> scan_output
lassign [instance $netlist $next] from to
set text [string range $netlist $from $to]
set edited [string map [list ".SI($scan_output)" ".SI($scan_input)"] $text]
if {$edited eq $text} { error "$next does not take $scan_output on SI" }
set netlist [string replace $netlist $from $to $edited]

set file [open $copy_file w]
puts -nonewline $file $netlist
close $file
puts "bypassed $bypassed in chain $chain: $next now takes $scan_input"
