top-15: grid stacks that the deck and the router allow, rebuilt from an empty build folder
==========================================================================================

top-15 is the whole design built again from an empty ``build/`` on a new
machine: the partition with ``make rail-final`` (rail-10) and the top with
``make top-gds`` from synthesis on, on four threads a stage (eight in the
partition's detailed route, fourteen in the top's), from the flow as
committed at 3036172. It carries the fixes that top-14's figures called for
(``runs/top-14-clock-estimate-and-shift-hold.rst``) in the supply grid's
stacks, the ``cfg_clk`` balance and the top's shift hold repair.

rail-10: the partition rebuilt
------------------------------

The partition's flow is unchanged since rail-09, which was built on eight
threads a stage on another machine. Built again here on four threads a
stage (eight in detailed routing), it gave the same figures:

::

   detailed route   5,335 / 594 / 343 / 7 / 1 / 1 / 0 violations (rail-09: the same), 52.5 min
   final            SS setup +0.6, hold +8.4; FF setup +52.3, hold +6.7 ps (rail-09: the same)
   whole flow       about 67 minutes, synthesis to the three timing views

Its whole sign-off run (``signoff run signoff/rmu_rail.toml --record -j
4``, ``build/signoff_rail15``, 67 minutes, mutants the last check at 4,011 s)
ended:

::

   SIGNOFF PASS rmu_rail: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and wrote the same 24 figures to ``runs/signoff.csv`` as rail-09's run.
Sign-off's setup figure is +0.2 ps (``setup_slack_ns`` 0.000199 ns, the
output ``stat_drops[7]`` against its port budget); the worst register path,
``rsp_valid`` to ``rsp_valid_in``, has +19.9 ps. The README had quoted the
second as the partition's sign-off setup; it now gives both.

Causes read before the run
--------------------------

M7.W.3 at the regfiles
   A probe layout (one ``fakeregfile_128x64`` under the top's grid, built
   with the stage's own ``pdngen`` settings, streamed and run through the
   kit's KLayout deck) showed the SRAM grid's M5-to-M8 stacks as built:
   at a cut pitch of 80 nm the 0.216 um strap takes three columns of cuts,
   and the stack's M7 pad is 0.192 um wide, six times M7's 32 nm minimum
   (``via7_8_216_2000_3_3_80_80``). The deck forbids an even multiple
   (M7.W.3); the probe gave 132 markers. The M5 width table allows 0.216 or
   0.312 um only, so the pitch is the free setting: at 92 nm the strap
   takes two columns and the pad is 0.124 um wide; with four rows the M6 pad
   is 0.308 um high, and the stack has eight cuts where it had nine. The
   probe then gave no M7.W.3 marker, and no rule that the 80 nm probe had
   not broken (the rest are rules that stock blocks break too).

M3 at the M2-to-M7 stacks
   The same probe shows each stack from the M2 rails to an M7 strap with
   seven columns of cuts across the 0.544 um strap (``VIA23_1_7_80_80``):
   M3 pads of 0.498 um every 0.54 um along each strap column, fourteen M3
   tracks taken. Every one of top-14's 98 router violations was an M3 short
   or spacing to the supply within 0.4 um of a strap column. Each stack has
   a single V5 cut (``via5_6_24_32_1_1``) whatever its columns, which is its
   largest resistance (11.8 ohm against 2.5 to 4.3 ohm for the other layers'
   cuts at four columns). At four columns (``-max_columns 4``) the M3 pad is
   0.258 um.

Changes
-------

- ``flow/top/pdn.tcl``: SRAM stacks at a 92 nm cut pitch in at most four
  rows; M2-to-M7 stacks at four columns.
- ``flow/top/cts.tcl``: ``cfg_clk``'s registers are balanced to the planned
  sink mean (``CTS_SINK_TARGET``, 550 ps), not to the east tap's sinks.
- ``flow/top/hold_shift.tcl``: after the rounds on placement parasitics, up
  to three rounds (``SHIFT_HOLD_ROUTED_ROUNDS``) are timed on the global
  routes, each after an incremental route.
- ``flow/top/maps.tcl`` and ``maps.py`` (``make top-maps``): standard-cell
  density and the global route's guide demand on M2 to M7, in tiles of ten
  gcells (5.7 um), as small pictures. ``maps.tcl`` stops on a database
  without guides (seen on ``3_1_global_place.odb``), and ``maps.py`` on a
  line that it cannot read (seen on a tile line with three fields).

Placement
---------

The placement stage's congestion route ended with no overflow and without
the wrapped counter that stopped top-14's (``logs/3_2_place.log``):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1673207        355454           21.24%             0 /  0 /  0
   M3             1906991        356372           18.69%             0 /  0 /  0
   M4             2007242        468203           23.33%             0 /  0 /  0
   M5             1949394        124196            6.37%             0 /  0 /  0
   M6             1765526        313660           17.77%             0 /  0 /  0
   M7             1606119         26710            1.66%             0 /  0 /  0
   Total         10908479       1644595           15.08%             0 /  0 /  0
   timing: core_clk wns -67.569397 ps, tns -2401.9 ps, 146 failing endpoints

The maps (``runs/maps/top-15-place-density.png`` and
``top-15-place-demand.png``; white 0, yellow 0.5, red 1, black over 1;
macros and partitions in blue) show the bank cluster's logic between x 190
and 420 um under the regfile row and the match unit's east of the
partitions, density at most 0.60 a tile and guide demand at most 0.75 of a
tile's tracks, with none over. The band over partitions 0 and 1 is nearly
empty.

Early IR on the placement (``make top-ir``):

::

   net    drop_pct  drop_mv  sources  worst
   VDD        1.64     11.5      150  u_bank_cluster.g_bank[6].u_bank.u_bitmap.u_macro (352.892, 171.504)
   VSS        2.19     15.3      112  u_bank_cluster.g_bank[3].u_bank.u_state.u_macro (250.876, 171.120)

against 1.61% and 2.20% for top-14's grid on top-13's placement: the
narrower stacks cost nothing that the early run shows, and the worst points
stay at the regfiles.

Clock stage
-----------

::

   tap      corner    plan_ps  measured_ps  miss_ps
   rail0    SS          210.0        221.0     11.0
   rail0    FF          145.0        131.2    -13.8
   rail4    SS          210.0        216.5      6.5
   rail4    FF          145.0        137.9     -7.1
   banks    SS          210.0        223.7     13.7
   banks    FF          145.0        129.1    -15.9
   match    SS          210.0        203.6     -6.4
   match    FF          145.0        140.1     -4.9
   band     SS          210.0        218.5      8.5
   band     FF          145.0        124.5    -20.5
   east     SS          210.0        231.1     21.1
   east     FF          145.0        155.2     10.2

   cts: branch trunk_local_east_2, 358.4 ps below its tap (354.4 to 362.7)
   cts: branch u_bank_cluster.u_gate.u_icg, 336.2 ps below its tap (311.0 to 366.6)
   cts: branch u_match.u_gate.u_icg, 334.0 ps below its tap (319.3 to 353.9)
   cts: branch band_sector_0 to _5, 356.1 to 370.4 ps below their tap (321.7 to 404.2)
   cts: cfg_clk round 0, 19 delay buffers, mean 553.4 ps against the planned 550.0

   clock      corner  sinks   min_ps  mean_ps   max_ps  skew_ps
   core_clk   SS      13154    495.7    558.2    626.0    130.3
   core_clk   FF      13154    309.4    332.6    369.0     59.6
   cfg_clk    SS        143    553.8    560.4    566.2     12.3

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS            -86.3     -10759.0          2.6
   FF             63.2          0.0          0.8

The taps are within 1 ps of top-14's at this stage. ``cfg_clk`` now stands
at core_clk's mean (560.4 against 558.2 ps; top-14: 615.2 against 550.6),
still with 19 delay buffers, since its own tree is short. The top's skew is
130.3 ps against top-14's 105.0 at this stage, and the stage's hold repair
put in 2,108 buffers (top-14: 28), for 2,416 endpoints that missed hold
before it (worst ``u_rail6/scan_in[0]``, -105.8 ps, an rx_clk6 input path
with the partition view's 114.6 ps of hold at FF); setup ends at -86.3 ps
(top-14: -65.0). Why the same flow on a placement that differs only by the
grid's stacks gives a tree with 25 ps more skew and 75 times the hold
buffers is not yet found.

The trees as built stood at 524.1 to 626.8 ps (mean 568.1, 102.7 ps of
skew) before the stage's repair, which reads from the stage's own log
(``logs/4_1_cts.log``, the ``clock:`` lines), and at 495.7 to 626.0 ps after
it. The repair began at SS setup -321.8 ps, TNS -94.6 ns, hold -105.8 ps.
Its setup pass resized 1,877 cells, 1,872 of them to another flavour, and a
probe of ``4_1_cts.odb`` finds eight cells that drive clock nets in SLVT,
which the tree builder and the trunk never use: ``trunk_delay_82``,
``trunk_delay_83`` and ``trunk_delay_98`` (delay buffers at branch roots),
``delaybuf_2_local_3``, and four buffers of the tree of
``u_match.g_way[0].u_ram.clk``. The earliest registers are behind them.
The 2,108 hold buffers end at the bank cluster's D inputs (516) and scan
inputs (293), the match unit's scan inputs (133), and the configuration,
chain and completion units (76); the rest feed one another or logic.

A copy of the clock stage that held every cell driving a clock net
(``dbInst::setDoNotTouch``) through the repair and released it after was
run on top-15's scan database. Its trees before the repair were the same
(524.1 to 626.8 ps), and it held 3,213 cells, but ``repair_design`` then
stopped:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clone_1__100075_/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net25902

Held as instances, the inferred gates also hold their enable and test
inputs, which the repair must buffer. That change is not in the flow: the
next attempt holds the trees' buffers and inverters only, or the clock
nets, and is judged on the same database before a build.

Two attempts at the depth below the regional gates, each a copy of the
clock stage on top-15's scan database, changed nothing that counts:

::

   inferred gates as ICGx2   bank gate branch 335.2 ps below its tap, sectors 363.7 to 376.5
   inferred gates as ICGx4   bank gate branch 333.3 ps below its tap, sectors 352.6 to 368.3
   -delay_buffer_derate 0    every branch as built without it (bank 336.2 ps, sectors 356.1 to 370.4)
   -delay_buffer_derate 0.5  the same

The inferred gates' drive does not set the depth below them, and the tree
builder's latency balancing ignores ``-delay_buffer_derate`` here.

Global route after the tree
---------------------------

The stage's first global route wrote no congestion report, which the
router writes only when edges stay over capacity; before repair the stage
read:

::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -199.3     -53105.6        -27.4
   FF            -11.0        -21.1        -36.4

Its hold repair found 1,447 endpoints (worst ``u_bank_cluster.lane_q[169]``,
-37.7 ps) and ran for 63 minutes to insert 9 buffers and resize 16 cells,
leaving -17.0 ps at ``u_match.gate_open``; the stage's setup pass resized
1,423 cells, 1,405 of them to another flavour. After the stage
(``reports/grt_slack.txt``, ``grt_tree.txt``):

::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -190.0     -35816.0         10.8
   FF            -32.1        -45.3        -17.0

   clock      corner  sinks   min_ps  mean_ps   max_ps  skew_ps
   core_clk   SS      13154    528.9    606.0    699.5    170.6
   core_clk   FF      13154    325.6    359.8    420.5     94.9
   cells: 81088, SLVT 6.0%

against top-14's -157.4 ps and 145.1 ps of skew there. The maps of this
stage (``runs/maps/top-15-grt-density.png``, ``top-15-grt-demand.png``)
show no tile over its tracks (guide demand at most 0.82) and the density
risen to 0.90 a tile in the match unit's logic east of x 430 um, where the
clock stage's hold buffers went.

Shift hold, with the new rounds on the global routes
(``logs/5_2_hold_shift.log``):

::

   hold_shift: round 0, 316 endpoints buffered
   hold_shift: round 1, 103 endpoints buffered
   hold_shift: round 2, 34 endpoints buffered
   hold_shift: round 3, 30 endpoints buffered
   hold_shift: round 4, 10 endpoints buffered
   hold_shift: 493 buffers in 5 rounds on placement parasitics
   hold_shift: routed round 0, 256 endpoints buffered
   hold_shift: routed round 1, 185 endpoints buffered
   hold_shift: routed round 2, 49 endpoints buffered
   hold_shift: 983 buffers at endpoints, 5 endpoints left within the margin on the global routes

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           6930.9          0.0         29.3
   FF           7345.3          0.0         -0.1

Shift hold at FF on the global routes is -0.1 ps (top-14: -25.6 ps): the
rounds timed on placement parasitics left 490 endpoints that the global
routes show failing, and three more rounds mended all but five (within the
15 ps margin, one of them failing by 0.1 ps). The stage took 8 minutes. The
SRAM clearance moved 1,718 cells, and the detailed route started at 01:56
on fourteen threads; at 02:18 its first pass stood at 70% with 28,410
violations, and it had not ended at this landing.

Next
----

- Keep the clock stage's and the global route stage's repairs off the
  trees (buffers and inverters held, not the gates), judged on top-15's
  scan database, then build again from the clock stage.
- Read why the band sectors and the bank gate's branch stand 330 to 370 ps
  below their taps with up to 80 ps of spread inside a sector (sector 1:
  321.7 to 404.2 ps).
- The detailed route on the narrower stacks, then sign-off's drc, lvs,
  routing and ir on the routed top.
