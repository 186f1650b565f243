# core_clk trunk plan
# Planned latency of each tap in ps from the core_clk pin to the tap's sink, at the slow and the fast corner. A
# partition's tap ends at its core_clk pin, a gate's at its clock pin, and the band and east taps at the first cell
# of their local trees. The figures come from the trunk as laid by flow/top/cts.tcl, measured with its tap loads
# alone on top-12's placement before any tree was built: the east half's partition taps, the latest by
# construction, stood at 236.6 to 237.2 ps at SS and 152.1 to 152.7 ps at FF. Every tap is planned there, and
# the earlier ones are brought to it with delay buffers. The east tap's run is longer on top-13's floorplan, whose
# match unit reaches the east region, and its tap stood at 258.3 and 175.5 ps there with no delay buffer: it is
# planned so, with a tree 18 ps shallower. With the partitions' 338 ps below their pins, every core sink is
# planned at 580 ps at SS (CTS_SINK_TARGET), 20 ps inside the 600 ps limit.
set trunk_plan {
  rail0 {SS 240 FF 150}
  rail1 {SS 240 FF 150}
  rail2 {SS 240 FF 150}
  rail3 {SS 240 FF 150}
  rail4 {SS 240 FF 150}
  rail5 {SS 240 FF 150}
  rail6 {SS 240 FF 150}
  rail7 {SS 240 FF 150}
  banks {SS 240 FF 150}
  match {SS 240 FF 150}
  band  {SS 240 FF 150}
  east  {SS 258 FF 175}
}
