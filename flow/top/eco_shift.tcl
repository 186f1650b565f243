# Top ECO, shift mode: scan_clk at the partitions' pins, and hold
# In shift, scan_clk drives every tree through the clock muxes, so the crossings between clocks become paths of
# one clock with a hold check. On the routed level's extraction:
# 1. each partition's rx_clk pin is measured against its core_clk pin and reported (flow/top/eco_scan_clock.tcl);
# 2. hold, as in the functional stage, where the pin's functional setup slack (ECO_FUNC_SETUP, written by
#    flow/top/eco_func.tcl) keeps ECO_HOLD_SETUP_ROOM (ps); a pin that the file does not give is read in shift.
source flow/top/eco_common.tcl
source flow/top/eco_scan_clock.tcl

eco_load $::env(HOLD_SDC)
set reports $::env(FLOW_REPORTS)
set func_setup [dict create]
set handle [open $::env(ECO_FUNC_SETUP)]
while {[gets $handle line] >= 0} {
  dict set func_setup [lindex $line 0] [lindex $line 1]
}
close $handle
if {![dict size $func_setup]} {
  error "eco: $::env(ECO_FUNC_SETUP) gives no functional setup slack"
}
report_corner_slack $reports/eco_shift_slack_before.txt

# 1. scan_clk at the partitions' pins
foreach corner $::env(FLOW_CORNERS) {
  eco_scan_clock_report $reports/eco_scan_clock_$corner.txt $corner
}

# 2. Hold
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set count [eco_hold_round $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_ROOM) eco_shift_hold $func_setup]
  eco_log "hold round $round: $count buffers, $::eco_hold_kept paths without a pin that has functional setup room"
  if {!$count} break
  eco_legalize
}
report_corner_slack $reports/eco_shift_slack_after.txt
eco_finish {}
