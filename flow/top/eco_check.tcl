# Top ECO, nets that the ECO's detailed route left open
# The detailed router can end an ECO's route with no violation and still leave a net that it tore up short of a pin,
# or without any wire: top-18's ECO route ended clean with two nets without wires and three that missed pins, all
# untouched by the ECO (review row C30). The routed database is extracted here, in a session that saves no database
# (extraction drops the router's min-area patches, flow/common/final.tcl), and every net with a pin that has loads
# in the timer but no parasitics, or with two pins or more and no wires, is listed in ECO_OPEN_NETS for
# flow/top/eco_open.tcl. Drivers without loads (unused outputs, SRAM read bits) have no parasitics to read, as in
# scripts/flat_timing.
source flow/common/load.tcl

load_design
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
set spef $::env(FLOW_REPORTS)/eco_check.spef
write_spef $spef
read_spef -corner [lindex $::env(FLOW_CORNERS) 0] $spef

set report $::env(FLOW_REPORTS)/eco_check_annotation.txt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
  error "eco_check: no annotation count in $report"
}
set open [dict create]
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    # A port without parasitics
    continue
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  if {!$loaded} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength $net] != 1} {
    error "eco_check: the pin $name without parasitics is on [llength $net] nets"
  }
  dict set open [get_full_name $net] "a pin without parasitics ($name)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set open [$net getName] "no wires"
  }
}
set handle [open $::env(ECO_OPEN_NETS) w]
puts $handle "# Nets of [$block getName] left open by the ECO's route: [dict size $open]"
dict for {name reason} $open {
  puts $handle "$name $reason"
  puts "eco_check: $name, $reason"
}
close $handle
file delete $spef
puts "eco_check: $count unannotated pins, [dict size $open] open nets, written to $::env(ECO_OPEN_NETS)"
