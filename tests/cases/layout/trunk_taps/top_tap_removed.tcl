# Partition 6's tap buffer removed and its pin put back on the trunk
set block [ord::get_db_block]
set tap [$block findInst trunk_tap_rail6]
set trunk [[$tap findITerm A] getNet]
set pin [[$block findInst u_rail6] findITerm core_clk]
set tap_net [$pin getNet]
odb::dbInst_destroy $tap
$pin disconnect
odb::dbNet_destroy $tap_net
$pin connect $trunk
