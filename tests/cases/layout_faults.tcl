# Layout faults for the layout check's failing run
#
# Turns every other standard cell to its SLVT twin, flip-flops included, turns the small inverters
# to xp33 and adds unplaced hold buffers worth an eighth of the cell area.

set block [ord::get_db_block]
set db [ord::get_db]

# swap every other cell to SLVT
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![string match *_ASAP7_75t_R [$master getName]]} continue
  incr index
  if {$index % 2} continue
  set twin [$db findMaster [regsub {_R$} [$master getName] _SL]]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "turned $swapped cells to SLVT"

# swap the small inverters to xp33
set weak [$db findMaster INVxp33_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "INVxp67_ASAP7_75t_R"} {
    $inst swapMaster $weak
    incr count
  }
}
puts "turned $count inverters to xp33"

# add hold buffers until they hold an eighth of the cell area
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} { set area [expr {$area + double([$master getWidth]) * [$master getHeight]}] }
}
set buffer [$db findMaster HB4xp67_ASAP7_75t_R]
set added 0.0
set count 0
while {$added < $area / 8} {
  odb::dbInst_create $block $buffer hold_fault$count
  set added [expr {$added + [$buffer getWidth] * [$buffer getHeight]}]
  incr count
}
puts "added $count hold buffers"
