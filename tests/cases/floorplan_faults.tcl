# Floorplan faults for the check's failing run
#
# Turns the transmit alignment macro so that its pins face the east edge, moves a SerDes pin to the
# south edge and takes one register out of its scan chain.

set block [ord::get_db_block]

# turn the transmit alignment macro
foreach inst [$block getInsts] {
  if {[string match *u_tx_align.*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# move serdes_tx_block[0] to the south edge
set pin [lindex [[$block findBTerm {serdes_tx_block[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

# take the first register whose output feeds another scan input out of its chain
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set bypassed ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect [[$inst findITerm SI] getNet]
      set bypassed [$inst getName]
    }
  }
  if {$bypassed ne ""} break
}
puts "took $bypassed out of its chain"
