# Global route
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/hold_mend.tcl

load_design
set_cell_padding
set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set reports $::env(FLOW_REPORTS)

# Route on the level's layers, and stop on any overflow
# Each layer gives up its own share of tracks, so that the global routes leave the detailed router room where
# pins and rails crowd it.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets without non-default rules where ROUTE_CLOCK_NDR is 0
# The tree builder gives its nets double spacing. Where a region stays congested, the global router takes that rule
# off one net at a time (GRT-0273), each time after another round of extra iterations: top-08 and top-09 spent 100
# and 25 minutes so on the top's 1,037 tree nets without converging.
if {[info exists ::env(ROUTE_CLOCK_NDR)] && $::env(ROUTE_CLOCK_NDR) == 0} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  puts "grt: non-default rules taken off $released nets"
}
# ROUTE_OPTIONS adds options to each global route, such as a bound on the extra iterations.
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt {*}$route_options

# Repair with routed wire lengths
# Each round of repair moves cells, so the routes of the nets it touched are redone before the next.
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack_before_repair.txt
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt {*}$route_options

estimate_parasitics -global_routing
set options [expr {[info exists ::env(REPAIR_SETUP_OPTIONS)] ? $::env(REPAIR_SETUP_OPTIONS) : ""}]
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$options
repair_hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
mend_hold grt_hold $::env(HOLD_BUFFER) 6 -global_routing 60
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt {*}$route_options
global_connect

# Check antennas
# The kit's technology LEF states no antenna rules, so a clean check is expected here; diodes follow otherwise.
set violations [check_antennas -report_file $reports/grt_antennas.txt]
if {$violations} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $reports/grt_antennas.txt
}

# Report
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack.txt
report_clock_timing $reports/grt_timing.txt
report_clock_tree $reports/grt_tree.txt
report_cells $reports/grt_cells.txt

save_stage
