# Top global placement

source flow/common/load.tcl
load_design
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# Keep the cells that crowd pins or belong to scan out of placement
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]

# Place the cells around the fixed partitions and SRAMs
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Join the supplies of the buffers that timing-driven placement added
global_connect

save_stage
