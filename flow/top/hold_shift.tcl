# Hold repair in scan shift, at the endpoints
source flow/common/load.tcl
source flow/common/reports.tcl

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

# Put the hold delay in front of each failing endpoint, never on a shared net
# This session times shift alone, at 10 ns, so it cannot see the functional setup of the paths that it lengthens.
# repair_timing -hold puts its buffers where the failing paths share a net: on top-13 it put six buffers (about
# 200 ps) behind u_cfg.clear_hold[0], ahead of the fan-out that also feeds 742 functional cfg_clk to core_clk
# endpoints, whose paths had 238 ps of shift hold in hand at FF, and sign-off then read -272.6 ps of functional
# setup there. Here each failing endpoint pin gets its own buffer, round by round, so only the paths that fail
# hold are lengthened. Buffers only, without the delay cells: with them rail-07 put an HB4xp67 (107 ps at SS) on
# two core_clk inputs of the partition, which then missed functional setup by 82 ps.
proc hold_endpoints {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      # An output port takes its buffer on its net, after the driver, and must be the net's only load
      # The port's net bears the port's name.
      set net [get_nets -quiet [get_full_name $pin]]
      if {[llength $net] != 1} {
        error "hold_shift: output port [get_full_name $pin] misses shift hold and has no net of its name"
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "hold_shift: output port [get_full_name $pin] misses shift hold on a net with other loads"
      }
      # The buffer goes beside the port, where the delay is wanted.
      set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      lappend ends [list net $net $location]
    } else {
      lappend ends [list pin $pin {}]
    }
  }
  return [lsort -unique $ends]
}

# Each failing endpoint takes one buffer
proc buffer_endpoints {ends} {
  global added
  foreach end $ends {
    lassign $end kind object location
    # Named here, since insert_buffer crashes making a name of its own for a load pin
    if {$kind eq "pin"} {
      insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [list $object] -buffer_name shift_hold_$added \
        -net_name shift_hold_net_$added
    } else {
      insert_buffer -buffer_cell $::env(HOLD_BUFFER) -net $object -location $location -buffer_name shift_hold_$added \
        -net_name shift_hold_net_$added
    }
    incr added
  }
}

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
set added 0
set rounds $::env(SHIFT_HOLD_ROUNDS)
for {set round 0} {$round < $rounds} {incr round} {
  set ends [hold_endpoints $::env(SHIFT_HOLD_MARGIN)]
  if {![llength $ends]} break
  buffer_endpoints $ends
  puts "hold_shift: round $round, [llength $ends] endpoints buffered"
  detailed_placement
  estimate_parasitics -placement
}
end_route
puts "hold_shift: $added buffers in $round rounds on placement parasitics"

# Rounds on the global routes
# The rounds above time each buffer on placement parasitics, which read the shift paths' hold better than the
# global routes do: top-14 ended them with every endpoint within the margin and read -25.6 ps at FF on its global
# routes. The endpoints that the global routes still show failing get their buffers here, each round timed on a
# new incremental route.
for {set pass 0} {$pass < $::env(SHIFT_HOLD_ROUTED_ROUNDS)} {incr pass} {
  set ends [hold_endpoints $::env(SHIFT_HOLD_MARGIN)]
  if {![llength $ends]} break
  global_route -start_incremental
  buffer_endpoints $ends
  detailed_placement
  end_route
  puts "hold_shift: routed round $pass, [llength $ends] endpoints buffered"
}
set left [llength [hold_endpoints $::env(SHIFT_HOLD_MARGIN)]]
puts "hold_shift: $added buffers at endpoints, $left endpoints left within the margin on the global routes"
global_connect

report_corner_slack $reports/grt_shift_slack.txt

save_stage
