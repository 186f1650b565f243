top-03: message-rate RTL and setup repair after placement
=========================================================

The top flow from synthesis through detailed placement and a global route on
the RTL of commit "Raise the message rate: headers picked among banks with
room...", with ``repair_timing -setup`` added after the electrical repair of
the placement stage. The partition views are the placement-time ones of
rail-02 (copied aside, so that the top's run did not rebuild the partition).
SS, 5% OCV, 30 ps of uncertainty, ideal clocks, 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-02
     - top-03
   * - Top's own synthesized cells
     - 58,073
     - 58,324
   * - Placed cells, top level
     - 71,971
     - 71,881
   * - core_clk WNS / TNS, placement (ps)
     - -95 / -6,869
     - +7.8 / 0
   * - core_clk WNS / TNS, global-route parasitics (ps)
     - -135 / -14,697
     - -67 / -3,957 (208 endpoints)
   * - cfg_clk WNS, global route (ps)
     - +332
     - +230
   * - Global-route overflow
     - 0
     - 0

The two families of failing paths at global route are these.

::

   u_bank_cluster.stage3_frag_idx[24] -> g_bank[6].u_bank.s4_fresh_set_dropped[4]   -67.0
   cmpl_ready (input port, 500 ps budget) -> u_cmpl.count[0]                        -64.0

The first crosses the bank cluster from the shared stage-3 fragment indices to
a far bank's precomputed counts. The second spends about 200 ps of wire and
buffering between the east-end pin and the completion queue, which the placer
put away from the pins; a placement region for the east-end units next to
their pins, or a registered ready in front of the queue, is the next step.

At placement parasitics the top meets core_clk; at global-route parasitics it
misses by 67 ps against the 50 ps allowed at this stage.

Run times: synthesis 331 s, global placement 1,159 s, repair, detailed
placement and global route 277 s.
