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
