# Trunk plan of the small trunk

# Latencies in ps as the small trunk gives them on the placed top, where the taps hang on the unbuffered core_clk
# net and so come late.
set trunk_plan {
  rail0 {SS 2306 FF 979}
  rail1 {SS 2289 FF 963}
  rail2 {SS 2244 FF 920}
  rail3 {SS 2171 FF 851}
  rail4 {SS 2004 FF 669}
  rail5 {SS 2075 FF 737}
  rail6 {SS 2117 FF 779}
  rail7 {SS 2133 FF 795}
}
