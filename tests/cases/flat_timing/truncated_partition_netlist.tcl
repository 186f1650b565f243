# Partition netlist cut off halfway
set handle [open $partition_netlist]
set text [read $handle]
close $handle
set partition_netlist $reports/truncated.v
set handle [open $partition_netlist w]
puts -nonewline $handle [string range $text 0 [expr {[string length $text] / 2}]]
close $handle
