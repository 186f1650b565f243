# Top global route
# The partition's stage (flow/common/global_route.tcl) stays as signed off; the top's differs from it in four ways:
# 1. the clock trees' cells keep their masters through timing repair (flow/top/clock_keep.tcl);
# 2. the SDC is read again once the wires are estimated on the global routes;
# 3. hold is repaired at the failing endpoints, in bounded rounds, and only where setup has room;
# 4. nothing is repaired on a shared net (flow/top/hold_endpoints.tcl).
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/clock_keep.tcl
source flow/top/hold_endpoints.tcl

load_design
set_cell_padding
set ::flow_scan_enable_free 1
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set reports $::env(FLOW_REPORTS)
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]

# Route on the level's layers
# Each layer gives up its own share of tracks, so that the global routes leave the detailed router room where
# pins and rails crowd it.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Clock nets without non-default rules where ROUTE_CLOCK_NDR is 0 (flow/common/global_route.tcl gives the cause)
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
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt {*}$route_options

# Port budgets are measured on the global routes
# The SDC's port delays are set from the register nearest each clock's mean arrival (at_mean_arrival), measured
# when the SDC is read. Read before any wire is estimated, when the trees have no wire delay, it chose in top-15
# u_bank_cluster.stage2_recv_id[0], a band sector 5 register that stood at 779.5 ps on the global routes against
# core_clk's mean of 606.0, so every core_clk input port's budget started 173.5 ps late (scan_in[1] into u_rail0
# was the worst path, -198.4 ps) and every output's 173.5 ps early.
estimate_parasitics -global_routing
array unset ::clock_arrival::chosen
read_constraints $::env(FLOW_SDC)
foreach {name pin} [array get ::clock_arrival::chosen] {
  puts "grt: [lindex [split $name ,] 0] ports referenced to [lindex [split $name ,] 1]"
}
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack_before_repair.txt

# Repair slew and capacitance with the clock stage's margins, then setup, with routed wire lengths
# Each round of repair moves cells, so the routes of the nets it touched are redone before the next.
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_design.rpt {*}$route_options
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$::env(ROUTE_SETUP_OPTIONS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_timing.rpt {*}$route_options
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack_after_setup.txt

# Hold at the failing endpoints, on the global routes
# repair_timing -hold on the global routes took 63 minutes for nine buffers in top-15's stage, and had not ended
# after 90 minutes on top-16's 1,440 endpoints. Here each endpoint under ROUTE_HOLD_MARGIN at either corner whose
# setup slack keeps ROUTE_HOLD_SETUP_ROOM gets one HOLD_BUFFER a round, each round timed on a new incremental
# route, for at most ROUTE_HOLD_ROUNDS rounds. What is left stands in the report and goes to the later stages.
for {set round 0} {$round < $::env(ROUTE_HOLD_ROUNDS)} {incr round} {
  set ends [hold_endpoints $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_HOLD_SETUP_ROOM)]
  if {![llength $ends]} break
  global_route -start_incremental
  buffer_endpoints $ends grt_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold.rpt {*}$route_options
  estimate_parasitics -global_routing
  puts "grt: hold round $round, [llength $ends] endpoints buffered, $::hold_endpoints_kept left for want of setup room"
}
set left [llength [hold_endpoints $::env(ROUTE_HOLD_MARGIN) $::env(ROUTE_HOLD_SETUP_ROOM)]]
puts "grt: $::hold_endpoints_added hold buffers, $left endpoints left within the margin, $::hold_endpoints_kept more without setup room"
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
