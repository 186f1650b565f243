# Top detailed route
# The router's passes end at DETAIL_ROUTE_ITERATIONS. Unbounded on fourteen threads, top-13's first route came down
# from 53,296 violations to 84 in fourteen passes and was then killed for memory (48.8 GB) in its first pass over
# stubborn tiles, so the stage stops after the last pass that the machine holds and saves the routes with what is
# left, for the report and sign-off to judge.
source flow/common/load.tcl

load_design
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt -verbose 1 -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
save_stage
