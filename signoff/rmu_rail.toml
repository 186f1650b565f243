# Rail partition sign-off configuration
include = "signoff/rmu_rail.limits.toml"
design = "designs/rmu_rail.json"

[files]
synth = "build/rmu_rail/1_synth.v"
odb = "build/rmu_rail/6_final.odb"
gds = "build/rmu_rail/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu_rail.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmu_rail.shift.sdc"]

# Port budgets of the partition: the north edge leaves the top 650 ps of wire in each direction
# Clock inputs come from stronger drivers than data
[[timing.port]]
name = "*_clk"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "desc_*"
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = "place_*"
output_ns = [0.0, 1.15]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and are stitched by location in the layout"
