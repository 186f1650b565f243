# Top clock slew at the typical corner
# Sign-off limits the slew at every clock pin at TT (60 ps), a corner that the flow's stages do not load, and
# set_max_transition -clock_path flagged nothing in a session where get_property read 159 ps at a register's clock
# pin (top-19). This report loads the typical corner alone, times the functional mode with propagated clocks, and
# reads get_property slew_max at every input pin of every clock net: on the extraction (CLOCK_SLEW_SPEF) or, without
# one, on the clock stage's estimate (CTS_CLOCK_LAYER, CTS_CLOCK_RC). It lists the nets with a pin over
# CLOCK_SLEW_LIMIT_PS: driver, its cell, the net's loads and span, and its worst pin, and it counts the registers'
# clock pins apart, the population of sign-off's check (top-19: 13,314 pins). It reports and does not fail
# on a miss, since the limit is sign-off's; it fails when it finds no clock pin or a pin without a slew.
source flow/common/load.tcl

load_design
set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set_wire_parasitics
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SLEW_SPEF)] && $::env(CLOCK_SLEW_SPEF) ne ""} {
  read_spef $::env(CLOCK_SLEW_SPEF)
  set source "extraction $::env(CLOCK_SLEW_SPEF)"
} else {
  set_clock_parasitics $::env(CTS_CLOCK_LAYER)
  if {[info exists ::env(CTS_CLOCK_RC)] && $::env(CTS_CLOCK_RC) ne ""} {
    lassign $::env(CTS_CLOCK_RC) clock_r clock_c
    set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
  }
  estimate_parasitics -placement
  set source "placement estimate"
}
sta::worst_slack_cmd max

set limit $::env(CLOCK_SLEW_LIMIT_PS)
set pins 0
set over 0
set register_pins 0
set register_over 0
set register_worst 0.0
set register_worst_pin ""
set worst 0.0
set worst_pin ""
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {![llength $loads]} continue
  set net_worst 0.0
  set net_worst_pin ""
  set net_over 0
  set xs {}
  set ys {}
  foreach term $loads {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "clock_slew: the timer has no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_slew: $name has no slew ($slew)"
    }
    incr pins
    set master [[$term getInst] getMaster]
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      incr register_pins
      if {$slew > $limit} {
        incr register_over
      }
      if {$slew > $register_worst} {
        set register_worst $slew
        set register_worst_pin $name
      }
    }
    lassign [[$term getInst] getLocation] x y
    lappend xs [um $x]
    lappend ys [um $y]
    if {$slew > $net_worst} {
      set net_worst $slew
      set net_worst_pin $name
    }
    if {$slew > $limit} {
      incr net_over
    }
  }
  if {$net_worst > $worst} {
    set worst $net_worst
    set worst_pin $net_worst_pin
  }
  if {$net_over} {
    incr over $net_over
    set driver_name [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
    set driver_cell [expr {$driver eq "" ? "-" : [[[$driver getInst] getMaster] getName]}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set reach 0.0
    if {$driver ne ""} {
      lassign [[$driver getInst] getLocation] dx dy
      foreach x $xs y $ys {
        set reach [expr {max($reach, abs($x - [um $dx]) + abs($y - [um $dy]))}]
      }
    }
    lappend rows [list $net_worst [$net getName] $driver_name $driver_cell [llength $loads] $net_over $span $reach $net_worst_pin]
  }
}
if {!$pins} {
  error "clock_slew: no input pin on a clock net"
}

set handle [open $::env(CLOCK_SLEW_REPORT) w]
puts $handle "# Clock slew at TT on $source, functional mode, limit $limit ps (flow/top/clock_slew.tcl)"
puts $handle [format "# %-40s %-36s %-22s %5s %5s %8s %8s %8s  %s" net driver cell loads over span_um reach_um worst_ps worst_pin]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row net_worst net_name driver_name driver_cell count net_over span reach pin
  puts $handle [format "  %-40s %-36s %-22s %5d %5d %8.1f %8.1f %8.1f  %s" $net_name $driver_name $driver_cell $count $net_over \
    $span $reach $net_worst $pin]
}
set summary [format "clock_slew: %d of %d clock pins over %s ps at TT on %d nets, worst %.1f ps at %s (%s)" $over $pins $limit \
  [llength $rows] $worst $worst_pin $source]
set registers [format "clock_slew: %d of %d register clock pins over %s ps at TT, worst %.1f ps at %s" $register_over \
  $register_pins $limit $register_worst $register_worst_pin]
puts $handle $registers
puts $handle $summary
close $handle
puts $registers
puts $summary
