# Partition netlist with its ports and no cells
set handle [open $partition_netlist]
set kept {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\S+_ASAP7_75t_\w+\s} $line]} break
  lappend kept $line
}
close $handle
set partition_netlist $reports/ports_only.v
set handle [open $partition_netlist w]
puts $handle [join $kept \n]
puts $handle endmodule
close $handle
