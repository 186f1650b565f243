# Partition 3's rx_clk pin fed through sixteen extra buffers
# The ten of top_slow_rx_clk.tcl brought rx_clk3 on top-13's extracted routes to 575.6 ps only, under the 600 ps
# limit; sixteen new cells, whose nets the extracted parasitics do not hold, add about 240 ps.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set partition [$block findInst u_rail3]
set pin [$partition findITerm rx_clk]
set previous [$pin getNet]
$pin disconnect
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block $master slower_rx_$index]
  set net [odb::dbNet_create $block slower_rx_net_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$pin getBBox] xMin] [expr {[[$partition getBBox] yMin] - 2000}]
  $buffer setPlacementStatus PLACED
  set previous $net
}
$pin connect $previous
