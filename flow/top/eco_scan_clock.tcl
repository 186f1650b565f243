# scan_clk at the partitions' pins on the extracted routes, measured
# The scan clock stage (flow/top/scan_clock.tcl) pads each partition's rx_clk mux until, on placement parasitics,
# scan_clk reaches the partition's rx_clk pin when it reaches its core_clk pin, since the partition's shift
# constraints put scan_clk on both pins at once. Here each rx_clk pin is measured against its core_clk pin with
# the shift constraints and the extraction loaded, with the delay per buffer of its mux's chain, and reported.
# The chains are not changed: on top-17 flat timing failed shift hold inside the partitions in both directions,
# core_clk registers into an rx_clk synchroniser at SS (-64.4 ps) and rx_clk registers into a core_clk
# synchroniser at FF (-26.2 ps), so moving one pin against the other mends one side by breaking the other; and
# taking buffers out of a chain by database edits left the estimator inconsistent (EST-0104) for the hold repair
# that follows, on top-18's first shift ECO.
source flow/top/trunk.tcl

# The chain of delay buffers ahead of a mux input, nearest the mux first
proc eco_scan_chain {term} {
  set chain {}
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^scan_clock_delay_} [$inst getName]]} break
    lappend chain $inst
    set term [$inst findITerm A]
  }
  return $chain
}

proc eco_scan_clock_report {report_file corner} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_clk]
  if {$port eq "NULL"} {
    error "eco_scan_clock: no scan_clk port"
  }
  # The rx_clk muxes: each drives one partition's rx_clk pin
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
  set handle [open $report_file w]
  puts $handle [format "%-24s %10s %10s %10s %8s %8s" mux rx_pin_ps core_pin_ps late_ps chain step_ps]
  set worst 0.0
  dict for {mux pair} $muxes {
    lassign $pair input rx_pin
    set rx [pin_latency $rx_pin $corner]
    set core [pin_latency [[$rx_pin getInst] findITerm core_clk] $corner]
    set chain [eco_scan_chain $input]
    set step 0.0
    if {[llength $chain]} {
      set start [pin_latency [[lindex $chain end] findITerm A] $corner]
      set step [expr {([pin_latency $input $corner] - $start) / [llength $chain]}]
    }
    set worst [expr {max($worst, abs($rx - $core))}]
    puts $handle [format "%-24s %10.1f %10.1f %10.1f %8d %8.1f" $mux $rx $core [expr {$rx - $core}] [llength $chain] $step]
  }
  puts $handle [format "corner %s, extracted parasitics; late_ps is the rx_clk pin's arrival after the core_clk pin's; worst %.1f ps" \
    $corner $worst]
  close $handle
  puts [format "eco: scan clock, the rx_clk pins stand within %.1f ps of their core_clk pins at %s" $worst $corner]
}
