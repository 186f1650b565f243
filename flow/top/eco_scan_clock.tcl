# Scan clock balance of the partitions' pins on the extracted routes
# The scan clock stage (flow/top/scan_clock.tcl) pads each partition's rx_clk mux until, on placement parasitics,
# scan_clk reaches the partition's rx_clk pin when it reaches its core_clk pin, since the partition's shift
# constraints put scan_clk on both pins at once. On top-17's extraction the pins no longer met: flat timing read
# shift hold -64.4 ps at SS inside partition 7, from its core_clk registers into its rx_clk flush synchroniser,
# and the top's own timing cannot see that path through the partition's view. Here each rx_clk pin is measured
# against its core_clk pin with the shift constraints and the extraction loaded, and its mux's delay chain is cut
# or lengthened by whole buffers, each worth the chain's own delay per buffer on the extraction. The changed nets
# are routed again with the ECO's other changes. Cells next to a removed buffer are added to ::eco_neighbours
# (flow/top/eco_common.tcl), since their nets change while the cells themselves do not.
source flow/top/trunk.tcl

# The chain of delay buffers ahead of a mux input, nearest the mux first
proc eco_scan_chain {term} {
  set chain {}
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(scan_clock_delay|eco_scan_delay)_} [$inst getName]]} break
    lappend chain $inst
    set term [$inst findITerm A]
  }
  return $chain
}

# Take one buffer out of a chain: its loads move to its input net, and the buffer and its output net go
proc eco_scan_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    lappend ::eco_neighbours [[$driver getInst] getName]
  }
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    lappend ::eco_neighbours [[$term getInst] getName]
    $term disconnect
    $term connect $input
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc eco_scan_clock_balance {report_file corner master} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_clk]
  if {$port eq "NULL"} {
    error "eco_scan_clock: no scan_clk port"
  }
  # The rx_clk muxes: each drives one partition's rx_clk pin
  set rows {}
  set muxes [dict create]
  foreach term [tree_walk [$port getNet] 0] {
    set inst [$term getInst]
    if {![string match AO22* [[$inst getMaster] getName]]} continue
    set sinks [tree_walk [[$inst findITerm Y] getNet] 0]
    if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "rx_clk"} {
      dict set muxes [$inst getName] [list $term [lindex $sinks 0]]
    }
  }
  if {[dict size $muxes] != 8} {
    error "eco_scan_clock: scan_clk reaches [dict size $muxes] rx_clk muxes, not 8"
  }
  sta::worst_slack_cmd max
  set plan [dict create]
  dict for {mux pair} $muxes {
    lassign $pair input rx_pin
    set core_pin [[$rx_pin getInst] findITerm core_clk]
    set rx [pin_latency $rx_pin $corner]
    set core [pin_latency $core_pin $corner]
    set chain [eco_scan_chain $input]
    if {[llength $chain]} {
      set start [pin_latency [[lindex $chain end] findITerm A] $corner]
      set step [expr {([pin_latency $input $corner] - $start) / [llength $chain]}]
    } else {
      set step $::env(SCAN_CLOCK_DELAY_STEP)
    }
    set count [expr {int(round(($rx - $core) / $step))}]
    if {$count > [llength $chain]} {
      set count [llength $chain]
    }
    dict set plan $mux [list $input $chain $count $rx $core $step]
  }
  # Apply: a positive count takes that many buffers out, a negative one adds buffers
  set handle [open $report_file w]
  puts $handle [format "%-24s %10s %10s %8s %8s %8s %10s" mux rx_pin_ps core_pin_ps chain step_ps change expected_ps]
  dict for {mux entry} $plan {
    lassign $entry input chain count rx core step
    if {$count > 0} {
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        eco_scan_remove $inst
      }
    } elseif {$count < 0} {
      pad_before $input [expr {-$count}] $master eco_scan_delay
    }
    puts $handle [format "%-24s %10.1f %10.1f %8d %8.1f %8d %10.1f" $mux $rx $core [llength $chain] $step [expr {-$count}] \
      [expr {$rx - $count * $step - $core}]]
    puts [format "eco: scan clock %s, rx_clk pin %.1f ps against core_clk pin %.1f ps, chain of %d, %+d buffers" \
      $mux $rx $core [llength $chain] [expr {-$count}]]
  }
  puts $handle "corner $corner, extracted parasitics; expected_ps is the rx_clk pin's lead over the core_clk pin after the change"
  close $handle
}
