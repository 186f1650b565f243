# Timing and size reports

# Report WNS and TNS of every clock's setup paths, and the worst paths, to a file
proc report_clock_timing {file} {
  set handle [open $file w]
  puts $handle [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set wns ""
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$wns eq "" || $slack < $wns} { set wns $slack }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    if {$wns eq ""} { set wns inf }
    puts $handle [format "%-10s %10s %12.1f %10d" $name $wns $tns $failing]
    puts [format "timing: %s wns %s ps, tns %.1f ps, %d failing endpoints" $name $wns $tns $failing]
  }
  close $handle
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
}

# Report cells by kind and flavour
proc report_cells {file} {
  set counts [dict create]
  set flavours [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^([A-Za-z]+)\w*_ASAP7_75t_(L|R|SL)$} $name -> kind flavour]} continue
    dict incr counts $kind
    dict incr flavours $flavour
    incr total
  }
  set handle [open $file w]
  puts $handle "cells $total"
  dict for {flavour count} $flavours {
    puts $handle [format "flavour %-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  foreach kind [lsort [dict keys $counts]] {
    puts $handle [format "kind %-10s %6d" $kind [dict get $counts $kind]]
  }
  close $handle
  puts [format "cells: %d, SLVT %.1f%%" $total [expr {100.0 * [dict get $flavours SL] / max($total, 1)}]]
}

# Report setup and hold slack of every corner to a file, one line a corner
proc report_corner_slack {file} {
  set handle [open $file w]
  puts $handle [format "%-6s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps]
  foreach name $::env(FLOW_CORNERS) {
    set scene [sta::find_scene $name]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts $handle [format "%-6s %12.1f %12.1f %12.1f" $name $setup $tns $hold]
    puts [format "slack: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $name $setup $tns $hold]
  }
  close $handle
}

# Report each clock's insertion delay and spread at its registers, per corner, to a file
# Latencies come from the same measurement that places the port budgets, so they are what signoff sees.
proc report_clock_tree {file} {
  set handle [open $file w]
  puts $handle [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]
  set summary {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners { dict lappend times $corner [expr {1e12 * $seconds}] }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high \
        [expr {$high - $low}]]
      puts [format "clock: %s at %s, %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
      dict set summary $clock $corner [list $low $mean $high]
    }
  }
  close $handle
  return $summary
}
