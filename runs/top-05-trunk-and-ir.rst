top-05: core_clk trunk and early IR of the top
==============================================

The top's clock stage was built on the placed top of top-04 with the
partition views of rail-02: scan chains 16 and 17, the ``core_clk`` trunk of
the plan with twelve taps, local trees below each tap, SRAM clock pins hung
30 ps ahead of their tree, and ``cfg_clk`` balanced with the east tap. No
run of this series got past the clock-tree stage into repair, so it gives
no setup or hold figure. The early IR run that design review row R11 asks
for was made on the same placement.

Scan chains
-----------

``make top-scan`` stitched chain 16 through the 13,152 ``core_clk`` flops
of the top and chain 17 through the 141 ``cfg_clk`` flops, each on one clock
with no lockup latch, in 162 s.

Trunk
-----

The trunk runs from a root buffer beside the ``core_clk`` multiplexer, west
and east along the south strip with a repeater under every partition pin, up
the channel between partitions 3 and 4, and along the foot of the band to
the bank and match gates (doc/trunk.rst). Every tap is planned at 200 ps at
SS. Each buffer stage with its wire costs 25 to 35 ps at SS, and the far
taps are six to eight stages from the pin, so they arrive late. Taps after
the local trees were padded, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tap
     - BUFx12f trunk (ps)
     - BUFx24 root, BUFx16f repeaters (ps)
   * - rail0
     - 247
     - 262
   * - rail1
     - 221
     - 233
   * - rail2
     - 202
     - 195
   * - rail3
     - 202
     - 210
   * - rail4
     - 210
     - 201
   * - rail5
     - 193
     - 203
   * - rail6
     - 228
     - 240
   * - rail7
     - 257
     - 272
   * - banks
     - 276
     - 287
   * - match
     - 286
     - 304
   * - band
     - 207
     - 200
   * - east
     - 283
     - 301

Seven taps miss the 20 ps limit in either version, and the larger repeaters
are 15 to 20 ps slower, so the trunk stays on BUFx12f. The band's local tree
over 520 um came out 386 ps deep in one piece, and is now built in four
sectors of about 360 ps. With local trees padded to 370 ps, the latest core
sinks land near 670 ps, over the 600 ps limit. The last trial, with every
branch padded to the deepest, measured the core sinks from 550 to 808 ps at
SS (258 ps of skew) and 327 to 510 ps at FF before repair. Its 808 ps is
more than any tap and its tree add up to (about 727 ps), which points at
stacked delay buffers spread apart by legalisation; that was not checked. The plan's 200 ps cannot be
met by a trunk that shares its runs between taps. Point-to-point repeater
chains from the root to the far taps, or a later plan with every tap at the
far taps' latency and shorter local trees, are the next step.

Early IR
--------

``make top-ir`` ran the static analysis on the top-04 placement at TT with
0.1 input activity: 36.6 mW in the top's cells and 140 mW in the macros (the
specification's 4 mW per two-port and 5 mW per single-port SRAM, and 6.5 mW
per partition from its tree database). The sources are one M9 point under
each bump, 56 per net.

.. list-table::
   :header-rows: 1

   * - Sources
     - VDD worst drop
     - VSS worst drop
   * - one point per bump, 40 um grids
     - 9.80% (68.6 mV)
     - 9.86% (69.0 mV)
   * - a point every 10 um on every M9 strap (bound)
     - 3.60%
     - 3.89%

The worst drop is over the bank regfiles at the north edge of the band,
26 um above the last VDD bump row. Even the bound with sources along every
strap is over the top's 2.5% share, so the grid below M9 over the bank
cluster must be strengthened as well as the bump map moved. The figures
rest on the kit's typical-only SRAM views and an estimated activity, so
they are estimates.

Not run
-------

Global and detailed routing, fill, GDS and the trunk check of the top did
not run in this series. The trunk check's own failure was seen once by hand
on a development database with every plan figure moved by 50 ps (three FAIL
lines), but ``make top-trunk-selftest`` has not run.
