# Regional clock gate advance

source [file dirname [info script]]/common.tcl

set level [setting CHECK_LEVEL]
set corners {SS FF}
set block [load_layout $corners]
apply_damage
load_timing $corners
set sinks [clock_sinks]
set limit [dict get $targets gate_advance_ps]
set gates [dict get $targets clock_gates $level]

proc figure {value} {
  return [format %.1f $value]
}

# Walk a gated clock down to its sinks
# Every cell that passes the clock on is followed: buffers, inverters and the clock gates inferred in synthesis.
# SRAM and partition pins are kept apart from the flops. Gives {flops pins macros pins buffers count gates count
# logic names others names}, where logic passes the clock on and others do not.
proc gate_fanout {output} {
  set macros [::clock_arrival::macros]
  set found [dict create flops {} macros {} buffers 0 gates 0 logic {} others {}]
  set queue [list $output]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [$driver net]
    if {$net eq "NULL"} continue
    foreach load [get_pins -of_objects $net] {
      if {$load eq $driver || [get_property $load direction] ni {input bidirect}} continue
      set port [$load liberty_port]
      if {$port eq "NULL"} {
        dict lappend found others [sta::get_full_name $load]
        continue
      }
      set cell [[$load instance] liberty_cell]
      if {[$cell name] in $macros} {
        dict lappend found macros $load
        continue
      }
      if {[get_property $port is_register_clock]} {
        dict lappend found flops $load
        continue
      }
      set passed {}
      set edges [[lindex [$load vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "combinational"} {
          lappend passed [$edge to_pin]
        }
      }
      $edges finish
      if {![llength $passed]} {
        dict lappend found others [sta::get_full_name $load]
        continue
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        dict incr found buffers
      } elseif {[get_property $port is_clock]} {
        dict incr found gates
      } else {
        dict lappend found logic [sta::get_full_name $load]
      }
      lappend queue {*}[lsort -unique $passed]
    }
  }
  return $found
}

# Look up sink latencies at one corner, as {pin ps}
proc sink_latencies {sinks clock pins corner} {
  set values {}
  foreach pin $pins {
    set name [sta::get_full_name $pin]
    if {[dict exists $sinks $clock $name $corner]} {
      lappend values $name [dict get $sinks $clock $name $corner]
    }
  }
  return $values
}

# Measure one gate: {clock name corner {pin ps count n low ps mean ps high ps advance ps}}
# A gate that is missing, unclocked or feeds no flop gives {} and its reason.
proc measure_gate {sinks name corners} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    return [list {} missing]
  }
  set clock_pin [sta::find_pin $name/CLK]
  set output [sta::find_pin $name/GCLK]
  if {$clock_pin eq "NULL" || $output eq "NULL"} {
    return [list {} "no CLK or GCLK pin on [[$inst liberty_cell] name]"]
  }
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {[dict size $arrival] != 1} {
    return [list {} "clocked by [expr {[dict size $arrival] ? [dict keys $arrival] : "no clock"}]"]
  }
  set clock [lindex [dict keys $arrival] 0]

  set fanout [gate_fanout $output]
  set flops [dict get $fanout flops]
  set macros [dict get $fanout macros]
  set logic [dict get $fanout logic]
  set others [dict get $fanout others]
  puts [format "gate %s: %s, %d flops, %d macro pins, through %d buffers and inverters, %d clock gates and %d other cells" \
    $name $clock [llength $flops] [llength $macros] [dict get $fanout buffers] [dict get $fanout gates] [llength $logic]]
  if {[llength $logic]} {
    puts "  other cells passing the clock: [lrange $logic 0 4]"
  }
  if {[llength $others]} {
    puts "  [llength $others] loads that are neither sinks nor pass the clock: [lrange $others 0 4]"
  }
  if {![llength $flops]} {
    return [list {} "no flop"]
  }

  set measured [dict create clock $clock name $name]
  foreach corner $corners {
    if {![dict exists $arrival $clock $corner]} {
      return [list {} "no $corner arrival"]
    }
    set pin [expr {1e12 * [dict get $arrival $clock $corner]}]
    set named [sink_latencies $sinks $clock $flops $corner]
    if {[llength $named] / 2 < [llength $flops]} {
      puts "  [expr {[llength $flops] - [llength $named] / 2}] flops unclocked at $corner"
    }
    if {![llength $named]} {
      return [list {} "no clocked flop at $corner"]
    }
    lassign [spread [dict values $named]] count low mean high
    dict set measured $corner [dict create pin $pin count $count low $low mean $mean high $high \
      advance [expr {$mean - $pin}]]
    set macro_values [dict values [sink_latencies $sinks $clock $macros $corner]]
    if {[llength $macro_values]} {
      lassign [spread $macro_values] macro_count macro_low macro_mean macro_high
      puts [format "  %s: %d macro clock pins %.1f to %.1f ps, not counted as flops" \
        $corner $macro_count $macro_low $macro_high]
    }
  }
  return [list $measured ""]
}

# Report and judge one gate at one corner
proc judge_gate {label name figures corner limit {source measured}} {
  set measured [dict get $figures $corner]
  set advance [dict get $measured advance]
  puts [format "gate %s %s at %s, %s: clock pin %.1f ps, %d flops %.1f to %.1f ps (mean %.1f), advance %.1f ps" \
    $label $name $corner $source [dict get $measured pin] [dict get $measured count] [dict get $measured low] \
    [dict get $measured high] [dict get $measured mean] $advance]
  verdict gate_advance_${label}_$corner [expr {$advance <= $limit}] [figure $advance] $limit
}

# Judge the level's own gates
set own {}
dict for {label name} $gates {
  lassign [measure_gate $sinks $name $corners] figures reason
  if {$reason ne ""} {
    puts "gate $label $name: $reason"
    foreach corner $corners {
      verdict gate_advance_${label}_$corner 0 [string map {" " _} $reason] $limit
    }
    continue
  }
  foreach corner $corners {
    judge_gate $label $name $figures $corner $limit
  }
  dict set own $label $figures
}

# Record the partition's gate for the top
if {$level eq "rail"} {
  write_record CHECK_GATE_RECORD partition_gates $own
  finish
}

# Quote the partitions' gates from the partition's record
# Each partition's gate and the flops under it lie inside the partition, which the top holds as a block, so the
# advance is the partition's own and the same in every copy. Only the gate's clock pin moves with the copy's tap.
read_record CHECK_PARTITION_GATES "partition gate figures"
puts "partition gates from $partition_source"
if {![dict size $partition_gates]} {
  error "[setting CHECK_PARTITION_GATES] holds no gate"
}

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
  verdict gate_advance_partitions 0 0 8
}

foreach partition $partitions {
  regexp {(\d+)$} $partition -> index
  dict for {inner figures} $partition_gates {
    set label rail$index
    if {[dict size $partition_gates] > 1} {
      append label _$inner
    }
    set clock [dict get $figures clock]
    set pin_name $partition/$clock
    set quoted [dict create]
    foreach corner $corners {
      if {![dict exists $figures $corner] || ![dict exists $sinks $clock $pin_name $corner]} continue
      set tap [dict get $sinks $clock $pin_name $corner]
      set measured [dict get $figures $corner]
      foreach key {pin low mean high} {
        dict set measured $key [expr {$tap + [dict get $measured $key]}]
      }
      dict set quoted $corner $measured
    }
    foreach corner $corners {
      if {![dict exists $quoted $corner]} {
        puts "gate $label: no $corner figure for $pin_name or in the record"
        verdict gate_advance_${label}_$corner 0 unclocked $limit
        continue
      }
      judge_gate $label $partition/[dict get $figures name] $quoted $corner $limit \
        [format "advance quoted from the partition's record, behind %s at %.1f ps" $pin_name \
          [dict get $sinks $clock $pin_name $corner]]
    }
  }
}

finish
