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

# Ports that the interface leaves unused (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["cmpl_data[13]", "cmpl_data[14]", "cmpl_data[15]", "cmpl_data[63]", "cmpl_data[64]", "cmpl_data[65]", "cmpl_data[66]", "cmpl_data[67]", "cmpl_data[68]", "cmpl_data[69]", "cmpl_data[70]", "cmpl_data[71]", "cmpl_data[72]", "cmpl_data[73]", "cmpl_data[74]", "cmpl_data[75]", "cmpl_data[76]", "cmpl_data[77]", "cmpl_data[78]", "cmpl_data[79]", "cmpl_data[80]", "cmpl_data[81]", "cmpl_data[82]", "cmpl_data[83]", "cmpl_data[84]", "cmpl_data[85]", "cmpl_data[86]", "cmpl_data[87]", "cmpl_data[88]", "cmpl_data[89]", "cmpl_data[90]", "cmpl_data[91]", "cmpl_data[92]", "cmpl_data[93]", "cmpl_data[94]", "cmpl_data[95]", "cmpl_data[96]", "cmpl_data[97]", "cmpl_data[98]", "cmpl_data[99]", "cmpl_data[100]", "cmpl_data[101]", "cmpl_data[102]", "cmpl_data[103]", "cmpl_data[104]", "cmpl_data[105]", "cmpl_data[106]", "cmpl_data[107]", "cmpl_data[108]", "cmpl_data[109]", "cmpl_data[110]", "cmpl_data[111]", "cmpl_data[112]", "cmpl_data[113]", "cmpl_data[114]", "cmpl_data[115]", "cmpl_data[116]", "cmpl_data[117]", "cmpl_data[118]", "cmpl_data[119]", "cmpl_data[120]", "cmpl_data[121]", "cmpl_data[122]", "cmpl_data[123]", "cmpl_data[124]", "cmpl_data[125]", "cmpl_data[126]", "cmpl_data[127]"]
reason = "reserved fields of the completion record (bits 15:13 and 127:63), which the interface drives to zero"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["post_data[50]", "post_data[51]", "post_data[52]", "post_data[53]", "post_data[54]", "post_data[55]", "post_data[56]", "post_data[57]", "post_data[58]", "post_data[59]", "post_data[60]", "post_data[61]", "post_data[62]", "post_data[63]", "post_data[64]", "post_data[65]", "post_data[66]", "post_data[67]", "post_data[68]", "post_data[69]", "post_data[70]", "post_data[71]", "post_data[72]", "post_data[73]", "post_data[74]", "post_data[75]", "post_data[76]", "post_data[77]", "post_data[78]", "post_data[79]", "post_data[80]", "post_data[81]", "post_data[82]", "post_data[83]", "post_data[84]", "post_data[85]", "post_data[86]", "post_data[87]", "post_data[88]", "post_data[89]", "post_data[90]", "post_data[91]", "post_data[92]", "post_data[93]", "post_data[94]", "post_data[95]", "post_data[96]", "post_data[97]", "post_data[98]", "post_data[99]", "post_data[100]", "post_data[101]", "post_data[102]", "post_data[103]", "post_data[104]", "post_data[105]", "post_data[106]", "post_data[107]", "post_data[108]", "post_data[109]", "post_data[110]", "post_data[111]", "post_data[112]", "post_data[113]", "post_data[114]", "post_data[115]", "post_data[116]", "post_data[117]", "post_data[118]", "post_data[119]", "post_data[120]", "post_data[121]", "post_data[122]", "post_data[123]", "post_data[124]", "post_data[125]", "post_data[126]", "post_data[127]"]
reason = "reserved field of the posted receive (bits 127:50), which the interface says is ignored"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the interface ignores address bits 1:0, the protection inputs and the write strobes: every access is a full word"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field reaches above bit 15 (EPOCH_VALUE is the widest, 15:0), so the upper half of the write data is never read"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset.stages*", "u_cfg_reset.stages*"]
modes = ["func"]
reason = "each port reset is asserted asynchronously and released through the top's two-flop reset synchroniser of its clock (u_core_reset, u_cfg_reset)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rail*_rx_rst_n"]
to = ["u_rail*.core_rst_n", "u_rail*.rx_rst_n"]
modes = ["func"]
reason = "the ports reach the partitions' reset pins unsynchronised; inside, each pin has its own two-flop reset synchroniser (u_core_reset, u_rx_reset), which the partition's sign-off judges as a reset crossing"

# Code that no input reaches
[[coverage.exclude]]
module = "rmu_bank"
text = ["default: begin"]
reason = "stage 4 takes its operation only from stage 2, which is loaded with one of the six named codes, so the two unused codes never reach the case"

[[coverage.exclude]]
module = "rmu_rail_lookup"
text = ["if (rsp_data.id == 3'(i) && held_valid && held_replay) begin"]
reason = "a bank answers lookups and sends releases in different operations of its one pipeline, and both leave its output register on the same path to the rails, so a held response never arrives in the cycle of the release for its key"
