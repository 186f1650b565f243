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

# Port budgets of the partition: the north edge leaves the top 650 ps of wire in each direction, and the top holds
# the crossbar inputs 60 ps past the partition's clock
# Clock inputs come from stronger drivers than data
[[timing.port]]
name = "*_clk"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.06, 0.825]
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

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["desc_data[55]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "reserved fields of the descriptor (bit 55 and bits 127:112), which the interface says are ignored"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.write_gray*", "u_desc_fifo.read_gray*"]
reason = "Gray-coded pointers of the descriptor FIFO, each bit into a two-flop synchroniser of the other clock (u_write_sync on core_clk, u_read_sync on rx_clk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_place_fifo.write_gray*", "u_place_fifo.read_gray*"]
reason = "Gray-coded pointers of the placement FIFO, each bit into a two-flop synchroniser of the other clock (u_write_sync on rx_clk, u_read_sync on core_clk)"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.rx_request_n*", "u_crossing.state*", "u_crossing.u_flush_sync.rst_n_out*"]
reason = "flush handshake of the crossing: the rx reset request into core_clk, the core flush state into rx_clk, and its acknowledge back into core_clk, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.storage*"]
reason = "descriptor FIFO words written on rx_clk; the core side reads an entry only after its write pointer has passed u_desc_fifo.u_write_sync"

[[crossing]]
scheme = "qualified"
from = ["u_place_fifo.storage*"]
reason = "placement FIFO words written on core_clk; the rx side reads an entry only after its write pointer has passed u_place_fifo.u_write_sync"

# Resets
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "each port reset is asserted asynchronously and released through its two-flop reset synchroniser (u_rx_reset, u_core_reset, and u_core_reset_rx, which gates desc_ready and desc_credit on rx_clk)"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset straight past its synchroniser, and the tester holds both resets still while scan_clk shifts"
