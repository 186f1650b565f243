top-17: branch targets read on the global routes, hold at the endpoints
======================================================================

top-17 is top-16's placement (``3_3_scan.odb``, unchanged) built again from
the clock stage with the flow at this landing: the clock stage reads each
branch's tree on one global route of the whole level, and the top's
global-route stage repairs hold at the failing endpoints in bounded rounds.
It was judged at the clock stage and the global route; its shift stages
were running at this landing and it has no detailed route, no extraction
and no sign-off run. Every figure below is from top-17's own logs and
reports (``logs/4_1_cts.log``, ``logs/5_1_grt.log``,
``reports/grt_tree.txt``) or from the probe scripts named with them.

Cause: the clock stage under-read the trees below the branch roots
-----------------------------------------------------------------

A probe measured each branch of top-15 on its global-route database (the
global routes' estimate) and on its final database with its extracted
SPEF. Depth below the trunk tap's input, mean of the branch's sinks at SS
(ps):

::

   branch          clock stage   global route   extracted
   band sector 0      382.8         423.9         406.4
   band sector 1      372.2         405.8         406.1
   band sector 2      388.8         423.0         417.7
   band sector 3      376.9         400.3         388.0
   band sector 4      375.0         402.8         384.8
   band sector 5      387.1         442.3         400.4
   bank gate          375.8         417.2         418.1
   match gate         393.8         414.6         409.1
   east tap           405.4         435.2         398.5

Split at each branch root's input, the two estimates err on different
parts. Up to the root's input (the trunk and the band feeds, long nets on
M4 and M5) the clock stage's estimate, whose clock wire figures come from
top-13's extracted trunk, is within 4 ps of the extraction, and the global
routes read 30 to 44 ps slow. Below the root (the local trees, short nets
routed low) the clock stage read 4 to 40 ps short (band sectors 3.9 to
30.4, bank gate 40.5, match gate 19.4), and the global routes within 0 to
17 ps of the extraction, band sector 5 28. Taking the clock stage's figure
to the root's input and the global routes' below it predicts each
extracted branch of top-15 within 0 to 18 ps.

Changes
-------

- ``flow/top/cts.tcl``: before the branch roots are padded, each branch's
  tree below its root's input is measured on the stage's estimate, then
  once on a global route of the whole level (with the global-route
  stage's layer adjustments, options and released non-default rules), and
  the excess is taken off that branch's target. The delay buffers in front
  of the root, which sit on the part that the estimate reads right, make up
  the rest. The east branch has no root below its tap and keeps its target.
- ``flow/top/global_route.tcl``: the top's global-route stage is now a
  script of its own. ``repair_timing -hold`` on the global routes took 63
  minutes for nine buffers in top-15 and had not ended after 90 minutes on
  top-16's 1,440 endpoints, and it puts its buffers on shared nets (top-15:
  a 131.8 ps ``HB4xp67`` on ``relaunch_valid``'s output, ahead of 88
  loads). Each endpoint under ``ROUTE_HOLD_MARGIN`` (10 ps) at either corner
  whose setup slack keeps ``ROUTE_HOLD_SETUP_ROOM`` (30 ps) now gets one
  BUFx2 a round, each round on a new incremental route, for at most
  ``ROUTE_HOLD_ROUNDS`` (4) rounds.
- ``flow/top/hold_endpoints.tcl`` (new): the endpoint procedures, moved out
  of ``hold_shift.tcl``, which now sources them. They take the endpoint
  pins from the paths before any other search: the first trial read a
  port's setup with a second search inside the loop, which freed the first
  search's paths, and the run stopped with signal 6 in
  ``sta::Properties::getProperty`` (top-16's global route, stopped and run
  again as top-17).

Clock stage (``make``, four threads, beside a six-thread run)
--------------------------------------------------------------

::

   cts: branch u_bank_cluster.u_gate.u_icg, 289.7 ps below its root's input on the estimate, 318.5 on the global routes
   cts: branch u_match.u_gate.u_icg, 304.5 ps below its root's input on the estimate, 324.6 on the global routes
   cts: branch band_sector_0, 236.5 ps below its root's input on the estimate, 258.0 on the global routes
   cts: branch band_sector_1, 253.7 ps below its root's input on the estimate, 274.6 on the global routes
   cts: branch band_sector_2, 243.3 ps below its root's input on the estimate, 264.8 on the global routes
   cts: branch band_sector_3, 249.3 ps below its root's input on the estimate, 264.9 on the global routes
   cts: branch band_sector_4, 230.0 ps below its root's input on the estimate, 244.1 on the global routes
   cts: branch band_sector_5, 233.9 ps below its root's input on the estimate, 256.9 on the global routes
   cts: round 0, 24 delay buffers at branch roots, 20.8 ps each
   cts: branch trunk_local_east_2, 359.3 ps below its tap (355.3 to 363.6) against 340.0 on this estimate
   cts: branch u_bank_cluster.u_gate.u_icg, 311.8 ps below its tap (286.6 to 342.2) against 311.2 on this estimate
   cts: branch u_match.u_gate.u_icg, 328.3 ps below its tap (313.5 to 348.1) against 319.9 on this estimate
   cts: branch band_sector_0, 330.1 ps below its tap (313.5 to 344.6) against 318.5 on this estimate
   ...
   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS            -59.9      -8486.0          1.3
   FF             77.9          0.0          2.0
   core_clk   SS      13154    503.8    546.6    598.9     95.1
   [INFO RSZ-0032] Inserted 1650 hold buffers.
   cells: 79113, SLVT 3.4%

The excess is 14.1 to 28.8 ps a branch. Each branch now lands within 11.6
ps of its lowered target on the estimate (east as built, 19.3 ps deep).
The skew on this stage's estimate, 95.1 ps (top-16: 88.4), is expected to
be larger than on the routes, since the branches are aimed short here. Setup
is -59.9 ps at SS (top-16: -86.8), with 1,650 hold buffers (1,792). The
stage took 73 minutes, the global route in it included.

Global route (``make``, eight threads)
--------------------------------------

::

   grt: core_clk ports referenced to u_bank_cluster.g_bank[2].u_bank.u_cmpl_queue.entry[140]$_DFFE_PP_/CLK
   slack: SS setup wns -206.9 ps, tns -49832.8 ps, hold wns -27.4 ps        (before repair)
   slack: SS setup wns -144.8 ps, tns -15531.5 ps, hold wns -45.5 ps        (after the setup pass)
   grt: hold round 0, 1080 endpoints buffered, 59 left for want of setup room
   grt: hold round 1, 277 endpoints buffered, 69 left for want of setup room
   grt: hold round 2, 119 endpoints buffered, 74 left for want of setup room
   grt: hold round 3, 41 endpoints buffered, 75 left for want of setup room
   grt: 1517 hold buffers, 2 endpoints left within the margin, 75 more without setup room
   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -144.8     -15222.8         10.1
   FF             27.6          0.0        -32.0
   clock      corner  sinks   min_ps  mean_ps   max_ps  skew_ps
   core_clk   SS      13154    553.9    591.9    668.9    115.1
   core_clk   FF      13154    316.4    348.8    417.3    101.0

The stage took 68 minutes (top-16's hold repair alone had not ended after 90). Hold at SS
is +10.1 ps; at FF -32.0 ps at the 75 endpoints whose setup slack is under
30 ps, which the shift stages and a routed-database ECO must take. core_clk
reads 115.1 ps of skew on the global routes (top-15 there: 170.6 ps), its
latest register at 668.9 ps in the east branch.

Branches on top-17's global routes (the same probe; depth below the tap's
input, ps): band sectors 362.3 to 402.9, bank gate 394.1, match gate 428.9,
east 434.2. By the rule above (the clock stage to the root's input, the
global routes below it), the extracted branches would stand 339 to 352 ps
below their taps, east about 352; that prediction is not yet tested on an
extraction.

Setup by class on the global routes (``classes.tcl``, the SDC read again
after the estimate): 539 failing endpoints (top-15's global route: 908;
top-15's extraction: 911). The bank cluster's own paths 402 (worst -74.9
ps), ``cmpl_ready`` into the completion unit 62 (-71.4), the match unit 30
(-69.4), ``post_valid`` into the posted-receive buffer 26 (-18.5), ten
inferred-gate enables, the completion output 1, and the scan inputs into
partitions 0 and 1 (``scan_in[3]`` to ``u_rail1/scan_in[1]`` -140.1 ps,
``scan_in[1]`` to ``u_rail0/scan_in[1]`` -120.3 ps), the two worst. On
top-15's extraction the classes were the bank cluster 693 (worst -116.3),
the match unit 94 (-148.9, all from ``relaunch_valid`` through its shared
hold buffer), ``post_valid`` 86 (-97.0) and the configuration chain 16.

Not done
--------

- top-17's shift stages were running at this landing; no detailed route,
  no extraction, no sign-off run, no flat timing.
- The prediction of the extracted branches is untested.
- The worst class on the global routes is now the two scan inputs into
  partitions 0 and 1, not read yet.
