# Eight buffers put between the partition's gate and its tree, so that the gate runs further ahead of its flops
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gate [$block findInst u_gate.u_gate.u_icg]
set output [$gate findITerm GCLK]
set tree [$output getNet]
$output disconnect
lassign [$gate getLocation] x y
set previous [odb::dbNet_create $block gate_delay_net_0]
$output connect $previous
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master gate_delay_$index]
  set next [expr {$index < 7 ? [odb::dbNet_create $block gate_delay_net_[expr {$index + 1}]] : $tree}]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set previous $next
}
