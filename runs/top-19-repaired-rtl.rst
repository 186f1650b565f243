top-19: the top on the repaired RTL
===================================

top-19 is the top built from an empty build folder on this landing's RTL
(design review rows D1 to D7) and on rail-13's views, with the flow as
top-18 ran it and ``ECO_ROUTE_CLEAR`` empty (``make top-gds``, four threads,
fourteen for the routes).

Synthesis gives 59,604 cells, 8,702.5 um2 (the RTL at 1ba3d18, before the
fixes, gives 58,569 cells and 8,612.5 um2 in the same Yosys). Most of the difference is in
ABC's mapping; the fixes themselves add about 17 flops (two a bank and
``flush_hold``).

::

   placement (place_timing.txt)       core_clk +4.1 ps with ideal clocks, 0 failing
   placement global route             0 overflow, 1,072,635 um
   placed cells                        74,119
   clock stage, before repair         SS setup -384.8 ps (a scan link into the bank cluster, repaired), hold -96.0 ps
   clock stage (cts_slack.txt)        SS setup -89.4 ps, TNS -15,089 ps; hold +2.0 ps (SS), +2.1 ps (FF)
   core_clk tree                      517.2 to 596.9 ps at SS (mean 546.6), skew 79.6 ps; FF skew 61.9 ps
   cfg_clk tree                       mean 558.0 ps at SS against the plan's 550, skew 8.2 ps
   cells after the clock stage        79,932, SLVT 3.3%, 52% utilization

The clock stage's worst endpoints are partition 0's ``scan_in[1]`` in
``func`` (-89.4 ps, review row C23) and ``cmpl_ready`` into the completion
output register (-60.7 ps). ``cmpl_ready``'s path to the register's load
enable has the same logic as before the fixes; the new ``flush_hold``
register adds one load to it. top-17's clock stage read -59.9 ps and TNS
-8,486 ps.

Global route and detailed route
-------------------------------

The global route's repair could not mend partition 0's ``scan_in[1]``,
whose path the global routes read at -190.0 ps, and ended with TNS -4.3 ns.
That path crosses the die from the east end of the south edge (review row
C23), and the extraction later read it far better. One FF endpoint read
-43.4 ps on the global routes and +30.7 ps on placement estimates of the
same database; the extraction read FF setup at +135.8 ps.

::

   global route, before repair        SS -132.6 ps, TNS -35,987 ps; FF +30.5 ps; hold -18.1 / -39.9 ps
   global route (grt_slack.txt)       SS -190.0 ps, TNS -4,345 ps, hold +10.1 ps; FF -43.4 ps, hold -16.3 ps
   hold buffers at global route       1,853; 146 endpoints left for want of setup room
   core_clk tree on global routes     554.1 to 665.6 ps at SS (mean 591.8), skew 111.5 ps
   cells after global route           82,062, SLVT 6.1%
   shift hold (grt_shift_slack.txt)   +23.9 ps (SS), +15.0 ps (FF)
   detailed route                     13 passes, 53 minutes on 14 threads, 23 violations (shorts on M2 and M3)
   wire length, vias                  1,061,539 um, 1,103,945

ECO on the extraction
---------------------

The functional stage read the routed top on its own extraction at -88.2 ps
and TNS -10.7 ns at SS, with hold -30.6 ps (SS) and -11.1 ps (FF). It
repaired 93 slew pins down to 29, setup to +7.7 ps, and hold with 76
buffers, which left setup at -6.1 ps (TNS -10 ps) and hold at +5.1 ps (SS)
and +5.2 ps (FF): 173 new cells, 47 resized or moved, 480 nets changed. The
shift stage measured the partitions' rx_clk pins within 55.1 ps of their
core_clk pins at SS, and mended shift hold from -45.1 ps to +5.0 ps (SS)
and +5.9 ps (FF) with 39 buffers.

The ECO's route, which lays only the changed nets among the kept wires,
did not converge (review row C31). Its first pass read 3,649 violations.
The first attempt stopped on DRT-1231 (a pin without an access point) and
the second on DRT-0206 with 18 nets that miss a pin. The third ended after
64 passes, and 72 minutes in all, at 350 violations, unchanged over its last
40 passes: 190 shorts, 66 of them against VDD or VSS, nearly all between x
200 and 300 um and y 80 and 160 um, in the band's densest logic. Where the
ECO's new cells stand was not measured. The stage now routes every net again from its
guides when ``ECO_ROUTE_FULL`` is 1, bounded at 13 passes as the first
route is. That route ended in one attempt with two violations (4,246 s),
both M3 shorts to the grid (``_044904_`` to VDD at x 246.8 um, the stack
that shorted in top-17 and top-18, and ``net18479`` to VSS), and
``eco_check`` found no open net. The ``eco_open`` stage now also routes the
signal nets of the route's last violations again: it laid those two nets
again and ended with no violation (1,831 s on eight threads, most of it the
router's first pass over the whole die).

Final stage
-----------

The final stage's extraction of the routed and filled top (``make
top-gds``; ``final_slack.txt``, ``final_tree.txt``) reads:

::

   setup, SS                          -47.7 ps, TNS -738.4 ps, 75 failing endpoints
   setup, FF                          +135.9 ps
   hold, func                         +0.7 ps (SS), +4.6 ps (FF)
   core_clk insertion at SS           513.6 to 620.1 ps (mean 556.1), skew 106.4 ps; FF skew 74.7 ps
   cfg_clk insertion at SS            554.5 to 563.5 ps, skew 9.0 ps
   utilization, SLVT                  52%, 2.8% of the cells, fill included

The worst paths are the two groups that top-18 left: bank 0's
``mreq_head_valid`` into the cluster's ``mreq_data`` register (-47.7 ps)
and ``post_valid`` into the match unit's post buffer (-43.6 ps). The ECO
had met setup to -6.1 ps on the first route's extraction, so laying every
net again lost about 40 ps on these paths. Their repair must follow the
route that stays, which the ECO's full route is not: the next ECO repairs
this extraction, and routes only what it changes.

Not run at this landing: the whole sign-off run, the hand-off views, idle
power on the workload's new window, and the scan shift of the top's chains.

Flat timing
-----------

``make flat-timing`` reads top-19's and rail-13's final netlists and
extractions flat, one mode and corner a run (about five minutes each at
func, two at shift). Every loaded pin has parasitics, so the open nets of
review row C30 are gone.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold path
   * - func SS
     - -47.7 (TNS -322.8)
     - +4.3
     -
   * - func FF
     - +135.2
     - -5.1 (TNS -9.3)
     - partition 0's ``u_lookup.lkp_data[70]`` into the cluster's ``lane_q[70]``
   * - shift SS
     - +6,981.0
     - -34.3 (TNS -62.4)
     - partition 7's ``u_crossing.state[0]`` into ``u_flush_sync.meta``
   * - shift FF
     - +7,478.4
     - -16.9 (TNS -218.7)
     - partition 7's ``u_desc_fifo.write_gray[0]`` into ``u_write_sync.meta[0]``

core_clk reaches its registers from 620.1 ps at the latest, with 142.5 ps of
skew over both levels; each partition's own skew is 44.0 ps, and each
rx_clk's 18.0 ps. The top's final stage read func FF hold at +4.6 ps
through rail-13's FF view, 9.7 ps better than flat timing on the same port
path. The shift misses are review row C26's, in partitions 5 to 7, where
scan_clk reaches the partitions' core_clk and rx_clk pins at different
times.

Layout checks
-------------

``make top-layout-checks`` on the extracted routes reads core_clk at 620.1
ps at the latest and 117.5 ps of skew at SS, against 600 and 100 (top-18:
627.3 and 126.3). Every rx_clk is within its limits (337.3 ps at most, 18.0
ps of skew). 22 of the 24 trunk taps are within 20 ps of their plan; the
banks' and the band's taps are 23.3 ps and 27.6 ps off at FF (top-18: 22.7
and 28.6). The check of the regional gates' advance had not ended at this
landing.
