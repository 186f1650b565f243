# core_clk trunk taps and latencies
source [expr {[info exists ::env(TRUNK_PLAN)] ? $::env(TRUNK_PLAN) : "flow/top/trunk_plan.tcl"}]

# The STA pin of a database pin
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock latency of a pin at a corner in ps, midway between early and late, as the port budgets count it
proc pin_latency {iterm corner} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  foreach edge {rise fall} {
    set found [::clock_arrival::at_vertex $vertex $edge 1]
    dict for {clock corners} $found {
      if {[dict exists $corners $corner]} {
        return [expr {1e12 * [dict get $corners $corner]}]
      }
    }
  }
  error "no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each tap's sink pin: the one load of the net that trunk_tap_<name> drives
proc trunk_taps {} {
  set block [ord::get_db_block]
  set taps [dict create]
  foreach name [dict keys $::trunk_plan] {
    set buffer [$block findInst trunk_tap_$name]
    if {$buffer eq "NULL"} {
      error "no trunk_tap_$name in the layout"
    }
    set loads {}
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] != 1} {
      error "trunk_tap_$name drives [llength $loads] pins, not one"
    }
    dict set taps $name [lindex $loads 0]
  }
  return $taps
}

# Measure every tap at every corner, as a dict of name, corner and ps
proc tap_latencies {corners} {
  sta::worst_slack_cmd max
  set result [dict create]
  dict for {name term} [trunk_taps] {
    foreach corner $corners {
      dict set result $name $corner [pin_latency $term $corner]
    }
  }
  return $result
}

# Write the taps against the plan; returns the largest miss in ps
proc report_taps {file corners} {
  set latencies [tap_latencies $corners]
  set worst 0.0
  set handle [open $file w]
  puts $handle [format "%-8s %-6s %10s %12s %8s" tap corner plan_ps measured_ps miss_ps]
  dict for {name by_corner} $latencies {
    dict for {corner measured} $by_corner {
      set plan [dict get $::trunk_plan $name $corner]
      set miss [expr {$measured - $plan}]
      set worst [expr {max($worst, abs($miss))}]
      puts $handle [format "%-8s %-6s %10.1f %12.1f %8.1f" $name $corner $plan $measured $miss]
      puts [format "tap: %s at %s, %.1f ps against %.0f planned" $name $corner $measured $plan]
    }
  }
  close $handle
  return $worst
}

# A placed clock buffer at x y (database units) with a clock net of its own on its output
# The buffers are made in the database directly, because insert_buffer on a clock net stops at EST-0104.
proc pad_buffer {master prefix x y} {
  set block [ord::get_db_block]
  set name ${prefix}_[incr ::pad_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
if {![info exists ::pad_count]} {
  set ::pad_count 0
}

# Put count buffers in series right after a driver pin, taking over all its loads
proc pad_after {driver count master prefix} {
  lassign [[$driver getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$driver getNet]
    set inst [pad_buffer $master $prefix $x $y]
    set output [[$inst findITerm Y] getNet]
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $output
      }
    }
    [$inst findITerm A] connect $net
    set driver [$inst findITerm Y]
  }
}

# Put count buffers in series right before a load pin
proc pad_before {load count master prefix} {
  lassign [[$load getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [$load getNet]
    set inst [pad_buffer $master $prefix $x $y]
    $load disconnect
    [$inst findITerm A] connect $net
    $load connect [[$inst findITerm Y] getNet]
  }
}

# Walk a clock net through buffers and inverters
# With gates set, the walk stops at each clock gate and returns the gates; otherwise it goes through them and
# returns the sink pins.
proc tree_walk {net gates} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[tree_walk [[$inst findITerm Y] getNet] $gates]
    } elseif {[string match ICG* $master]} {
      if {$gates} {
        lappend found $inst
      } else {
        lappend found {*}[tree_walk [[$inst findITerm GCLK] getNet] $gates]
      }
    } elseif {!$gates} {
      lappend found $term
    }
  }
  return $found
}

# Clock sinks below a net, through buffers, inverters and clock gates
proc tree_sinks {net} {
  return [tree_walk $net 0]
}

# Mean latency in ps of a list of sink pins at a corner
proc mean_latency {sinks corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set low inf
  set high -inf
  foreach term $sinks {
    set latency [pin_latency $term $corner]
    set total [expr {$total + $latency}]
    set low [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
  }
  return [list [expr {$total / [llength $sinks]}] $low $high]
}
