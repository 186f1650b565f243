# core_clk trunk plan
# Planned latency of each tap in ps from the core_clk pin to the tap's sink, at the slow and the fast corner. A
# partition's tap ends at its core_clk pin, a gate's at its clock pin, and the band and east taps at the first cell
# of their local trees. The fast figures follow from the trunk's mix of cell and wire delay, which the fast corner
# speeds up to about 0.6 and 1.0 of the slow figure.
set trunk_plan {
  rail0 {SS 200 FF 130}
  rail1 {SS 200 FF 130}
  rail2 {SS 200 FF 130}
  rail3 {SS 200 FF 130}
  rail4 {SS 200 FF 130}
  rail5 {SS 200 FF 130}
  rail6 {SS 200 FF 130}
  rail7 {SS 200 FF 130}
  banks {SS 200 FF 130}
  match {SS 200 FF 130}
  band  {SS 200 FF 130}
  east  {SS 200 FF 130}
}
