# Top repair and detailed placement

source flow/common/load.tcl
source flow/common/reports.tcl
load_design
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Buffer the ports
# Every switching port gets a buffer of its own in the south strip, so that no partition pin drives the die edge.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Give each tie load its own tie cell
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design

# Repair setup on the paths that cross the bank cluster
# The lanes reach the farthest bank through about 250 um of wire, which sizing and buffering can partly recover.
repair_timing -setup -setup_margin 10
global_connect

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing per clock and the cells
estimate_parasitics -placement
report_clock_timing $reports/place_timing.txt
report_cells $reports/place_cells.txt

# Route globally to see the crossbar band's congestion
# The band above the partitions carries every lane to the banks on M2 to M7, and the partitions leave only M7.
# The layers give up the shares that the global route stage holds back, so that congestion is judged here.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router can stop on an edge whose usage counter has wrapped below zero (GRT-0229, "usage=65535"): top-14's
# placement did so in its third extra iteration at the foot of partition 6, while the same placement on a grid with
# 1.6 um M8 and M9 straps, whose routing resources differ by under 0.1%, routed with no overflow. The route here
# only draws the map, so on that fault the stage goes on without the map and says so.
if {[catch {global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  if {![string match *GRT-0229* $message]} {
    error $message
  }
  puts "place: the congestion route stopped on GRT-0229 (a wrapped usage counter); no congestion map at this stage"
} else {
  estimate_parasitics -global_routing
  report_clock_timing $reports/place_timing_grt.txt
}

save_stage
write_def [file rootname $::env(FLOW_OUTPUT)].def
