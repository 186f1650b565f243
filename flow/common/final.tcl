# Extraction and final reports
source flow/common/load.tcl
source flow/common/reports.tcl

load_design
set reports $::env(FLOW_REPORTS)

# Write the routed database, DEF and netlist first, since extraction drops the router's patches
set partial $::env(FLOW_OUTPUT).partial
write_db $partial
write_def $::env(FINAL_DEF)
# Leave fill and taps out of the netlist, since they have no function for simulation or equivalence
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FINAL_NETLIST)

# Extract and read the parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $::env(FINAL_SPEF)
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FINAL_SPEF)
}

# Time with the trees as built, in the functional mode as signed off
# The SPEF is read once more after the constraints, because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FINAL_SPEF)
}

# Report
report_corner_slack $reports/final_slack.txt
report_clock_timing $reports/final_timing.txt
report_clock_tree $reports/final_tree.txt
report_cells $reports/final_cells.txt
utl::teeFileBegin $reports/final_area.txt
report_design_area
utl::teeFileEnd
foreach corner $::env(FLOW_CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/final_hold_$corner.txt
}

file rename -force $partial $::env(FLOW_OUTPUT)
puts "wrote $::env(FLOW_OUTPUT)"
