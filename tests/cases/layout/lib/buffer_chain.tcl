# Damage helper: put a chain of new buffers in front of an input pin
# count buffers of master, named prefix_N with nets prefix_net_N, at (x, y) in database units. The nets are new, so
# extracted parasitics hold none of them and the buffers add their own delay whatever the parasitics.
proc buffer_chain {pin count master prefix x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set previous [$pin getNet]
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  $pin connect $previous
}
