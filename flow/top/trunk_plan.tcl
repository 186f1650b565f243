# core_clk trunk plan
# Planned latency of each tap in ps from the core_clk pin to the tap's sink, at the slow and the fast corner. A
# partition's tap ends at its core_clk pin, a gate's at its clock pin, and the band and east taps at the first cell
# of their local trees. The trunk is laid by flow/top/cts.tcl as for top-13. On top-13's extracted routes the
# taps that got no delay buffer, the latest by construction, stood at 205.1 to 205.2 ps at SS and 141.2 to
# 141.4 ps at FF (the east half's partition taps) and 201.8 and 144.0 ps (the east tap). Every tap is planned at
# 210 ps and 145 ps, and the earlier ones are brought to it with delay buffers at the clock stage, which now
# estimates the clock wires as extracted (CTS_CLOCK_RC). With the partitions' 338 ps below their pins, every core
# sink is planned at 550 ps at SS (CTS_SINK_TARGET), 50 ps inside the 600 ps limit for the spread of the trees.
# top-13's plan (240 and 150 ps, east 258 and 175 ps, sinks at 580 ps) was set from the M5 estimate, which put
# the trunk 31.9 to 76.4 ps later than its extracted routes.
set trunk_plan {
  rail0 {SS 210 FF 145}
  rail1 {SS 210 FF 145}
  rail2 {SS 210 FF 145}
  rail3 {SS 210 FF 145}
  rail4 {SS 210 FF 145}
  rail5 {SS 210 FF 145}
  rail6 {SS 210 FF 145}
  rail7 {SS 210 FF 145}
  banks {SS 210 FF 145}
  match {SS 210 FF 145}
  band  {SS 210 FF 145}
  east  {SS 210 FF 145}
}
