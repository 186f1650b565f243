# Clock insertion and skew

source [file dirname [info script]]/common.tcl

set level [setting CHECK_LEVEL]
set block [load_layout SS]
apply_damage
load_timing SS
set sinks [clock_sinks]

proc figure {value} {
  return [format %.1f $value]
}

# Report one clock's sinks and judge them
proc judge_clock {name values insertion_limit skew_limit} {
  lassign [spread $values] count low mean high
  puts [format "clock %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $name $count $low $high $mean [expr {$high - $low}]]
  if {$count == 0} {
    verdict ${name}_insertion 0 none $insertion_limit
    return
  }
  verdict ${name}_insertion [expr {$high <= $insertion_limit}] [figure $high] $insertion_limit
  verdict ${name}_skew [expr {$high - $low <= $skew_limit}] [figure [expr {$high - $low}]] $skew_limit
}

# List one clock's latencies at SS, at the pins that match
proc latencies {sinks clock {pattern *}} {
  set values {}
  if {[dict exists $sinks $clock]} {
    dict for {pin corners} [dict get $sinks $clock] {
      if {[string match $pattern $pin]} {
        lappend values [dict get $corners SS]
      }
    }
  }
  return $values
}

set insertion_limit [dict get $targets core_clk_insertion_ps]
set partition_skew [dict get $targets partition_skew_ps]
set rx_insertion [dict get $targets rx_clk_insertion_ps]
set rx_skew [dict get $targets rx_clk_skew_ps]

# Judge the partition's own trees and record them for the top
if {$level eq "rail"} {
  judge_clock core_clk [latencies $sinks core_clk] $insertion_limit $partition_skew
  judge_clock rx_clk [latencies $sinks rx_clk] $rx_insertion $rx_skew
  set record {}
  foreach clock {core_clk rx_clk} {
    dict set record $clock [spread [latencies $sinks $clock]]
  }
  write_record CHECK_RECORD partition_clocks $record
  finish
}

# Read the partition's internal latencies
# The partition's Liberty view holds no usable figure for them, so they come from the partition's own check, as
# {count min mean max} from its clock pin.
read_record CHECK_PARTITION_CLOCKS "partition latencies"
puts "partition trees from $partition_source: $partition_clocks"

# Find each partition's clock pins
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq [setting CHECK_PARTITION]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
puts "partitions: $partitions"
if {![llength $partitions]} {
  verdict partitions 0 0 8
}

# Judge core_clk per partition and across the domain
# A partition's clock pin is a tap, not a sink. Its sinks lie between the pin's arrival plus the shortest and plus
# the longest internal latency.
lassign [dict get $partition_clocks core_clk] count inner_low inner_mean inner_high
set taps [lmap partition $partitions {string cat $partition/core_clk}]
set domain {}
set named {}
if {[dict exists $sinks core_clk]} {
  dict for {pin corners} [dict get $sinks core_clk] {
    if {$pin ni $taps} {
      lappend domain [dict get $corners SS]
      lappend named $pin [dict get $corners SS]
    }
  }
}
lassign [spread $domain] count low mean high
puts [format "top sinks of core_clk: %d, insertion %.1f to %.1f ps (mean %.1f)" $count $low $high $mean]
set named [lsort -real -stride 2 -index 1 $named]
foreach {pin latency} [concat [lrange $named 0 5] [lrange $named end-5 end]] {
  puts [format "  %s %.1f ps" $pin $latency]
}
foreach partition $partitions {
  set pin [latencies $sinks core_clk $partition/core_clk]
  if {[llength $pin] != 1} {
    verdict core_clk_pin_$partition 0 unclocked core_clk
    continue
  }
  set values [list [expr {$pin + $inner_low}] [expr {$pin + $inner_high}]]
  puts [format "partition %s: core_clk pin at %.1f ps, sinks %.1f to %.1f ps" $partition $pin {*}$values]
  verdict core_clk_insertion_$partition [expr {[lindex $values 1] <= $insertion_limit}] \
    [figure [lindex $values 1]] $insertion_limit
  verdict core_clk_skew_$partition [expr {$inner_high - $inner_low <= $partition_skew}] \
    [figure [expr {$inner_high - $inner_low}]] $partition_skew
  lappend domain {*}$values
}
judge_clock core_clk $domain $insertion_limit [dict get $targets core_clk_skew_ps]

# Judge each rx_clk, which reaches one partition
lassign [dict get $partition_clocks rx_clk] count inner_low inner_mean inner_high
foreach partition $partitions {
  regexp {(\d+)$} $partition -> index
  set clock rx_clk$index
  set pin [latencies $sinks $clock $partition/rx_clk]
  if {[llength $pin] != 1} {
    verdict ${clock}_pin 0 unclocked $clock
    continue
  }
  set values [list [expr {$pin + $inner_low}] [expr {$pin + $inner_high}]]
  dict for {other corners} [dict get $sinks $clock] {
    if {$other ne "$partition/rx_clk"} {
      lappend values [dict get $corners SS]
    }
  }
  puts [format "partition %s: %s pin at %.1f ps" $partition $clock $pin]
  judge_clock $clock $values $rx_insertion $rx_skew
}

finish
