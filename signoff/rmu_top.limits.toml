# Calaisa-RMU top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size corrected at the first synthesis: about 58,000 cells of the
# top's own (the first estimate was 18,000); ceiling at twice that
cells = 116000

# top share of the 3% static IR budget
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# SRAM power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# 390.625 MHz with +100 ppm
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# rail descriptors and credits
[[timing.port]]
name = "rail*_desc_*"
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

# rail placements
[[timing.port]]
name = "rail*_place_*"
modes = ["func"]
output_ns = [0.0, 1.15]

[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cmpl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# sustained line rate of all eight rails: 8 x 390.625 = 3,125 placements per 1,000 core cycles
[[goal]]
figure = "bench_placements_per_kcycle"
min = 3100

# outline at RTL freeze, from 52% utilization: 588.65 x 189.27 um die
[[goal]]
figure = "die_area_um2"
max = 111420
