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
repair_hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold_shift.rpt
global_connect

estimate_parasitics -global_routing
report_corner_slack $reports/grt_shift_slack.txt

save_stage
