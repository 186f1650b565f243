# Detailed route
source flow/common/load.tcl

load_design
set reports $::env(FLOW_REPORTS)

# Route
# The router's own passes end when no violation is left; the count goes to the report.
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

save_stage
