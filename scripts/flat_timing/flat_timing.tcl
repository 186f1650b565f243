# Flat timing across the hierarchy

source [file dirname [info script]]/../layout/common.tcl

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set partition [setting FLAT_PARTITION]
set reports [setting FLAT_REPORTS]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set partition_spef [setting FLAT_PARTITION_SPEF]
file mkdir $reports
puts "flat timing of $mode at $corner"

# Apply a bad input, in the self-test only
# A case that stops by itself exits with its own status, so that the self-test does not count it as caught.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "case: $::env(FLAT_CASE)"
  if {[catch {source $::env(FLAT_CASE)} message]} {
    puts "case failed: $message"
    exit 3
  }
}

# Check that every input exists
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef {*}[setting FLAT_SDC_$mode]] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# Read the corner's cells and the SRAMs
foreach lib [setting FLAT_LIBS_$corner] {
  read_liberty $lib
}

# Link the top with the partition's netlist in every instance
read_verilog $top_netlist
read_verilog $partition_netlist
link_design [setting FLAT_TOP]
set instances {}
foreach cell [get_cells -filter "ref_name == $partition" *] {
  set instance [get_full_name $cell]
  if {![get_property $cell is_hierarchical] || ![llength [get_cells $instance/*]]} {
    error "$instance is not linked to a netlist of $partition with cells"
  }
  lappend instances $instance
}
set instances [lsort -dictionary $instances]
if {![llength $instances]} {
  error "the top holds no instance of $partition"
}
puts "linked [llength $instances] instances of $partition: $instances"
puts "cells: [llength [get_cells -hierarchical -filter is_hierarchical==0 *]]"

# Read the parasitics of the top and of every partition instance
proc read_parasitics {} {
  upvar #0 top_spef top_spef partition_spef partition_spef instances instances
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}
set start [clock seconds]
read_parasitics
puts "read parasitics in [expr {[clock seconds] - $start}] s"

# Check that every loaded net is annotated
# Drivers of nets without loads (unused input bits, SRAM outputs, the tree's dummy loads) have no parasitics to read.
report_parasitic_annotation -report_unannotated > $reports/annotation.txt
set handle [open $reports/annotation.txt]
set lines [split [read $handle] \n]
close $handle
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
  error "no annotation count in $reports/annotation.txt"
}
set loaded {}
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  if {[$edges has_next]} {
    lappend loaded $name
  }
  $edges finish
}
puts "unannotated drivers: $count, [llength $loaded] of them with loads [lrange $loaded 0 4]"
verdict flat_parasitics_${mode}_$corner [expr {![llength $loaded]}] [llength $loaded] 0

# Stop here without parasitics, since timing without them would mislead
if {[llength $loaded]} {
  finish
}

# Read the mode's constraints with the trees as built
# The parasitics are read again after the constraints, because a load set after a SPEF is timed wrongly until then.
set ::clock_tree_built 1
foreach sdc [setting FLAT_SDC_$mode] {
  read_sdc $sdc
  puts "read $sdc"
}
set_propagated_clock [all_clocks]
read_parasitics

# Report setup and hold
set start [clock seconds]
foreach {check side} {setup max hold min} {
  set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $check $worst $total]
  report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$check.txt
  report_checks -path_delay $side -group_path_count 20 -format end -digits 1 >> $reports/$check.txt
  verdict flat_${check}_${mode}_$corner [expr {$worst >= 0}] [format %.1f $worst] 0
}
puts "timed in [expr {[clock seconds] - $start}] s"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Collect each clock's sinks: registers and SRAM clock pins
# Each figure lies midway between the early and the late arrival, so the 5% derates do not show as skew.
set sinks {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set sinks $clock [sta::get_full_name $pin] [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}
puts "clock sinks: registers of [dict size $sinks] clocks"
foreach cell [get_cells -hierarchical -filter is_memory==1 *] {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property [$pin liberty_port] is_register_clock]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set sinks $clock [sta::get_full_name $pin] [expr {1e12 * [lindex [dict values $corners] 0]}]
    }
  }
}
puts "clock sinks: SRAM clock pins added"

# Report the clocks, judged at SS in the functional mode
set handle [open $reports/clocks.txt w]
puts $handle [format "%-12s %-10s %6s %8s %8s %8s %8s" clock region sinks min_ps mean_ps max_ps skew_ps]
proc judge_clock {handle clock region values insertion_limit skew_limit} {
  lassign [spread $values] count low mean high
  set line [format "%-12s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $region $count $low $mean $high [expr {$high - $low}]]
  puts $handle $line
  puts "clock $line"
  if {$insertion_limit eq ""} return
  set name flat_${clock}_[expr {$region eq "all" ? "" : "${region}_"}]
  if {$count == 0} {
    verdict ${name}insertion 0 none $insertion_limit
    return
  }
  verdict ${name}insertion [expr {$high <= $insertion_limit}] [format %.1f $high] $insertion_limit
  verdict ${name}skew [expr {$high - $low <= $skew_limit}] [format %.1f [expr {$high - $low}]] $skew_limit
}
set judge [expr {$mode eq "func" && $corner eq "SS"}]
foreach clock [lsort [dict keys $sinks]] {
  set all {}
  set regions {}
  dict for {pin latency} [dict get $sinks $clock] {
    lappend all $latency
    set region top
    foreach instance $instances {
      if {[string match $instance/* $pin]} {
        set region $instance
      }
    }
    dict lappend regions $region $latency
  }
  if {$judge && $clock eq "core_clk"} {
    judge_clock $handle $clock all $all [dict get $targets core_clk_insertion_ps] [dict get $targets core_clk_skew_ps]
    foreach region [lsort -dictionary [dict keys $regions]] {
      if {$region eq "top"} {
        judge_clock $handle $clock $region [dict get $regions $region] "" ""
      } else {
        judge_clock $handle $clock $region [dict get $regions $region] [dict get $targets core_clk_insertion_ps] \
          [dict get $targets partition_skew_ps]
      }
    }
  } elseif {$judge && [string match rx_clk* $clock]} {
    judge_clock $handle $clock all $all [dict get $targets rx_clk_insertion_ps] [dict get $targets rx_clk_skew_ps]
  } else {
    judge_clock $handle $clock all $all "" ""
  }
}
close $handle

finish
