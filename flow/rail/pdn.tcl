# rmu_rail power grid
source flow/common/load.tcl

load_design

# Join supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and pins
# M1 and M2 follow the cell rails. M5 straps cross them every 5.4 um, twenty rows, and the M6 straps above are the
# partition's supply pins, which the top's M7 straps join from above.
define_pdn_grid -name rail -voltage_domains CORE -pins M6
add_pdn_stripe -grid rail -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rail -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rail -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid rail -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid rail -layers {M1 M2}
add_pdn_connect -grid rail -layers {M2 M5}
add_pdn_connect -grid rail -layers {M5 M6}
pdngen

save_stage
