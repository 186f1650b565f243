# Top closing pass: shift-mode hold slack of every input pin, at one corner
# The closing stage (flow/top/eco_close.tcl) times the functional mode, and moves hold buffers of the shift mode; it
# reads the shift mode's hold slack from these files, one a corner. Each corner is timed in a session of its own,
# as sign-off does, since several corners in one session mix their clock latencies. Loaded as flow/top/eco_vt.tcl
# loads, without a global router or placement. The file lists "pin slack_ps" for every input pin with a finite slack.
source flow/common/load.tcl

if {[llength $::env(FLOW_CORNERS)] != 1} {
  error "eco_slack: FLOW_CORNERS names [llength $::env(FLOW_CORNERS)] corners, and this stage times one"
}
load_design
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_spef -corner $::env(FLOW_CORNERS) $::env(ECO_SPEF)
read_constraints $::env(HOLD_SDC)
read_spef -corner $::env(FLOW_CORNERS) $::env(ECO_SPEF)

set count 0
set handle [open $::env(FLOW_OUTPUT).tmp w]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < 1e6} {
    puts $handle "[get_full_name $pin] $slack"
    incr count
  }
}
close $handle
if {!$count} {
  error "eco_slack: no input pin has a finite hold slack in the shift mode"
}
file rename -force $::env(FLOW_OUTPUT).tmp $::env(FLOW_OUTPUT)
puts "eco_slack: $::env(FLOW_CORNERS) shift hold slack of $count input pins, worst [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $::env(FLOW_CORNERS)] min]}]] ps"
