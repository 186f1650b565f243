# Placement valid register never loaded
# expect fourstate_unknown_control

# Remove the flop behind rail2_place_valid, so the output keeps its power-up value
yosys cd rmu_top
select -set stuck w:u_rail2.u_place_fifo.place_valid %ci1 t:\$dff %i
select -assert-min 1 @stuck
delete @stuck
log "damage: flops of u_rail2.u_place_fifo.place_valid removed"
yosys cd
