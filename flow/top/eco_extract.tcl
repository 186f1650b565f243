# Extraction of the routed top for its ECO
# The ECO times the routed level on these parasitics. They are extracted in a session of their own, which saves no
# database: extraction drops the detailed router's min-area patches from the wires (flow/common/final.tcl), and the
# ECO keeps every wire that it does not route again.
source flow/common/load.tcl

load_design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "wrote $::env(ECO_SPEF)"
