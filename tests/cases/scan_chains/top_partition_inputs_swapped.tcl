# Partition scan inputs swapped
# Partition 0's two scan inputs trade nets, so its rx_clk chain is fed from the top's core_clk chain port and the
# other way round.
set rail [$block findInst u_rail0]
set first [$rail findITerm {scan_in[0]}]
set second [$rail findITerm {scan_in[1]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "damage: u_rail0/scan_in\[0\] on [$second_net getName], u_rail0/scan_in\[1\] on [$first_net getName]"
