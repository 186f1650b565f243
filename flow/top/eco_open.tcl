# Top ECO, nets that the ECO's detailed route left open or in violations, routed again
# The nets that flow/top/eco_check.tcl lists (ECO_OPEN_NETS), and the signal nets of the violations that the ECO's
# route ended with (ECO_OPEN_DRC), lose what wires they have and are routed again on their guides, at most
# ECO_OPEN_ATTEMPTS times while a net has no wires; the stage stops if one is still without wires.
# Whether each net now reaches all of its pins is read again by the final stage's extraction and by the flat
# timing check's annotation test.
source flow/common/load.tcl

load_design
set block [ord::get_db_block]
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)

set handle [open $::env(ECO_OPEN_NETS)]
set lines [split [string trim [read $handle]] \n]
close $handle
if {![regexp {^# Nets of \S+ left open by the ECO's route: (\d+)$} [lindex $lines 0] -> count]} {
  error "eco_open: $::env(ECO_OPEN_NETS) does not begin with its header"
}
set names [lmap line [lrange $lines 1 end] {lindex $line 0}]
if {[llength $names] != $count} {
  error "eco_open: $::env(ECO_OPEN_NETS) lists [llength $names] nets, its header $count"
}

# Add the signal nets of the route's violations
# A short to the grid names VDD or VSS as well; only the signal net is laid again.
set handle [open $::env(ECO_OPEN_DRC)]
set report [read $handle]
close $handle
set shorted {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco_open: $::env(ECO_OPEN_DRC) names $name, which is not a net of this level"
  }
  if {[$net getSigType] in {SIGNAL CLOCK} && $name ni $names && $name ni $shorted} {
    lappend shorted $name
  }
}
puts "eco_open: [regexp -all {violation type} $report] violations of the route, on [llength $shorted] signal nets: $shorted"
lappend names {*}$shorted
set count [llength $names]

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco_open: $name is not a net of this level"
  }
  if {![llength [$net getGuides]]} {
    error "eco_open: $name has no guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_open: $count nets to route again: $names"

proc bare_nets {names} {
  lmap name $names {expr {[[$::block findNet $name] getWire] eq "NULL" ? $name : [continue]}}
}
# A route on a routed block can stop with DRT-1231 (a pin without an access point) on a net that it was not given
# (top-20: the D pin of a register in the match unit's sets, after eight minutes). The nets of the pins that such a
# stop names lose their wires too, join the list, and the route runs again; at most ECO_OPEN_ATTEMPTS such stops.
proc pin_net {token} {
  set slash [string last / $token]
  foreach name [list [string range $token 0 [expr {$slash - 1}]] [string map {\\ {}} [string range $token 0 [expr {$slash - 1}]]]] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} continue
    set term [$inst findITerm [string range $token [expr {$slash + 1}] end]]
    if {$term ne "NULL" && $term ne ""} {
      return [$term getNet]
    }
  }
  return NULL
}
set bare [bare_nets $names]
set stops 0
for {set attempt 1} {[llength $bare] && $attempt <= $::env(ECO_OPEN_ATTEMPTS)} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(FLOW_REPORTS)/eco_open_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {![string match *DRT-1231* "$output $message"] || [incr stops] > $::env(ECO_OPEN_ATTEMPTS)} {
      error "eco_open: the detailed route stopped in attempt $attempt ($stops stops on DRT-1231): $message"
    }
    set cleared {}
    foreach line [split "$output\n$message" \n] {
      if {![string match *DRT-1231* $line]} continue
      foreach token [regexp -all -inline {[^ \t(){}]+/[^ \t(){}.]+} $line] {
        set net [pin_net $token]
        if {$net eq "NULL" || $net eq "" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        puts "eco_open: wires of [$net getName] destroyed after DRT-1231 at $token"
        lappend cleared [$net getName]
      }
    }
    if {![llength $cleared]} {
      error "eco_open: DRT-1231 in attempt $attempt names no routed net: $message"
    }
    lappend names {*}[lsort -unique $cleared]
    puts "eco_open: attempt $attempt stopped on DRT-1231 (stop $stops); it runs again with [llength $names] nets"
    set bare [bare_nets $names]
    incr attempt -1
    continue
  }
  set bare [bare_nets $names]
  puts "eco_open: after attempt $attempt, [llength $bare] of them without wires: $bare"
}
set count [llength $names]
if {[llength $bare]} {
  error "eco_open: [llength $bare] nets are still without wires: $bare"
}
if {$count} {
  set handle [open $::env(FLOW_REPORTS)/eco_open_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  puts "eco_open: $violations violations left by the route"
}
save_stage
