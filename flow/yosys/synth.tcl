# Synthesis to ASAP7 cells
yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Read the kit's cells as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
# Small arrays stay flops: inferring memories from them stalls opt_mem for over half an hour at the top
set slang_args [list --top $top --ignore-assertions --no-implicit-memories]
foreach setting [split [string trim $::env(SYNTH_PARAMS)]] {
  if {$setting ne ""} { lappend slang_args -G $setting }
}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} { lappend slang_args --blackboxed-module $module }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# Drop parameters from black-box instances, which the hardened views do not have
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} { setparam -unset HOLD_DEPTH t:$module }
}

# Elaborate and flatten
# Sklansky prefix adders keep counters and pointer compares at log depth.
synth -flatten -top $top -run :fine -extra-map +/choices/sklansky.v
opt -full
synth -top $top -run fine:check -noabc
tee -q -o $reports/synth_generic.txt stat

# Keep register names for equivalence and for the scan and report scripts
renames -wire

# Keep some enabled registers ungated
# SYNTH_UNGATED names registers whose enable comes from an input port with a short budget. An inferred gate is
# clocked ahead of its registers, so such an enable loses that advance as well: in top-12's sign-off the worst
# setup path (-333.6 ps at SS) ran from cmpl_ready into the gate of the completion output registers. These
# registers keep their enable as a multiplexer in front of D.
if {[info exists ::env(SYNTH_UNGATED)] && [string trim $::env(SYNTH_UNGATED)] ne ""} {
  set selection {}
  foreach pattern $::env(SYNTH_UNGATED) {
    lappend selection c:$pattern
  }
  set union [lrepeat [expr {[llength $selection] - 1}] %u]
  tee -q -o $reports/synth_ungated.txt select -count {*}$selection {*}$union
  dffunmap -ce-only {*}$selection {*}$union
}

# Gate wide enabled registers
# The gates' SE pins stay tied low here and are joined to scan_en when the flops become scan flops.
clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

# Map flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt -purge

# Map logic for delay
set liberty {}
foreach lib $::env(SYNTH_ABC_LIBS) {
  lappend liberty -liberty $lib
}
set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $handle "set_load $::env(SYNTH_ABC_LOAD)"
close $handle
setundef -zero
abc -D $::env(SYNTH_ABC_DELAY) -constr $constraints {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Check and write
set stat_liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend stat_liberty -liberty $lib
}
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
