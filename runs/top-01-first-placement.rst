top-01: first placement of the top level
========================================

The first pass of the top flow, floorplan through a global route, on a
snapshot of the top RTL and a stand-in view of the partition (its outline and
pins from the partition's floorplan, 150 ps timing arcs). Timing is at SS
with 5% OCV and ideal clocks.

The top's own logic synthesized to 64,774 cells (8,477 um2), against the
planned 18,000: 11,387 flops and 6,351 buffers inserted by synthesis. The
stock synthesis script had stalled for over 35 minutes in memory inference
on the top's small arrays; reading the RTL with implicit memories off brought
it to 2 minutes.

::

   clock          wns_ps       tns_ps    failing
   core_clk     -675.0       -762,225     3,787   (placement)
   core_clk     -735.0       -906,642     4,150   (global-route parasitics)
   cfg_clk      +354.6            0.0         0
   rx_clk0..7  +1145.7            0.0         0

The worst path ran from a crossbar lane register through the header pick,
the bank arbiter and the queue-room reservation to the stage-2 registers of a
bank: 37 cell levels, 1,628 ps. Global routing had no overflow (M2 24%, M4
21%, M6 13%), so the plan's concern about the crossbar band does not bind at
this size.

The bank cluster was then reworked for size and depth (72,785 to 44,526
cells; -190 ps to +122 ps before layout, by the cluster's own timing run),
which top-02 measures in the layout.
