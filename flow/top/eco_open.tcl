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
set bare [bare_nets $names]
for {set attempt 1} {[llength $bare] && $attempt <= $::env(ECO_OPEN_ATTEMPTS)} {incr attempt} {
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_open_drc.rpt -verbose 1
  set bare [bare_nets $names]
  puts "eco_open: after attempt $attempt, [llength $bare] of them without wires: $bare"
}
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
