# Three buffers put in front of partition 2's tap buffer
# Moving a tap (top_tap_moved.tcl) changes no timing on a routed database, whose extracted parasitics stay as they
# were; new cells add their own delay, about 45 ps at SS, whatever the parasitics.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set tap [$block findInst trunk_tap_rail2]
set input [$tap findITerm A]
set previous [$input getNet]
$input disconnect
lassign [$tap getLocation] x y
for {set index 0} {$index < 3} {incr index} {
  set buffer [odb::dbInst_create $block $master tap_delay_case_$index]
  set net [odb::dbNet_create $block tap_delay_case_net_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set previous $net
}
$input connect $previous
