# Top-level sign-off configuration
include = ["signoff/rmu_top.limits.toml", "signoff/rmu_top.sources.toml"]
design = "designs/rmu_top.json"
patience = 4

# cfg_clk is divided from the same PLL as core_clk and edge aligned with it
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rmu_top/1_synth.v"
odb = "build/rmu_top/6_final.odb"
gds = "build/rmu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmu_top.shift.sdc"]

# Drivers and loads of every port; the budgets of the interfaces are the specification's
# Clock inputs come from stronger drivers than data
[[timing.port]]
name = "*_clk"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Memories behind wrappers, with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/fakeram_256x64.sv"]

# Hardened rail partition
[[macro]]
name = "rmu_rail"
lef = "build/rmu_rail/abstract/rmu_rail.lef"
gds = "build/rmu_rail/6_final.gds"
lib = { slow = "build/rmu_rail/abstract/rmu_rail_SS.lib", typical = "build/rmu_rail/abstract/rmu_rail_TT.lib", fast = "build/rmu_rail/abstract/rmu_rail_FF.lib" }

[power]
workload = "test=workload"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and are stitched by location in the layout"

# Messages of 7 fragments at line rate, measured by the bench's latency run
[[goal]]
figure = "bench_seven_fragment_placements_per_kcycle"
min = 3100

# Code that no input reaches
[[coverage.exclude]]
module = "rmu_bank"
text = ["default: begin"]
reason = "stage 4 takes its operation only from stage 2, which is loaded with one of the six named codes, so the two unused codes never reach the case"

[[coverage.exclude]]
module = "rmu_rail_lookup"
text = ["if (rsp_data.id == 3'(i) && held_valid && held_replay) begin"]
reason = "a bank answers lookups and sends releases in different operations of its one pipeline, and both leave its output register on the same path to the rails, so a held response never arrives in the cycle of the release for its key"
