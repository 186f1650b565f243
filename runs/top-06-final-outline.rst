top-06: the top placed on the routed partition's outline
========================================================

The partition's outline changed from 57.73 x 77.76 um to 58.81 x 79.38 um
in rail-04, so the top was floorplanned and placed again. Its partition
views were written from rail-04's global route with the built trees (each
corner in a session of its own), because the routed views did not exist
yet. The outline and pins are those of the routed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-04
     - top-06
   * - Die
     - 580 x 187 um
     - 588.65 x 189.27 um
   * - Partitions, channels
     - 57.73 x 77.76 um, 7.99 um
     - 58.81 x 79.38 um, 7.99 um
   * - Planned utilization
     - 51.9%
     - 52.0%
   * - Placed cells
     - 71,642
     - 72,439 (SLVT 0.3%)

The placement-stage timing of top-06 reads -1,099 ps on ``core_clk``. The
new views carry the partition's propagated clock (a clock-to-output of
about 430 ps at SS from the partition pin), while the top's clocks are
still ideal at placement, so every path out of a partition starts about
345 ps late against the top's registers. Once the trunk delivers the plan's
200 ps to the partition pin and 500 ps to the top's registers, those paths
get that time back. This figure therefore says nothing about the crossbar,
and no repair decision was taken from it.

Clock stage
-----------

The clock stage of top-05's code was started on this placement and stopped
after its first timing, before repair. Tap latencies at SS, placement
parasitics (plan 200 ps), were 250.6 (rail0), 224.2, 205.4, 204.0, 212.8,
196.3, 232.1, 261.1 (rail7), 267.8 (banks) and 288.9 ps (match), so the far
taps miss as in top-05. The local trees were padded to about 390 ps below
their taps, which put every core sink between 572.6 and 737.0 ps at SS
(164.4 ps of skew) and 340.3 to 449.7 ps at FF.

With the constraints read on the built tree, the first timing gave::

   slack: SS setup wns -2034.4 ps, tns -1425405.0 ps, hold wns -2025.1 ps
   slack: FF setup wns -1615.8 ps, tns -1105774.1 ps, hold wns -1950.7 ps

Setup and hold missing by the same 2 ns point at a clock arrival that is
wrong by about 2 ns on one side of many paths, not at slow logic. The SRAM
clock pins read 2.29 ns at their pins in top-05's development runs, while
their drivers read about 650 ps (build reports list the drivers), so the
SRAM clock hang is the first suspect. The worst paths were not reported,
and the run was stopped, because repair against a 2 ns error would have
taken hours and changed nothing that matters. Nothing of this stage was
saved.
