rail-02: hold depth 15, 16-entry placement FIFO
===============================================

The partition after the throughput and timing changes: ``HOLD_DEPTH`` 15,
the placement FIFO at 16 entries, no placement reservation, and the three
path fixes of rail-01.

The depth was set to 15 because the partition is far below its planned
22,000 cells at every accepted depth (9,306 synthesized cells at 8, 9,450 at
12 and 10,055 at 15 with the first RTL). The placement FIFO went from 8 to 16
entries after a line-rate measurement on the partition alone: with every
fragment held and replayed, 8 entries reached 382 placements per 1,000 core
cycles and 16 entries reached 390.3, against a line rate of 390.6.

.. list-table::
   :header-rows: 1

   * - Figure
     - rail-01
     - rail-02
   * - Synthesized cells
     - 9,735
     - 11,223
   * - Placed cells (taps included)
     - 10,241
     - 11,644
   * - Core (um)
     - 52.0 x 70.7
     - 55.8 x 76.1
   * - Utilization after detailed placement
     - 54.2%
     - 54%
   * - core_clk WNS, global-route parasitics (ps)
     - -1.2
     - -2.3
   * - rx_clk WNS (ps)
     - +1,232
     - +1,229
   * - LVT / RVT / SLVT
     - 43% / 57% / 0%
     - 43% / 57% / 0%

The one failing core_clk endpoint misses by 2.3 ps, well within the 50 ps
allowed at this stage. The worst crossing path (descriptor storage on rx_clk
into the sequence check on core_clk) has 316 ps left of its 1,000 ps bound.
