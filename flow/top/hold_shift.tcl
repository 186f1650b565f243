# Hold repair in scan shift, at the endpoints
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/hold_endpoints.tcl

load_design
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set reports $::env(FLOW_REPORTS)

# Time the shift mode on the global routes
# In shift, scan_clk drives every tree, so the crossings between clocks become paths of one clock with a hold
# check, which the functional repair does not see.
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)
set_wire_parasitics
set_clock_parasitics $::env(CTS_CLOCK_LAYER)
estimate_parasitics -global_routing
# The SDC's port budgets follow the register nearest scan_clk's mean when it is read: read it again now that the
# wires are estimated (flow/top/global_route.tcl gives the cause).
read_constraints $::env(HOLD_SDC)
report_corner_slack $reports/grt_shift_slack_before_repair.txt

# Put the hold delay in front of each failing endpoint, never on a shared net (flow/top/hold_endpoints.tcl)
# This session times shift alone, at 10 ns, so it cannot see the functional setup of the paths that it lengthens.
proc end_route {} {
  global reports
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold_shift.rpt \
    {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
  estimate_parasitics -global_routing
}

# Rounds on placement parasitics
global_route -start_incremental
# insert_buffer legalises each new buffer with the detailed placer, whose grid exists only once it has run in the
# session: without this, the first buffer stopped the run (SIGFPE in Opendp::pointOffMacro).
detailed_placement
set rounds $::env(SHIFT_HOLD_ROUNDS)
for {set round 0} {$round < $rounds} {incr round} {
  set ends [hold_endpoints $::env(SHIFT_HOLD_MARGIN)]
  if {![llength $ends]} break
  buffer_endpoints $ends shift_hold
  puts "hold_shift: round $round, [llength $ends] endpoints buffered"
  detailed_placement
  estimate_parasitics -placement
}
end_route
puts "hold_shift: $::hold_endpoints_added buffers in $round rounds on placement parasitics"

# Rounds on the global routes
# The rounds above time each buffer on placement parasitics, which read the shift paths' hold better than the
# global routes do: top-14 ended them with every endpoint within the margin and read -25.6 ps at FF on its global
# routes. The endpoints that the global routes still show failing get their buffers here, each round timed on a
# new incremental route.
for {set pass 0} {$pass < $::env(SHIFT_HOLD_ROUTED_ROUNDS)} {incr pass} {
  set ends [hold_endpoints $::env(SHIFT_HOLD_MARGIN)]
  if {![llength $ends]} break
  global_route -start_incremental
  buffer_endpoints $ends shift_hold
  detailed_placement
  end_route
  puts "hold_shift: routed round $pass, [llength $ends] endpoints buffered"
}
set left [llength [hold_endpoints $::env(SHIFT_HOLD_MARGIN)]]
puts "hold_shift: $::hold_endpoints_added buffers at endpoints, $left endpoints left within the margin on the global routes"
global_connect

report_corner_slack $reports/grt_shift_slack.txt

save_stage
