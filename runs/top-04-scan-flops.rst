top-04: scan flops at the top
=============================

top-03 placed the top's registers as plain flops. The top floorplan now
swaps every register for a scan flop before it counts the area, as the
partition's does, and this run repeats top-03 with that change on the RTL of
commit 8466ef0 (the partition's input buses loaded without enables). The
partition views are still the placement-time ones of rail-02. SS, 5% OCV,
30 ps of uncertainty, ideal clocks, 4 threads.

::

   scan: 13293 flops swapped, 456 clock gates on scan_en, 33 registers left unscanned

The 33 sequential instances left are the 21 SRAMs, the 8 partitions and the
4 reset synchronizer flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03
     - top-04
   * - Top's own synthesized cells
     - 58,324
     - 58,295
   * - Placed cells, top level
     - 71,881
     - 71,642 (13,293 scan flops)
   * - Die (um)
     - 580 x 183
     - 580 x 187
   * - core_clk WNS / TNS, placement (ps)
     - +7.8 / 0
     - +6.6 / 0
   * - core_clk WNS / TNS, global-route parasitics (ps)
     - -67 / -3,957
     - -35.8 / -1,891 (143 endpoints)
   * - cfg_clk WNS, global route (ps)
     - +230
     - +175
   * - SLVT share
     - 0.3%
     - 0.3%
   * - Global-route overflow
     - 0
     - 0

The larger scan flops grew the die by 4 um of height, and the placer then
put the east-end units closer to their pins: the ``cmpl_ready`` path of
top-03 no longer fails. The worst paths are the lane registers to the
stage-2 registers of the banks across the cluster:

::

   u_bank_cluster.lane_q[61]  -> g_bank[5].u_bank.s2[10]   -35.8
   u_bank_cluster.lane_q[61]  -> g_bank[3].u_bank.s2[9]    -33.0
   u_bank_cluster.lane_q[563] -> g_bank[3].u_bank.s2[15]   -32.0

Both estimates are now within the 50 ps allowed at this stage. Run times:
synthesis 336 s, power grid 336 s, global placement 1,252 s, repair,
detailed placement and global route 750 s.
