# Top ECO, hold buffers after the Vt stages
# Shift hold that no Vt flavour can mend (top-19: the AXI address ports into the configuration block's read
# registers, whose path cells are all RVT) gets a HOLD_BUFFER at the input pin nearest the path's end whose
# functional setup slack (ECO_FUNC_SETUP, written by the Vt stage, flow/top/eco_vt.tcl) keeps ECO_HOLD_SETUP_ROOM,
# as in flow/top/eco_shift.tcl, in at most ECO_HOLD_ROUNDS rounds, with the slow, the typical and the fast corner
# loaded together. The new nets are routed globally here and laid by flow/top/eco_route.tcl.
source flow/top/eco_common.tcl

eco_load $::env(HOLD_SDC)
set reports $::env(FLOW_REPORTS)
set stage $::env(ECO_STAGE)
set func_setup [dict create]
set handle [open $::env(ECO_FUNC_SETUP)]
while {[gets $handle line] >= 0} {
  dict set func_setup [lindex $line 0] [lindex $line 1]
}
close $handle
if {![dict size $func_setup]} {
  error "eco: $::env(ECO_FUNC_SETUP) gives no functional setup slack"
}
report_corner_slack $reports/eco_${stage}_slack_before.txt
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set count [eco_hold_round $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_ROOM) eco_${stage}_hold $func_setup]
  eco_log "hold round $round: $count buffers, $::eco_hold_kept paths without a pin that has functional setup room"
  if {!$count} break
  eco_legalize
}
report_corner_slack $reports/eco_${stage}_slack_after.txt
eco_finish {}
