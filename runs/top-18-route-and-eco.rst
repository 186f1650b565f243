top-18: detailed route, extraction and the first ECO on the routed top
=====================================================================

top-18 is top-17's clock stage with the global route that repairs setup at
every endpoint (``runs/top-18-setup-repair-at-global-route.rst``, flow at
fcbbe67). This record covers its detailed route, the extraction of that
route, and the ECO stages that this landing adds between the detailed route
and fill. Every stage before the detailed route is unchanged from fcbbe67,
so the database that the ECO reads is the one that fcbbe67's flow routes.
The figures come from the stage logs and reports of ``build/rmu_top``
(``logs/5_3_route.log``, ``reports/final_slack.txt``,
``logs/5_4_eco_*.log``, ``reports/eco_*``) and from ``classes.tcl``, a
probe that groups the failing setup endpoints by their start and end units.

Detailed route
--------------

Fourteen threads, bounded at pass 13 as before; 10,500 s (2 h 55 min)
beside a one-thread ECO trial, peak 30.1 GB. Violations after each pass:

::

   top-18  44959 12882 10967 1454 585 308 186 104 90 77 30 15 15 2
   top-17  44608 12918 11117 1351 522 280 142 103 83 66 23 21 21 2

Both violations left are M3 shorts of a signal to VDD, at the grid stack at
x 246.8 um, y 149.3 and 151.5 um (nets ``_000313_`` and bank 4's
``bitmap_read[2]``). top-17's route left one of its two shorts at the same
stack (x 246.6, y 149.3).

Extraction before the ECO
-------------------------

The final stage on the routed database without the ECO (the flow at
fcbbe67 runs fill and extraction right after the route):

::

   corner  setup WNS   setup TNS    hold WNS
   SS      -120.9 ps   -8,275.6 ps  -35.5 ps      (top-17: -115.4, -21,980.2, -32.6)
   FF      +113.4 ps    0            -15.8 ps      (top-17: +110.9, 0, -18.7)

Setup by class on that extraction (304 failing endpoints at SS):

::

   class                                       endpoints  worst (ps)
   bank cluster to bank cluster                186        -72.8
   post_valid to the match unit                101        -121.3
   match unit to match unit                    10         -36.9
   bank cluster to six inferred-gate enables   6          -42.7
   scan_in[1] to partition 0                   1          -16.6

The global route had read ``post_valid`` at -2.5 ps over 3 endpoints and
partition 0's scan input at -119.7 ps; extraction reads them the other way
round. The worst ``post_valid`` path, into the match gate's enable register
``u_match.gate_open``, carries five hold buffers in a row (four from the
global route's hold rounds, one from the shift stage, about 28 ps each at
SS), put there while the global route read its setup with room.

The ECO stages
--------------

Until this landing the top had no ECO: the partition's hold ECO
(``flow/common/hold_eco.tcl``) destroys every signal wire and routes the
whole level again, which at the top is a second three-hour route. The
router's shorts, the slew misses and the hold misses that extraction shows
therefore went to sign-off as they were (top-17: 2 shorts, 232 slew pins,
hold -32.6 ps at SS).

The new stages (``flow/top.mk``) run between the route and fill:

- ``5_4_eco_input.spef`` (``flow/top/eco_extract.tcl``) extracts the routed
  database in a session that saves no database, since extraction drops the
  router's min-area patches from the wires (151 s).
- ``5_4_eco_func.odb`` (``flow/top/eco_func.tcl``) times the functional
  mode at SS and FF on that extraction and repairs slew and capacitance
  (10% margins), setup (bounded as at global route, clock cells held) and
  hold (one BUFx2 a round, at most four rounds, at the input pin nearest
  the end of each path under 5 ps whose setup slack keeps 20 ps). The nets
  of the router's violations are routed again too.
- ``5_4_eco_shift.odb`` (``flow/top/eco_shift.tcl``) times shift, brings
  each partition's rx_clk pin back to its core_clk pin by whole delay
  buffers on its clock mux's scan input, measured on the extraction
  (``flow/top/eco_scan_clock.tcl``), and repairs hold where the pin's
  functional setup slack, written by the functional stage, keeps 20 ps.
- ``5_4_eco.odb`` (``flow/top/eco_route.tcl``) routes in detail only the
  nets whose wires the two stages destroyed.

A swap between Vt flavours keeps a cell's outline and pins, so it moves no
cell and keeps its wires; only new and resized cells are legalised, with
every other cell locked. Each net that an edit changes is timed from its
placement estimate from then on, and every other net keeps the extraction:
in the first trial on top-17's route the changed nets kept the
extraction's parasitics of their old pins, and the session then read setup
at -1,681 ps at SS, while a new session on the saved database read -28.7
ps.

Functional ECO on top-18
------------------------

``reports/eco_func_*.txt`` and the stage's printed lines (its log was
overwritten by a second start of the stage that was stopped while it read
the design; see below). The figures inside the session are on the
extraction, with the changed nets estimated from the placement:

::

   step                 result
   before               SS -120.9 ps, TNS -8,275.6 ps, hold -35.5 ps;
                        FF hold -15.8 ps; 94 slew pins at either corner
   repair_design        48 buffers, 8 resized; 58 slew pins left
   setup repair         1,490 resized (1,443 Vt swaps, 47 up), 51 buffers;
                        SS -16.3 ps, TNS -29.3 ps, 26 endpoints, worst
                        partition 0's scan input
   hold, two rounds     104 buffers, no path without a pin with setup room
   after                SS setup -16.3 ps, TNS -178.5 ps; hold +5.2 ps (SS),
                        +5.5 ps (FF); 27 slew pins
   to route again       203 new cells, 46 resized or moved; wires of 284
                        nets destroyed by the stage, 2 of them for the
                        router's shorts

The stage took 1,426 s on one thread, about 12 minutes of it reading the
design and the extraction.

A make variable that only the shift stage sets (``ECO_PRIOR_NETS``) was
inherited by the functional stage when make reached it through the shift
stage, so its stamp changed and make started it again; the start was
stopped, the variables are now private to their stage, and the stamp was
put back to the content that the corrected rule writes (make rewrote
nothing when asked for the stamp again).

Shift ECO on top-18
-------------------

``logs/5_4_eco_shift.log``, ``reports/eco_shift_*.txt`` and
``reports/eco_scan_clock_SS.txt``. scan_clk reaches each partition's rx_clk
pin 12.2 to 49.3 ps after its core_clk pin at SS on the extraction
(partition 7 the latest; 28.3 ps at most at FF):

::

   mux                 rx_clk pin  core_clk pin  late   delay buffers  ps each
   u_rx7_clock_mux     583.1       533.8         49.3   21             18.8
   u_rx6_clock_mux     578.9       534.3         44.6   19             19.1
   u_rx2_clock_mux     573.4       542.0         31.4   11             19.4
   u_rx1_clock_mux     559.6       533.0         26.6    7             18.9
   u_rx5_clock_mux     570.7       551.3         19.5   16             18.4
   u_rx3_clock_mux     556.4       541.5         14.9   11             19.2
   u_rx0_clock_mux     546.7       533.1         13.5    6             19.3
   u_rx4_clock_mux     563.9       551.7         12.2   15             18.6

The first shift stage cut each chain by the whole buffers that its lateness
is worth (twelve in all), by database edits, and then stopped in its hold
repair with EST-0104 (the estimator's state no longer matched the
netlist). On top-17, flat timing fails shift hold inside the partitions in
both directions, core_clk registers into an rx_clk synchroniser at SS
(-64.4 ps, partition 7) and rx_clk registers into a core_clk synchroniser
at FF (-26.2 ps, partitions 4 and 7), so moving the rx_clk pin mends one
side by breaking the other. The stage now measures and reports the pins
only (review row C26); the partition needs hold margin on its shift
crossings against the top's clock variation.

Hold in shift, with the functional stage's setup slack as the room: 18
buffers and then 3, none left for want of room; shift hold +9.2 ps (SS),
+6.5 ps (FF) in the session. The stage destroyed the wires of 10 more nets.

The ECO's detailed route
------------------------

``logs/5_4_eco.log``, fourteen threads. 4,012 signal and clock nets had no
wires when it started, far more than the 294 whose wires the two stages
destroyed: the global router's incremental route takes every net of a cell
whose master changed as changed, Vt swaps included (1,443 in the functional
stage), and its end removes their wires. The router then checks pin access
for the changed cells only and routes over the whole die:

::

   pass 0      19,000 violations (the full route's pass 0: 44,959)
   pass 1       3,175 violations (the full route's pass 1: 12,882)
   pass 2      stopped with DRT-1231 ("Pin u_match.u_sets.rows[1165]
               $_DFFE_PP_/D does not have access point"), on a net that
               the ECO had not touched

The stage destroyed that net's wires and started the route again, as it is
written to; the second attempt starts again from pass 0 (the first
attempt's passes are not kept, since the router writes its result only at
its end) and was in its pass 0 at this landing, 70 minutes after the
stage began. Pass 0 took about 25 minutes and pass 1 about 20.

A trial of the same route on top-17's ECO (from the first, faulty stage
scripts, 6,488 nets, four threads) stopped once with DRT-1231 on a scan
enable pin that the ECO had not touched; the stage destroyed that net's
wires and started again, as it is written to, and the trial was stopped
in its pass 0 to give the machine to top-18.

Not done
--------

- The ECO's detailed route had not ended at this landing, so top-18 has no
  fill, extraction or GDS after its ECO, and none of the figures above
  after the ECO has been measured on an extraction; no sign-off run, flat
  timing, layout checks or idle power of top-18 exists.
- The ECO's route carries every net of a Vt-swapped cell (about 3,700 of
  its 4,012) because the global router's incremental end takes them as
  changed; keeping Vt swaps out of the incremental route would leave the
  detailed router a few hundred nets.
- The ``post_valid`` class carries hold buffers from the global route that
  setup now needs back; the ECO's setup repair does not remove buffers.
- Shift hold inside the partitions (review row C26) and idle power (C27)
  have causes, not fixes.
- ``flow/top/eco_common.tcl`` still reads ``flow/top/hold_endpoints.tcl``,
  whose procedures the ECO no longer calls, and the ECO stages' settings
  still carry the scan clock's delay buffer and step; both stay until the
  functional stage runs again, since they are in its stamp.

Idle power: where it goes (top-17)
----------------------------------

A probe (``report_power -instances`` with the idle run's activity, the flow's
power script otherwise unchanged) on top-17's routed and extracted top at
TT splits the top's 5.71 mW of idle standard-cell power so:

::

   cells                                   count   idle mW
   tree builder's buffers (clkbuf_*)       2,363   2.184
     of them in the band sectors' trees      204   1.915
   flops                                  13,297   1.700
   tree builder's delay buffers (BUFx12f)    163   0.911
   trunk buffers and taps                     25   0.317
   other buffers                          21,015   0.296
   logic                                  36,542   0.162
   trunk delay buffers                        37   0.065
   inferred clock gates                      456   0.056

The band sectors' trees feed the registers that run on the ungated clock
(the lane registers, the arbiters and the bank input registers), and their
buffers are nearly all BUFx12f, about 9 uW each at 1 GHz. The tree builder
takes the strongest buffer that ``CTS_BUFFERS`` offers; a trial clock stage
on top-18's placement with BUFx4 and BUFx8 only (the root and the taps kept
at BUFx12f) built branches within 15 ps of top-18's and then stopped at its
own check, an SRAM clock pin 155.8 ps from its planned arrival (top-18:
64.0 ps at most), so its power was not measured (review row C27).

