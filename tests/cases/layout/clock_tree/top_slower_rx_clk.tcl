# Partition 3's rx_clk pin fed through sixteen extra buffers
# The ten of top_slow_rx_clk.tcl brought rx_clk3 on top-13's extracted routes to 575.6 ps only, under the 600 ps
# limit; sixteen new cells, whose nets the extracted parasitics do not hold, add about 240 ps.
source tests/cases/layout/lib/buffer_chain.tcl
set partition [[ord::get_db_block] findInst u_rail3]
set pin [$partition findITerm rx_clk]
buffer_chain $pin 16 BUFx2_ASAP7_75t_R slower_rx [[$pin getBBox] xMin] [expr {[[$partition getBBox] yMin] - 2000}]
