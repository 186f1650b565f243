# Elaboration for four-state simulation
yosys -import

# Read the kit's cells as black boxes
foreach lib $::env(FOURSTATE_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL with the SRAMs left to their models
# Small arrays stay flops, as synthesis builds them.
set slang_args [list --top rmu_top --ignore-assertions --no-implicit-memories]
foreach macro $::env(FOURSTATE_MACROS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(FOURSTATE_RTL)
hierarchy -check -top rmu_top
setattr -unset init

# Turn processes into flops and multiplexers
# Case statements become trees of two-way multiplexers, so an unknown select spreads to the output as it would
# through gates, instead of falling to a default branch.
yosys proc
pmuxtree
bwmuxmap

# Drop the undefined arms that proc leaves in branches it cannot reach
# Under an unknown select such an arm would turn a settled register unknown, which no gate does.
opt_expr -mux_undef
opt_clean

# Damage the design for a self-test case
if {[info exists ::env(FOURSTATE_DAMAGE)] && $::env(FOURSTATE_DAMAGE) ne ""} {
  source $::env(FOURSTATE_DAMAGE)
}

write_verilog -noattr $::env(FOURSTATE_OUTPUT)
