# Top ECO, detailed route of the nets that the ECO changed
# The nets whose wires flow/top/eco.tcl destroyed are routed on their new guides; every other net keeps its wires.
# An ECO's route on a routed block can stop with DRT-1231 (a pin without an access point) on nets that the ECO did
# not touch. The nets of the pins that such a stop names lose their wires too, and the route runs again, at most
# ECO_ROUTE_ATTEMPTS times in all.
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

for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![string match *DRT-1231* "$output $message"]} {
    error "eco_route: the detailed route stopped in attempt $attempt: $message"
  }
  # The named pins' nets lose their wires
  set cleared 0
  foreach line [split "$output\n$message" \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach token [regexp -all -inline {[^ \t(){}]+/[^ \t(){}.]+} $line] {
      set slash [string last / $token]
      set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set term [$inst findITerm [string range $token [expr {$slash + 1}] end]]
      if {$term eq "NULL" || $term eq ""} continue
      set net [$term getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        puts "eco_route: wires of [$net getName] destroyed after DRT-1231 at $token"
      }
    }
  }
  if {!$cleared} {
    error "eco_route: DRT-1231 in attempt $attempt names no routed net: $message"
  }
}
puts "eco_route: routed in $attempt attempts"
save_stage
