# Repair and detailed placement
source flow/common/load.tcl
source flow/common/reports.tcl

load_design
set_cell_padding
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# Give each tie load its own tie cell
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing with placement parasitics
estimate_parasitics -placement
file mkdir $::env(FLOW_REPORTS)
report_clock_timing $::env(FLOW_REPORTS)/place_timing.txt
report_cells $::env(FLOW_REPORTS)/place_cells.txt
utl::teeFileBegin $::env(FLOW_REPORTS)/place_area.txt
report_design_area
utl::teeFileEnd

# Estimate congestion by global route
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) 0.25
global_route -congestion_report_file $::env(FLOW_REPORTS)/place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_clock_timing $::env(FLOW_REPORTS)/place_timing_grt.txt

save_stage
