# Hold repair in scan shift
source flow/common/load.tcl
source flow/common/reports.tcl

load_design
set_cell_padding
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set reports $::env(FLOW_REPORTS)

# Time the shift mode on the global routes
# In shift, scan_clk drives both trees, so the crossings between them become paths of one clock with a hold
# check, which the functional repair does not see.
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)
set_wire_parasitics
set_clock_parasitics $::env(CTS_CLOCK_LAYER)
estimate_parasitics -global_routing
report_corner_slack $reports/grt_shift_slack_before_repair.txt

# Repair hold and route the new buffers
global_route -start_incremental
# Buffers only, without the delay cells: this session times shift alone, at 10 ns, so it cannot see the functional
# setup of the paths that it lengthens. With the delay cells, rail-07 put an HB4xp67 (107 ps at SS) on two core_clk
# inputs of the partition, which then missed functional setup by 82 ps.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold_shift.rpt \
  {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
global_connect

estimate_parasitics -global_routing
report_corner_slack $reports/grt_shift_slack.txt

save_stage
