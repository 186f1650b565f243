# Top ECO, functional mode: slew, setup and hold on the routed level's extraction
# In the functional mode at the slow and the fast corner, in order:
# 1. slew and capacitance (repair_design, with ECO_DESIGN_OPTIONS margins);
# 2. setup (repair_timing -setup, bounded as at global route, clock cells held);
# 3. hold, in at most ECO_HOLD_ROUNDS rounds, one HOLD_BUFFER a round on each path under ECO_HOLD_MARGIN (ps) at
#    either corner, at the input pin nearest the path's end whose setup slack keeps ECO_HOLD_SETUP_ROOM (ps)
#    (flow/top/eco_common.tcl).
# Every signal net that the detailed router left in a violation (ECO_ROUTE_DRC) is routed again as well. The
# functional setup slack of every endpoint and hold-path pin is written for the shift stage (ECO_FUNC_SETUP).
source flow/top/eco_common.tcl

eco_load $::env(FLOW_SDC)
set reports $::env(FLOW_REPORTS)
report_corner_slack $reports/eco_func_slack_before.txt
eco_log "before: [eco_electrical]"

# 1. Slew and capacitance
repair_design {*}$::env(ECO_DESIGN_OPTIONS)
report_corner_slack $reports/eco_func_slack_design.txt
eco_legalize
eco_log "after repair_design: [eco_electrical]"

# 2. Setup
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
eco_legalize
report_corner_slack $reports/eco_func_slack_setup.txt

# 3. Hold
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set count [eco_hold_round $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_ROOM) eco_hold]
  eco_log "hold round $round: $count buffers, $::eco_hold_kept paths without a pin that has setup room"
  if {!$count} break
  eco_legalize
}
report_corner_slack $reports/eco_func_slack_after.txt
eco_log "after: [eco_electrical]"

# Functional setup slack for the shift stage's room: every input pin of the level and every endpoint
set handle [open $::env(ECO_FUNC_SETUP) w]
foreach pin [concat [get_pins -hierarchical * -filter "direction == input"] [sta::endpoints]] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 1e6} {
    puts $handle "[get_full_name $pin] $slack"
  }
}
close $handle

# Nets in the router's violations
if {![file exists $::env(ECO_ROUTE_DRC)]} {
  error "eco: the router's violation report $::env(ECO_ROUTE_DRC) does not exist"
}
set handle [open $::env(ECO_ROUTE_DRC)]
set violated {}
foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $handle]]] {
  set net [$::block findNet [string range $name 4 end]]
  if {$net ne "NULL" && $net ne "" && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend violated $net
  }
}
close $handle
eco_log "[llength $violated] signal nets in the detailed router's violations"
eco_finish $violated
