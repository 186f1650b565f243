# Views for the level above
source flow/common/load.tcl

load_design

# Leave the drivers out of the constraints, so that the model's arcs start at the pins
# A routed level gives its extracted parasitics and its built trees; a placed one is estimated with ideal clocks.
set ::sdc_without_drivers 1
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  read_spef $::env(VIEW_SPEF)
} elseif {[info exists ::env(VIEW_GLOBAL_ROUTE)] && $::env(VIEW_GLOBAL_ROUTE) eq "1"} {
  # A globally routed level gives its built trees and the global route's estimated parasitics: the early views
  # with which the level above can be placed while this one is routed.
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set_wire_parasitics
  estimate_parasitics -global_routing
} else {
  read_constraints $::env(FLOW_SDC)
  set_wire_parasitics
  estimate_parasitics -placement
}

set corner $::env(VIEW_CORNER)
set design $::env(FLOW_DESIGN)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_${corner} $::env(FLOW_OUTPUT)
puts "wrote $::env(FLOW_OUTPUT)"

# Write the abstract once, with the slow view
if {$corner eq "SS" && !([info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) eq "0")} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
  puts "wrote $::env(VIEW_DIR)/$design.lef"
}
