# Top ECO, detailed route of the nets that the ECO changed
# The nets whose wires flow/top/eco.tcl destroyed are routed on their new guides; every other net keeps its wires.
# An ECO's route on a routed block can stop on nets that the ECO did not touch: with DRT-1231 (a pin without an
# access point), or with DRT-0206 at its end, when its connectivity check finds a net whose wires, torn up and laid
# again near the changed cells, miss a pin (top-18: six nets beside the grid stack whose shorts the ECO routes
# again, after 47 minutes). The nets that such a stop names lose their wires too, and the route runs again, at most
# ECO_ROUTE_ATTEMPTS times in all. The connectivity check prints its nets outside the logger, so they are read from
# the stage's log (ECO_ROUTE_LOG), after the line where the attempt began. Nets that an earlier run of the stage on
# the same input named can be given in ECO_ROUTE_CLEAR: their wires go before the first attempt, which then starts
# where that run's next attempt would, without the attempt that finds them.
source flow/common/load.tcl

load_design
set block [ord::get_db_block]
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted signal and clock nets without wires"

# Wires of a net are destroyed once; returns 1 if it had any
proc clear_net {net reason} {
  if {$net eq "NULL" || $net eq "" || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  puts "eco_route: wires of [$net getName] destroyed after $reason"
  return 1
}

set cleared 0
foreach name [expr {[info exists ::env(ECO_ROUTE_CLEAR)] ? $::env(ECO_ROUTE_CLEAR) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco_route: ECO_ROUTE_CLEAR names $name, which is not a net of this level"
  }
  incr cleared [clear_net $net "ECO_ROUTE_CLEAR"]
}
puts "eco_route: wires of $cleared nets in ECO_ROUTE_CLEAR destroyed"

# Route every net again where ECO_ROUTE_FULL is 1
# An incremental route that lays the changed nets among the kept wires can stall in a crowded region (top-19: 350
# violations in the band's centre, unchanged over its last 40 passes). Laid again from their guides all together,
# the nets converge as in the first route, so the route then stops at DETAIL_ROUTE_ITERATIONS passes, as that one does.
set route_limit {}
if {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL) == 1} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set route_limit [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)]
  puts "eco_route: wires of all $cleared routed signal and clock nets destroyed"
}

for {set attempt 1} {1} {incr attempt} {
  set mark "eco_route: attempt $attempt begins"
  puts $mark
  flush stdout
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt -verbose 1 {*}$route_limit} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set stop [expr {[string match *DRT-1231* "$output $message"] ? "DRT-1231" : \
    [string match *DRT-0206* "$output $message"] ? "DRT-0206" : ""}]
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || $stop eq ""} {
    error "eco_route: the detailed route stopped in attempt $attempt: $message"
  }
  set cleared 0
  if {$stop eq "DRT-0206"} {
    # The nets that the connectivity check names, in the log after this attempt's mark
    set handle [open $::env(ECO_ROUTE_LOG)]
    set text [read $handle]
    close $handle
    set start [string last $mark $text]
    if {$start < 0} {
      error "eco_route: the mark of attempt $attempt is not in $::env(ECO_ROUTE_LOG)"
    }
    set names {}
    foreach line [split [string range $text $start end] \n] {
      if {[regexp {^Error: (\S+) [0-9]+ pins? not visited} $line -> name] ||
          [regexp {^Error: checkConnectivity break, net (\S+)} $line -> name]} {
        lappend names $name
      }
    }
    foreach name [lsort -unique $names] {
      incr cleared [clear_net [$block findNet $name] "DRT-0206"]
    }
    if {!$cleared} {
      error "eco_route: DRT-0206 in attempt $attempt names no routed net in $::env(ECO_ROUTE_LOG): $message"
    }
    continue
  }
  # The named pins' nets lose their wires
  foreach line [split "$output\n$message" \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach token [regexp -all -inline {[^ \t(){}]+/[^ \t(){}.]+} $line] {
      set slash [string last / $token]
      set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set term [$inst findITerm [string range $token [expr {$slash + 1}] end]]
      if {$term eq "NULL" || $term eq ""} continue
      incr cleared [clear_net [$term getNet] "DRT-1231 at $token"]
    }
  }
  if {!$cleared} {
    error "eco_route: DRT-1231 in attempt $attempt names no routed net: $message"
  }
}
puts "eco_route: routed in $attempt attempts"
save_stage
