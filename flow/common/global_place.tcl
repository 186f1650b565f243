# Global placement
source flow/common/load.tcl
source flow/common/port_registers.tcl

load_design
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# Hold port registers at their pins
set port_flops [place_port_registers 2]

# Place for timing and routability
# Tie cells are placed with the rest and are split per load later, in repair.
set padding [expr {[info exists ::env(PLACE_PADDING)] ? $::env(PLACE_PADDING) : 0}]
global_placement -density $::env(PLACE_DENSITY) -pad_left $padding -pad_right $padding -timing_driven -routability_driven

release_port_registers $port_flops

# Join the supplies of the buffers that timing-driven placement added
global_connect

save_stage
