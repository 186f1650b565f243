# rmu_rail clock trees
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/scan_order.tcl
source flow/common/hold_mend.tcl

load_design
set_cell_padding
set ::flow_scan_enable_free 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_clock_parasitics $::env(CTS_CLOCK_LAYER)
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# Move the partition clock gate next to the core_clk pin
# It is the one gate whose clock comes straight from the port; the synthesis gates hang below it.
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
set partition_gate ""
foreach term [$core_net getITerms] {
  if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
    set partition_gate [$term getInst]
  }
}
if {$partition_gate eq ""} {
  error "no clock gate hangs on core_clk"
}
set pin_box [$core_port getBBox]
set core [$block getCoreArea]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set gate_y [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$partition_gate setLocation $gate_x $gate_y
$partition_gate setPlacementStatus PLACED
detailed_placement
puts [format "clock gate %s at %.2f %.2f um" [$partition_gate getName] \
  [ord::dbu_to_microns [lindex [$partition_gate getLocation] 0]] [ord::dbu_to_microns [lindex [$partition_gate getLocation] 1]]]

# Build both trees
# Levels are balanced across the synthesis gates, so that gated and free registers arrive together.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree [report_clock_tree $reports/cts_tree_built.txt]

# Stitch the chains again, leaf by leaf of the trees
# Links between flops on one leaf need no hold buffer, and only the links between leaves are left to repair.
set domains [scan_domains]
set chains {}
foreach {index root} $::env(SCAN_CHAINS) {
  set chain [order_by_clock_leaf [dict get $domains $root] $::env(SCAN_STRIP_UM)]
  set chain [anchor_chain_ends $chain $index $::env(SCAN_SYNC_FIRST)]
  set last_output [link_chain $chain [scan_head_net $index]]
  set end_cell [$block findInst scan_out_driver_$index]
  [$end_cell findITerm A] disconnect
  [$end_cell findITerm A] connect $last_output
  lappend chains $index $root $chain [[$end_cell getMaster] getName]
  puts "scan: chain $index on $root, [llength $chain] flops, last [[lindex $chain end] getName]"
}
puts "scan: removed [remove_idle_buffers] buffers left idle by the new links"
write_chain_report $reports/scan_chains.txt $chains

# Lengthen each root to its planned latency
# The top's trunk is balanced to the plan's figure at the partition pin, so the local tree must supply it. rx_clk is
# brought to the same latency, because scan_clk drives both trees in shift and its registers must meet hold across
# them. Each buffer goes between the pin and the tree it drives, and is made in the database directly, because
# insert_buffer on a clock port's net stops at EST-0104.
proc lengthen_root {port master name location} {
  set block [ord::get_db_block]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

foreach {clock target} [list core_clk $::env(CTS_CORE_LATENCY) rx_clk $::env(CTS_RX_LATENCY)] {
  set port [$block findBTerm $clock]
  set pin_box [$port getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 1000}]]
  set added 0
  lassign [dict get $tree $clock SS] low mean high
  while {$mean < $target - 10 && $added < 40} {
    lengthen_root $port $::env(CTS_DELAY_BUFFER) ${clock}_delay_$added $location
    incr added
    estimate_parasitics -placement
    set tree [report_clock_tree $reports/cts_tree.txt]
    lassign [dict get $tree $clock SS] low mean high
  }
  puts "$clock root: $added delay buffers, mean insertion [format %.1f $mean] ps at SS"
}
global_connect
detailed_placement

# Read the constraints again with the trees built
# Port budgets now count from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_corner_slack $reports/cts_slack_before_repair.txt

# Repair slew and capacitance, then setup and hold at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_buffer_percent 40
estimate_parasitics -placement
mend_hold cts_hold $::env(HOLD_BUFFER) 6 -placement 60
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the trees and the timing
estimate_parasitics -placement
report_clock_tree $reports/cts_tree.txt
report_corner_slack $reports/cts_slack.txt
report_clock_timing $reports/cts_timing.txt
report_cells $reports/cts_cells.txt
utl::teeFileBegin $reports/cts_area.txt
report_design_area
utl::teeFileEnd

save_stage
