# Three buffers put in front of partition 2's tap buffer
# Moving a tap (top_tap_moved.tcl) changes no timing on a routed database, whose extracted parasitics stay as they
# were; new cells add their own delay, about 45 ps at SS, whatever the parasitics.
source tests/cases/layout/lib/buffer_chain.tcl
set tap [[ord::get_db_block] findInst trunk_tap_rail2]
lassign [$tap getLocation] x y
buffer_chain [$tap findITerm A] 3 BUFx2_ASAP7_75t_R tap_delay_case $x $y
