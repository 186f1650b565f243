top-02: placement with the reworked bank cluster
================================================

The top flow from synthesis through detailed placement and a global route,
on the RTL of commit "Bank: a header dropped by a rail reset..." (the
reworked bank cluster, the match unit with age bits and the counter chain),
with the partition's placement-time abstract (rail-02). Timing is at SS with
5% OCV, 30 ps of uncertainty and ideal clocks. 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01
     - top-02
   * - Top's own synthesized cells
     - 64,774
     - 58,073 (about 53,400 without buffers and ties)
   * - Placed cells, top level
     - 79,611
     - 71,971
   * - Die (um)
     - 551 x 177
     - 580 x 183
   * - core_clk WNS / TNS, placement (ps)
     - -675 / -762,225
     - -95 / -6,869
   * - core_clk WNS / TNS, global-route parasitics (ps)
     - -735 / -906,642
     - -135 / -14,697
   * - cfg_clk, rx_clk WNS (ps)
     - +355, +1,146
     - +332, +1,230
   * - Global-route overflow
     - 0
     - 0

The worst core_clk paths still run from a crossbar lane register to the
stage-1 logic of the farthest bank (``lane_q`` to ``g_bank[7].u_bank.sweep_row``):
16 cells and about 300 ps of wire and buffering across the 246 um of the
bank cluster. The miss is 135 ps at global route against the 50 ps allowed
at this stage, so the top does not yet meet the placement target.

Run times: synthesis 132 s, power grid 290 s, global placement 1,293 s
(timing and routability driven), detailed placement with global route 261 s.
