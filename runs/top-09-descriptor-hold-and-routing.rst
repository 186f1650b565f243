top-09: descriptor hold moved into the partition, global and detailed route
==========================================================================

top-09 is top-08 rebuilt from synthesis against the early views of rail-07's
global route (``5_2_hold_shift``), in which the partition repairs the
descriptor inputs' hold itself (``runs/rail-07-descriptor-hold.rst``). Hold
repair may use the kit's HB delay cells at every level. Built on six and
seven threads (``make top-cts``, then the routing stages one by one); the
floorplan is top-08's.

The early views came from rail-07's first pass. rail-08 and rail-09 changed
only the partition's ``shift`` repair and its descriptor ``-max``; the top
was not built again on their views.

Clock stage
-----------

::

   [INFO RSZ-0032] Inserted 1652 hold buffers.      (top-08: 15,865)
   cells 77902                                       (top-08: 92,105)
   corner setup_wns_ps setup_tns_ps  hold_wns_ps     (cts_slack.txt)
   SS           -200.8      -8669.6          1.8
   FF             45.7          0.0         -0.1
   clock: core_clk at SS, 13154 sinks, insertion 535.5 to 648.9 ps (mean 592.1), skew 113.4 ps
   clock: core_clk at FF, 13154 sinks, insertion 318.8 to 390.1 ps (mean 351.0), skew 71.3 ps
   clock: cfg_clk at SS, 143 sinks, insertion 629.6 to 653.4 ps (mean 638.2), skew 23.9 ps

Taps at SS (plan 200 ps): rail0-3 242.9 to 243.1, rail4-7 280.9 to 281.1,
banks 266.1, match 267.9, band 206.9, east 254.8; at FF (plan 130) 142.6
to 169.1, band 116.1. The band sectors came out 343.9 to 373.0 ps below
their tap against 340.

The setup misses (``find_timing_paths`` at SS on the clock stage's
database, placement parasitics): of the 342 failing ``core_clk`` endpoints
one is a clock-gate enable far below the rest, and most are stage-2
registers of the banks::

   -200.6  _98338_/ENA                         from cmpl_ready
    -79.5  u_rail0/scan_in[1]                  from scan_in[1]
    -60.4  g_bank[7].u_bank.s2[19]/D           from g_bank[7].u_bank.s3_valid
    -46.6  _98291_/ENA                         from post_valid

``cmpl_ready`` arrives 500 ps after the mean clock (the port budget), the
gate's clock stands 210 ps before the registers' mean (432 against 641 ps),
the gate's own setup is 87 ps at a 103 ps slew, and five gates with their
buffers take 374 ps. ``scan_in[1]`` reaches the partition's chain input in
``func`` through the partition's timing view, which keeps the scan arc.

Global route
------------

The first try kept the tree's non-default rules (double spacing) and ran 25
minutes in ``FastRouteCore::mazeRouteMSMD`` (stack sample), taking the rule
off one clock net at a time, each after another round of extra iterations::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__53724_
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__53408_
   ...

1,037 nets carried the rule; top-08's 100 minutes were spent the same way.
A trial on the clock stage's database with the rules taken off and 5 extra
iterations ended::

   M2             1174560        294564           25.08%             3 /  0 / 295
   M4             1791945        493845           27.56%             3 /  1 / 484
   M6             1741445        352695           20.25%             7 /  0 / 2179
   Total         10028030       1738408           17.34%            15 /  6 / 2982

Almost all of it is horizontal, between x 200 and 320 um and y 80 and
190 um: the middle of the bank cluster, under the bank regfiles that line
the north edge from x 134 to 394 um. Over the regfiles the top has M5 to M7
only, so its horizontal wires there have M6 alone. A second trial with 50
iterations had not converged after 15, at about 90 s each, and was stopped.

Fix for this run: the flow takes the rules off the tree nets before the top's
global route (``ROUTE_CLOCK_NDR = 0``) and bounds every global route to 8
extra iterations, going on with the overflow that is left
(``ROUTE_OPTIONS``). The stage (3,146 s, most of it in hold repair, whose
every buffer reroutes incrementally) ended with 3,926 overflows in 2,042
gcells (``reports/grt_congestion.rpt``), 2,015 of them horizontal, the same
region. Timing on the global routes::

   before repair   SS setup -292.0, TNS -101,893.6; hold -81.0 (SS), -81.9 (FF)
   after repair    SS setup -236.4, TNS -31,122.3; FF setup -73.6; hold +0.9 (SS), -8.4 (FF)
   shift repair    SS hold +35.9, FF +14.8; 588 hold buffers
   cells 79,588, SLVT 3.7%

The global route does not meet the flow's rule of no overflow before
detailed routing; the miss stands in ``signoff/pending``
(``rmu_top_routing``). The cure is in the floorplan: the regfiles in one row
along the north edge leave the cluster's horizontal wires one layer.

Detailed route
--------------

Three tries stopped in the first pass, each on the west pin edge of the
state regfiles::

   [ERROR DRT-0255] Maze Route cannot find path of net net20700 in worker of routeBox ( 319200 175560 ) ( 323190 179550 ).
   [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_10_clock in worker of routeBox ( 319200 183540 ) ( 323190 187530 ).
   Failed to find a path between pin u_bank_cluster.g_bank\[3\].u_bank.u_state.u_macro/rdata_out[6] and source aps:

1. A ``TIEHIx1`` 0.16 um from ``wmask_in[0]`` of bank 5's state regfile:
   ``repair_tie_fanout`` puts each tie beside its load, and 600 of the 676
   ties stood within 2 um of an SRAM. A new stage (``5_2_clearance``,
   ``flow/top/sram_clearance.tcl``) moved them 2.5 um out.
2. Then an SRAM clock buffer's net at the same edge: the stage now moves
   every standard cell within 2.5 um of an SRAM (1,999 cells, at most
   1.4 um of legalisation).
3. Then the pins of the state regfiles of banks 3, 4 and 5 (``rdata_out``,
   ``wdata_in``, ``wmask_in``, ``wclk``). The pins are 24 nm squares on M4
   at the macro's edge. In those three regfiles an M5 track (origin 12 nm,
   pitch 48 nm) crossed the 24 nm pin column 17, 10 and 3 nm in; in the
   regfiles that routed, the nearest tracks passed outside it. The stage
   now moves each SRAM whose column holds a track by less than one pitch,
   away from any macro that it abuts, and steps a row's end tap cell one
   site out where the SRAM would cover it (11 SRAMs moved by 12 to 33 nm).
   The floorplan should place the SRAMs so in the first place.

The fourth try (``5_2_clearance`` as above) routed past the regfiles. The
router was bounded to its first passes (``DETAIL_ROUTE_ITERATIONS``,
``flow/top/detail_route.tcl``) so that the stage saves its routes; it ran on
14 threads in 46.6 minutes (an earlier start ran on six, because a
``NUM_THREADS`` on make's command line beat the stage's pinned count; the
pin now holds)::

   [INFO DRT-0199]   Number of violations = 65287.    (first pass)
   [INFO DRT-0199]   Number of violations = 28421.
   [INFO DRT-0199]   Number of violations = 26722.
   [INFO DRT-0199]   Number of violations = 17240.
   Total wire length = 1040824 um.
   Total number of vias = 1133445.

The 17,240 left (``reports/route_drc.rpt``): 7,322 end-of-line keep-outs,
3,161 shorts, 2,375 metal spacing, 1,790 off-track rectangles, 1,196
end-of-line spacing and 737 cut spacing; 7,483 on M5, 4,366 on M4 and 2,981
on M6; 5,045 of them between x 240 and 280 um and y 160 and 200 um, and
most of the rest along the regfile row at y 160 to 200 um. They sit where
the global route overflowed, so the floorplan fault above is their cause,
and more router passes would not remove it.

Final stage
-----------

The routes were extracted and timed as they stand, violations and all
(``6_final``, 299 s), and the GDS written (``runs/rmu_top_routed.png``)::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps     (final_slack.txt)
   SS           -778.5    -764776.8        -18.1
   FF             64.5          0.0        -19.2
   Design area 56868 um^2 52% utilization.
   75,069 cells without fill and taps

The worst setup paths run from ``u_cfg.clear_hold[0]`` (``cfg_clk``, east
end) to the banks' statistics counters (``core_clk``), a timed path between
related clocks. They carry chains of ``BUFx2`` hold buffers (``hold25770``
to ``hold26086``) that the ``shift`` hold repair put in: in ``shift``
``scan_clk`` drives both trees, whose means stand 46 ps apart (``cfg_clk``
638.2 ps, ``core_clk`` 592.1 ps at SS), and that repair times ``shift``
alone, so it cannot see the functional setup of the paths that it
lengthens. The same fault cost the partition 82 ps in rail-07. The next run
should repair ``shift`` hold only where the functional setup has room, as
the partition's hold ECO does, or bring the two trees' means together.

``make top-layout-checks`` on this database and its SPEF::

   FAIL core_clk_insertion 713.4 600
   FAIL core_clk_skew 204.6 100
   PASS rx_clk0_insertion 343.7 600  (all eight 343.5 to 345.2 ps, skew 22.5)
   PASS core_clk_insertion_u_rail0 547.1 600 ... u_rail5 599.1 600, skew 38.2 in each
   trunk taps against plan at SS: rail0-3 7.2 to 14.1 ps, rail4-7 56.7 to 59.3, banks 93.3, match 80.8, band 14.1, east 20.1
   PASS utilisation 51.8 50..54
   PASS channel 7.72 to 8.15 um
   PASS slvt_share 3.16 28

``make flat-timing`` (both netlists, each partition copy's SPEF)::

   func  SS  setup -776.0 ps (TNS -763,834.7), hold -56.6 ps
   func  FF  setup +65.8 ps, hold -29.1 ps
   shift SS  hold -376.4 ps
   shift FF  hold -290.8 ps
   FAIL flat_core_clk_insertion 713.4 600, FAIL flat_core_clk_skew 226.6 100

The ``shift`` hold misses were not read further in this run.

Not run on this database: the top's sign-off run, the routed IR run and
``make top-scan-test`` on the routed netlist. ``make top-scan-test`` on this run's scan netlist
(``3_3_scan.v``) passed: chains 16 and 17 (13,152 and 141 flops) shifted
with no mismatch in 2,139 s.
