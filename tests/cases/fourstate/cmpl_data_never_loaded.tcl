# Completion record register never loaded
# expect fourstate_unknown_data

# Remove the flops of the register behind cmpl_data, so the record keeps its power-up value while cmpl_valid is high
yosys cd rmu_top
select -set stuck w:u_cmpl.out_held %ci1 t:\$dff %i
select -assert-min 1 @stuck
delete @stuck
log "damage: flops of u_cmpl.out_held removed"
yosys cd
