top-08: partitions on the M5 grid, clock stage, global route stopped
====================================================================

top-08 is top-07 with the partitions on the top's M5 tracks and the east
tap on a run of its own from the root (``make top-gds NUM_THREADS=12``, from
the floorplan on). Its global route was stopped after 100 minutes in maze
routing. The top has no routed database, GDS or sign-off run.

Placement
---------

::

   partition row: y 11.07 to 90.45 um, channels 7.72 um  (7.72 to 8.15 um in the row)
   global placement 696 s on 12 threads; 72,246 cells placed, SLVT 0.2%
   chains 16 and 17: 13,152 and 141 flops

``make top-scan-selftest`` on this scan stage caught the looped flop of
chain 16 (cycle 13,154, 1,001 s) with the shared shift checker.

Clock stage
-----------

Tap latencies at SS and FF (placement parasitics, ``cts_taps.txt``), plan
200 and 130 ps::

   rail0-3  242.7-242.9 SS  142.5-142.7 FF
   rail4-7  280.6-280.8 SS  168.8-169.0 FF
   banks    265.0 SS        169.4 FF
   match    267.1 SS        169.9 FF
   band     206.1 SS        115.5 FF
   east     245.7 SS        153.1 FF

The east tap's own run took it from 266.1 to 245.7 ps, but partitions 4 to
7 stayed 38 ps behind 0 to 3, so the east hub's load was not the cause; the
east half's run from the root is the longer one. Only the band tap is within
20 ps of its plan. The top's own core sinks (13,154)::

   clock: core_clk at SS, 13154 sinks, insertion 551.1 to 656.0 ps (mean 596.3), skew 104.9 ps
   clock: core_clk at FF, 13154 sinks, insertion 322.6 to 398.1 ps (mean 353.4), skew 75.5 ps
   clock: cfg_clk at SS, 143 sinks, insertion 629.7 to 651.6 ps (mean 638.4), skew 21.9 ps
   cts: 38 SRAM clock pins hung on 21 buffers, worst 62.2 ps from plan

Band sector 3 came out 393.9 ps below its tap against 340, and it sets the
latest sinks. After the bounded setup repair and hold repair::

   final | 0 | 1487 | 18 | 0 | 1 | +0.0% | -216.080 | -147295.8 | -12127.8 | 447 | _98338_/ENA
   [INFO RSZ-0046] Found 2715 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15865 hold buffers.

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -214.3     -11230.2          2.0
   FF             38.4          0.0          1.3

   cells 92105 (LVT 34.1%, RVT 64.1%, SLVT 1.8%)

12,474 of the 15,865 hold buffers stand in the partition row and the south
strip, on the descriptor inputs (top-07 gives the cause).

Global route
------------

Pin access passed (``#macroNoAp = 0``; top-07 had four partition pins
without an access point). The global router then ran for 100 minutes in
``FastRouteCore::mazeRouteMSMD`` (stack sample) without finishing, and gave
one line in that time::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__53724_

So the routes did not converge, and the run was stopped. The first suspect
is the south strip and the channels, which hold 12,474 hold buffers on
about 4,700 um2 of strip between the partitions' descriptor pins and the
top's pins. The congestion map was not read, because the router wrote none
before it was stopped. The next run should first move the descriptor
inputs' hold delay out of the top (see top-07), then judge the global route
with its congestion report.
