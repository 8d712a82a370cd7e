# Take the port buffer off xtx_rsp_valid's net

set block [ord::get_db_block]
set port_net [[$block findBTerm xtx_rsp_valid] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set buffer_name [$buffer getName]
foreach pin [$buffer getITerms] {
  if {[$pin isOutputSignal]} { set out_net [$pin getNet] }
}
foreach load [$out_net getITerms] {
  if {[$load getInst] eq $buffer} continue
  $load disconnect
  $load connect $port_net
}
odb::dbInst_destroy $buffer
puts "removed the port buffer $buffer_name"
