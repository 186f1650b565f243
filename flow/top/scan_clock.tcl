# Top scan clock balance, on the global routes, before the hold repair in shift
# In shift, scan_clk reaches each tree through its clock mux. Its pin stands among the east ports, so on top-09 it
# reached the core_clk mux through 290 ps of repeated wire and the rx_clk and cfg_clk muxes after 160 ps or less:
# the core_clk tree clocked 200 to 300 ps after the others, and shift hold repair put buffer chains on functional
# cfg_clk to core_clk paths that then missed setup by up to 778 ps. Here each mux's scan input gets delay buffers
# until its tree meets the core_clk tree as in function:
# - the cfg_clk registers' mean arrival meets the core_clk registers' mean arrival (the functional trees are
#   balanced so from their own pins);
# - each partition's rx_clk pin meets the same partition's core_clk pin, since the partition's shift constraints
#   put scan_clk on both of its pins at once.
# The core_clk mux is the reference and gets no delay. All arrivals are taken on placement parasitics, so that
# the delay per buffer is measured on the same estimate as the arrivals.

source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/trunk.tcl

# The clock muxes on scan_clk's net, through buffers, as a dict of mux instance name and its scan input
proc scan_clock_muxes {net} {
  set muxes [dict create]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set muxes [dict merge $muxes [scan_clock_muxes [[$inst findITerm Y] getNet]]]
    } elseif {[string match AO22* $master]} {
      dict set muxes [$inst getName] $term
    } else {
      error "scan_clk reaches [$inst getName] ($master), which is no buffer and no clock mux"
    }
  }
  return $muxes
}

# Mean arrival in ps of a list of clock pins
proc mean_arrival {terms corner} {
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [pin_latency $term $corner]}]
  }
  return [expr {$total / [llength $terms]}]
}

# The clock sinks of a mux's tree
proc mux_sinks {mux} {
  set sinks [tree_sinks [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]]
  if {![llength $sinks]} {
    error "the clock mux $mux drives no clock sink"
  }
  return $sinks
}

# Each mux's current and wanted arrival in ps: a dict of mux name and {arrival target}
proc scan_clock_targets {muxes reference corner} {
  sta::worst_slack_cmd max
  set registers [lmap term [mux_sinks $reference] {expr {[[[$term getInst] getMaster] isBlock] ? [continue] : $term}}]
  set register_mean [mean_arrival $registers $corner]
  set result [dict create]
  dict for {mux term} $muxes {
    if {$mux eq $reference} {
      dict set result $mux [list $register_mean $register_mean]
      continue
    }
    set sinks [mux_sinks $mux]
    set pins [lmap sink $sinks {expr {[[[$sink getInst] getMaster] isBlock] ? $sink : [continue]}}]
    if {[llength $pins] == [llength $sinks]} {
      # A partition's rx_clk tree: its pin against the same partition's core_clk pin
      if {[llength $pins] != 1 || [[[lindex $pins 0] getMTerm] getName] ne "rx_clk"} {
        error "the clock mux $mux drives [llength $pins] partition pins, not one rx_clk"
      }
      set core_pin [[[lindex $pins 0] getInst] findITerm core_clk]
      dict set result $mux [list [pin_latency [lindex $pins 0] $corner] [pin_latency $core_pin $corner]]
    } elseif {![llength $pins]} {
      dict set result $mux [list [mean_arrival $sinks $corner] $register_mean]
    } else {
      error "the clock mux $mux drives both registers and partition pins"
    }
  }
  return $result
}

proc balance_scan_clock {report_file corner master step} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_clk]
  if {$port eq "NULL"} {
    error "no scan_clk port"
  }
  set muxes [scan_clock_muxes [$port getNet]]
  if {[dict size $muxes] < 2} {
    error "scan_clk reaches [dict size $muxes] clock muxes"
  }
  set reference ""
  foreach term [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match AO22* [[[$term getInst] getMaster] getName]]} {
      set reference [[$term getInst] getName]
    }
  }
  if {![dict exists $muxes $reference]} {
    error "scan_clk does not reach the core_clk mux"
  }
  estimate_parasitics -placement
  set before [scan_clock_targets $muxes $reference $corner]
  set now $before
  set added [dict create]
  # Two rounds: the planned step first, then the step that the first round showed
  for {set round 0} {$round < 2} {incr round} {
    set counts [dict create]
    dict for {mux pair} $now {
      lassign $pair arrival target
      set count [expr {int(round(($target - $arrival) / $step))}]
      if {$count > 0} {
        pad_before [dict get $muxes $mux] $count $master scan_clock_delay
        dict set counts $mux $count
        dict incr added $mux $count
      }
    }
    if {![dict size $counts]} break
    estimate_parasitics -placement
    set after [scan_clock_targets $muxes $reference $corner]
    set gains {}
    dict for {mux count} $counts {
      lappend gains [expr {([lindex [dict get $after $mux] 0] - [lindex [dict get $now $mux] 0]) / $count}]
    }
    set now $after
    set step [expr {max(3.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    puts [format "scan clock: round %d, %d delay buffers, %.1f ps each" $round [tcl::mathop::+ {*}[dict values $counts]] $step]
  }
  set handle [open $report_file w]
  puts $handle [format "%-24s %10s %10s %8s %10s %10s" mux before_ps target_ps buffers after_ps miss_ps]
  set worst 0.0
  dict for {mux pair} $now {
    lassign $pair arrival target
    set count [expr {[dict exists $added $mux] ? [dict get $added $mux] : 0}]
    set miss [expr {$arrival - $target}]
    set worst [expr {max($worst, abs($miss))}]
    puts $handle [format "%-24s %10.1f %10.1f %8d %10.1f %10.1f" $mux [lindex [dict get $before $mux] 0] $target $count \
      $arrival $miss]
  }
  puts $handle [format "corner %s, placement parasitics, reference %s, worst miss %.1f ps" $corner $reference $worst]
  close $handle
  puts [format "scan clock: %d muxes, each within %.1f ps of its target at %s" [dict size $muxes] $worst $corner]
}

load_design
set_cell_padding
set reports $::env(FLOW_REPORTS)
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)
set_wire_parasitics
set_clock_parasitics $::env(CTS_CLOCK_LAYER)
estimate_parasitics -global_routing
# Read again with the wires estimated, so that the port budgets follow the routed trees (flow/top/global_route.tcl).
read_constraints $::env(HOLD_SDC)
report_corner_slack $reports/grt_shift_slack_unbalanced.txt

# The new buffers are routed before the hold repair times anything through them
global_route -start_incremental

# Drive the clock muxes' select
# test_mode is held by case analysis in both modes, so no repair has seen its net, which runs the die's length to
# ten clock muxes and eight partitions: top-10's sign-off read a slew of 2.87 ns at the rx_clk0 mux's select,
# against a limit of 0.32 ns. The net is repaired here with the case taken off, and the case is set again.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set cells_before [llength [[ord::get_db_block] getInsts]]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports test_mode]
puts "scan clock: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] buffers from repair_design with test_mode free"
balance_scan_clock $reports/grt_scan_clock.txt [lindex $::env(FLOW_CORNERS) 0] $::env(SCAN_CLOCK_DELAY_BUFFER) \
  $::env(SCAN_CLOCK_DELAY_STEP)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_scan_clock.rpt \
  {*}[expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : ""}]
global_connect
estimate_parasitics -global_routing
report_corner_slack $reports/grt_shift_slack_balanced.txt

save_stage
