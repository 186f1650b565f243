# Trunk and clock tree check
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/top/trunk.tcl

load_design
set corners $::env(FLOW_CORNERS)
set report $::env(TRUNK_REPORT)
file mkdir [file dirname $report]

# Read the parasitics, or estimate them from placement
# The SPEF is read once more after the constraints, because a load set after it is timed wrongly until then.
proc read_parasitics {corners} {
  if {[info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $::env(TRUNK_SPEF)
    }
  } else {
    set_wire_parasitics
    set_clock_parasitics M5
    estimate_parasitics -placement
  }
}
read_parasitics $corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_parasitics $corners

# Measure the taps against the plan
set worst_tap [report_taps $report.taps $corners]
puts [format "trunk: worst tap %.1f ps from its plan" $worst_tap]

# Measure insertion and skew at the top's own registers
set trees [report_clock_tree $report.trees]

# Judge both
set failures {}
if {$worst_tap > $::env(TRUNK_TAP_LIMIT)} {
  lappend failures [format "a tap is %.1f ps from its plan (limit %s)" $worst_tap $::env(TRUNK_TAP_LIMIT)]
}
dict for {corner figures} [dict get $trees core_clk] {
  lassign $figures low mean high
  if {$high > $::env(TRUNK_INSERTION_LIMIT)} {
    lappend failures [format "core_clk insertion %.1f ps at %s (limit %s)" $high $corner $::env(TRUNK_INSERTION_LIMIT)]
  }
  if {$high - $low > $::env(TRUNK_SKEW_LIMIT)} {
    lappend failures [format "core_clk skew %.1f ps at %s (limit %s)" [expr {$high - $low}] $corner $::env(TRUNK_SKEW_LIMIT)]
  }
}

set handle [open $report w]
puts $handle "# taps"
puts $handle [string trimright [read [set taps [open $report.taps]]]]
close $taps
puts $handle "# clocks at the top's registers"
puts $handle [string trimright [read [set clocks [open $report.trees]]]]
close $clocks
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "trunk: FAIL" : "trunk: PASS"}]
close $handle
file delete $report.taps $report.trees

if {[llength $failures]} {
  error "trunk check failed: [join $failures {; }]"
}
puts "trunk: PASS"
