# Trunk tap latencies against the plan

source [file dirname [info script]]/common.tcl

set corners {SS FF}
set block [load_layout $corners]
set limit [dict get $targets tap_error_ps]

# Read the plan: tap name -> {SS ps FF ps}
source [setting CHECK_PLAN]
if {![info exists trunk_plan] || ![dict size $trunk_plan]} {
  error "[setting CHECK_PLAN] sets no trunk_plan"
}
puts "plan: [dict size $trunk_plan] taps in [setting CHECK_PLAN]"

# Check that the plan names every tap
set unplanned {}
foreach name [dict get $targets trunk_taps] {
  if {![dict exists $trunk_plan $name]} {
    lappend unplanned $name
  }
}
puts "taps without a plan: [expr {[llength $unplanned] ? $unplanned : "none"}]"
verdict trunk_plan_missing [expr {![llength $unplanned]}] [llength $unplanned] 0

# Build a small trunk of the self-test's own on a database that has none
if {[info exists ::env(CHECK_PREPARE)] && $::env(CHECK_PREPARE) ne ""} {
  puts "prepare: $::env(CHECK_PREPARE)"
  source $::env(CHECK_PREPARE)
}
apply_damage
load_timing $corners

# Measure each tap where its buffer's net reaches its loads
# The plan gives the latency at the tap's sinks (a partition's clock pin, a gate's clock pin or the root of a local
# tree), so every load of the tap net is measured and the one farthest from the plan is judged.
dict for {name plan} $trunk_plan {
  set inst [$block findInst trunk_tap_$name]
  if {$inst eq "NULL"} {
    foreach corner $corners {
      verdict trunk_tap_${name}_$corner 0 missing $limit
    }
    continue
  }
  set net NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
  if {$net eq "NULL"} {
    foreach corner $corners {
      verdict trunk_tap_${name}_$corner 0 unconnected $limit
    }
    continue
  }
  foreach corner $corners {
    set arrivals {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $times core_clk $corner]} {
        lappend arrivals [expr {1e12 * [dict get $times core_clk $corner]}]
      }
    }
    if {![llength $arrivals]} {
      verdict trunk_tap_${name}_$corner 0 unclocked $limit
      continue
    }
    lassign [spread $arrivals] count low mean high
    set planned [dict get $plan $corner]
    set error [expr {max(abs($low - $planned), abs($high - $planned))}]
    puts [format "tap %s at %s: %d loads, %.1f to %.1f ps, planned %.1f ps" $name $corner $count $low $high $planned]
    verdict trunk_tap_${name}_$corner [expr {$error <= $limit}] [format %.1f $error] $limit
  }
}

finish
