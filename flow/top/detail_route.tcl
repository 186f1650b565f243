# Top detailed route
# The top's global route ends with overflow in the bank cluster (top-09), so the router's passes are bounded by
# DETAIL_ROUTE_ITERATIONS, and the stage saves the routes with whatever violations are left, for the report and
# sign-off to judge.
source flow/common/load.tcl

load_design
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
save_stage
