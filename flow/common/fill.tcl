# Fill
source flow/common/load.tcl

load_design

# Fill every gap in the rows and join the fill to the supplies
# Each flavour brings its own filler, since the placer keeps implant layers apart.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
