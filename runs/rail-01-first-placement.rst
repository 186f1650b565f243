rail-01: first placement of the partition
=========================================

The first complete pass of the partition flow, synthesis through detailed
placement, on the first RTL with ``HOLD_DEPTH`` 12 and an 8-entry placement
FIFO. Timing is at SS with 5% OCV, 30 ps of uncertainty and ideal clocks,
with parasitics estimated after placement and again after a global route.

Synthesis gave 9,735 cells (1,705 um2), of which 3,855 were flops, 51 were
clock gates inferred on enabled registers and none were SLVT. The outline was
sized at 1.25 times the synthesized area over 58%, which is 52.0 x 70.7 um of
core. Scan flops alone took the placed utilization to 54.2%.

::

   clock          wns_ps       tns_ps    failing
   core_clk     -1.2           -1.2      1        (global-route parasitics)
   rx_clk     1232.0            0.0      0

The only failing endpoint was the ``lkp_valid`` output port, whose register
also fed the partition's idle logic. The next paths were the 32-bit
descriptor counter (an OR ripple of 12 levels, 62 ps of slack) and the
crossing state decode feeding the lookup select (12 levels, 93 ps).

The RTL was changed for all three: ``lkp_valid`` drives only the pin, the
counter is split into two 16-bit halves with a registered carry, and the
crossing state decodes are registered (rail-02).

Not run: clock tree, hold repair, the fast corner and shift-mode timing after
placement.
