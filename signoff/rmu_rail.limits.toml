# Calaisa-RMU rail partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size corrected at the first synthesis: about 11,000 cells at
# HOLD_DEPTH 15, the top of its range (the first estimate was 22,000);
# ceiling at twice that
cells = 22000

# partition share of the 3% static IR budget
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# 390.625 MHz with +100 ppm
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.5597
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# outline at RTL freeze, from 58% utilization: 58.806 x 79.380 um die
[[goal]]
figure = "die_area_um2"
max = 4670
