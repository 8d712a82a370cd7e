# Netlist for the equivalence check

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(INPUT_DB)

# The RTL has no scan chains, so the scan outputs leave the compared netlist.
foreach bterm [[block] getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    # The layout keeps each port's net dont_touch, which this copy need not.
    [$bterm getNet] setDoNotTouch 0
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [physical_cells] $::env(OUTPUT_NETLIST)
