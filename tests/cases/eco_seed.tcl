# Banned cells seeded into the frozen database
#
# Turns one flip-flop in 25 to its SLVT twin and one in 25 of the xp5 and xp67 gates below to xp33,
# for the ECO stage's test.

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_libraries
read_db $::env(INPUT_DB)

set db [ord::get_db]
set flops 0
set gates 0
set index 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFFHQN)\w+_ASAP7_75t_[LR]$} $name]} {
    if {[incr index] % 25} continue
    $inst swapMaster [$db findMaster [regsub {_[LR]$} $name _SL]]
    incr flops
  } elseif {[regexp {^(INV|NAND2|OAI22)xp(5|67)(_ASAP7_75t_[LR])$} $name -> base drive suffix]} {
    if {[incr index] % 25} continue
    $inst swapMaster [$db findMaster ${base}xp33$suffix]
    incr gates
  }
}
puts "eco seed: $flops flip-flops to SLVT, $gates gates to xp33"
if {!$flops || !$gates} { error "nothing to seed in $::env(INPUT_DB)" }
write_db $::env(OUTPUT_DB)
