# Global placement
source flow/common/load.tcl

load_design
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# Place for timing and routability
# Tie cells are placed with the rest and are split per load later, in repair.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Join the supplies of the buffers that timing-driven placement added
global_connect

save_stage
