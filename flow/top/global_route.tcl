# Top global route: the shared stage (flow/common/global_route.tcl) with two changes for the top
# The partition's stage stays as signed off, so the top's changes wrap it here rather than edit it.

# 1. The clock trees' cells keep their masters through timing repair (flow/top/clock_keep.tcl).
source flow/top/clock_keep.tcl

# 2. Port budgets are measured on the global routes
# The SDC's port delays are set from the register nearest each clock's mean arrival (at_mean_arrival), measured
# when the SDC is read. The shared stage reads it before any wire is estimated, when the trees have no wire delay:
# in top-15 that chose u_bank_cluster.stage2_recv_id[0], a band sector 5 register that stood at 779.5 ps on the
# global routes against core_clk's mean of 606.0, so every core_clk input port's budget started 173.5 ps late
# (scan_in[1] into u_rail0 was the worst path, -198.4 ps) and every output's 173.5 ps early. Here the SDC is read
# again after the first estimate on the global routes, as the clock stage reads it again after the tree.
set ::top_grt_sdc_measured 0
rename ::estimate_parasitics ::top_grt_estimate_parasitics
proc ::estimate_parasitics {args} {
  ::top_grt_estimate_parasitics {*}$args
  if {!$::top_grt_sdc_measured && [lsearch -exact $args -global_routing] >= 0} {
    set ::top_grt_sdc_measured 1
    array unset ::clock_arrival::chosen
    read_constraints $::env(FLOW_SDC)
    foreach clock {core_clk cfg_clk} {
      foreach {name pin} [array get ::clock_arrival::chosen "$clock,*"] {
        puts "grt: $clock ports referenced to [lindex [split $name ,] 1]"
      }
    }
  }
}

source flow/common/global_route.tcl
