top-12: the partition's own views, macro clearances and grid cuts
=================================================================

top-12 is the top rebuilt from the floorplan against rail-09's signed-off
views (its LEF abstract and its Liberty, one corner a session) instead of
the early views, with the fixes that top-10's sign-off run and top-11's
global route called for. Built with ``make top-gds`` on four threads a
stage and 14 in detailed routing, with the flow of commit 0a297c9;
synthesis is top-10's, since the RTL has not changed.

Diagnosis of top-10's sign-off items
------------------------------------

- ``macros`` overlap: the floorplan put bank 1's state regfile at x
  191.022 to 199.382 um and bank 2's bitmap regfile from 199.381 um, read on
  top-11's floorplan database, before any later stage. Each regfile's corner
  was rounded to the database unit on its own. Top-10's record had blamed the
  clearance stage; that was wrong. The tile edges are now rounded once and
  both regfiles at an edge count from the same value.
- ``routing`` shorts: 1,488 shorts of the supply against a macro's
  obstruction, on M1 and M2. The rows stood flush with every macro, and the
  rows' rails, 18 nm wide about the row edges, touched the macro or, where
  the clearance stage had moved an SRAM by less than a pitch after the grid
  was built, reached into it. The floorplan now moves each SRAM onto the M5
  grid itself, before the rows and the grid exist, and the rows stop seven
  sites short of each macro's side and 20 nm clear of its top and bottom.
  With one site, pdngen drew the rails east of partition 7 on to the far
  edge of the M7 strap where they ended, 218 nm into the partition; with
  seven, a read of the grid database finds no supply wire on M1 to M4 that
  touches any macro.
- ``drc`` V6.S.1-2-3: 46,241 markers, in every part of the top's rows
  (binned by place: the band, the south strip, the east region). The
  stacks from the M2 rails to the M7 straps had their V6 cuts 66 nm apart,
  34 nm of spacing against 45. The stacks, and the SRAM grid's M5 to M8
  stacks, now have an 80 nm cut pitch; the grid's V6 arrays then read 46 to
  48 nm of spacing.
- ``ir``: the configuration's source points were computed from the strap
  offsets given to pdngen, and lay 3.2 um beside the straps that it drew
  (VDD's M9 straps left edges at 0.727 um plus multiples of 8 um, where
  5.527 was asked). The floorplan stage now reads the drawn M9 straps and
  writes a point on each strap of the bump's net under its 16 um pad: 150
  points for 75 VDD bumps and 112 for 56 VSS bumps.
- ``macros`` LEF: top-10 was built against the stub LEF of the early views,
  which sign-off found unlike the partition's final LEF. The top now reads
  the final views.
- ``clocks`` slew: the worst pin (238.3 ps at TT) hangs on a leaf net of 7
  registers spanning 222 um (x 189.6 to 411.9 um), below a gate of the
  crossbar's stage 3 whose 14 registers the tree builder drove from two
  ``BUFx12f``. The clock stage now splits each leaf net whose registers span
  more than 100 um into groups of at most 50 um, each behind a ``BUFx4``:
  13 nets behind 29 buffers in top-12.
- ``clocks`` port skew: the completion unit's output registers stood up to
  52.6 ps before core_clk's mean. The clock stage now pads port registers
  more than 15 ps early; on top-11's clock-stage database none of the 269
  port registers was 30 ps early, and top-12's stage padded none (0 of 269
  more than 15 ps early). The drift comes later and is not yet placed.
top-11: the global route's setup, read
--------------------------------------

top-11 (top-10 with the four fixes that its record names and ``BUFx12f``
taps) reached its detailed route, which stopped with the session in its
first optimization pass (30% of it at 39,428 violations). Its clock stage::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps     (cts_slack.txt)
   SS           -213.3      -2212.8          1.8
   FF             37.4          0.0         -1.3

Its global route stage then ended at -683.7 ps (SS) and -573.0 ps (FF),
against -253.4 ps before its setup repair. The repair's own table shows
the step::

      Iter   | Removed | Resized | Inserted | ... |    WNS   | ... | Worst
          0* |       0 |       0 |        0 | ... | -253.416 | ... | _98338_/ENA
         37* |       5 |      27 |        5 | ... | -683.666 | ... | u_rail1/scan_in[1]

A timing report on the stage's database (``5_1_grt.odb``, placement
parasitics) names the path::

   Startpoint: scan_in[3] (input port clocked by core_clk)
   Endpoint: u_rail1 (rising edge-triggered flip-flop clocked by core_clk)
        1   93.8   49.3   36.4 1241.4 ^ wire2719/Y (BUFx12f_ASAP7_75t_SL)
                 1830.5  606.8 1848.2 ^ u_rail1/scan_in[1] (rmu_rail)
                                -383.4   slack (VIOLATED)

By its 37th move the repair had removed five buffers, and a single
``BUFx12f`` at the ``scan_in[3]`` port then drove the 94 fF wire to
partition 1's chain input with 1,830 ps of slew. Which five buffers went
was not read; top-12's same path has four repeaters (below). Setup repair
at the top no longer removes buffers (``-skip_buffer_removal`` in
``REPAIR_SETUP_OPTIONS``, clock stage and global route stage).

Placement
---------

::

   global placement 729 s, placement 524 s
   global route with the placement's shares: 0 overflow on every layer
   timing: core_clk wns +8.4 ps (placement), -48.8 ps (global route; top-11: -79.4)

Clock stage
-----------

::

   cts: 13 leaf nets wider than 100 um split behind 29 buffers
   cts: 269 port registers, 0 more than 15 ps before their clock's mean, 0 delay buffers
   [INFO RSZ-0032] Inserted 2577 hold buffers.      (top-10: 1,706; top-11: 1,504)
   corner setup_wns_ps setup_tns_ps  hold_wns_ps     (cts_slack.txt)
   SS           -203.9     -13967.0          2.5
   FF             38.4          0.0         -2.1
   clock: core_clk at SS, 13154 sinks, insertion 532.2 to 673.7 ps (mean 593.4), skew 141.5 ps

Taps at SS (plan 200 ps): partitions 0 to 3 221.2 to 221.5 ps, 4 to 7 249.3
to 249.5, banks 253.7, match 256.8, band 206.7, east 256.7. More hold
buffers than top-11 were needed; the partition's final view is the one
change that reaches those paths, and which of its arcs drive the count was
not read.

Global route
------------

::

   slack: SS setup wns -248.0 ps, tns -30367.2 ps, hold wns -23.3 ps   (before repair)
   corner setup_wns_ps setup_tns_ps  hold_wns_ps                         (grt_slack.txt)
   SS           -260.6     -15735.9         12.2
   FF             -8.1         -8.1          6.5
   cells 79,335, SLVT 4.2%

The first global route after the tree left 35 overflows of one track each,
all horizontal, at x 219 to 262 um (top-10: 42, top-11: 36): the spine cut
in the band, and the regfile row above it at y 157 to 181 um. The setup
repair, now without buffer removal, worked on the clock-gate enable from
``cmpl_ready`` from its first move to its last (WNS -229.1, then -225.1 ps
at its 57th move, -260.6 ps at its end after 1,435 Vt swaps). The top-11
jump is gone: the path from ``scan_in[3]`` to partition 1 keeps four
repeaters and reads -188.7 ps at this stage.

Scan clock and shift hold
-------------------------

::

   scan clock: 23 buffers from repair_design with test_mode free
   scan clock: round 0, 117 delay buffers, 17.4 ps each
   scan clock: 10 muxes, each within 25.7 ps of its target at SS
   shift hold: -367.6 ps (SS) before the balance, +0.2 (SS) and -45.6 (FF) after it,
               +20.0 (SS) and +14.9 (FF) after the repair's 213 hold buffers
   clearance: 1809 cells moved out of the SRAMs' halo

Detailed route
--------------

On 14 threads, 2,888 s::

   [INFO DRT-0199]   Number of violations = 51949.    (first pass; top-10: 63,766, top-11: 49,438)
   [INFO DRT-0199]   Number of violations = 15943.
   [INFO DRT-0199]   Number of violations = 14487.
   [INFO DRT-0199]   Number of violations = 2552.     (last pass; top-10: 13,402)

The 2,552 left: 1,093 shorts, 868 end-of-line keep-outs, 289 metal
spacing, 209 end-of-line spacing, 52 cut spacing; 1,168 on M3, 1,056 on
M2, 239 on M4. By place, in 20 um bins, they fill x 180 to 280 um and y 80
to 160 um: the band's middle under the bank cluster, where the spine's
horizontal cut overflowed in the global route. The regfiles' pin edges,
where top-10's 13,402 stood, no longer show.

Final stage
-----------

::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps     (final_slack.txt)
   SS           -332.7     -41821.8        -30.5
   FF             -3.4         -3.4        -22.4
   clock: core_clk at SS, 13154 sinks, insertion 502.4 to 685.5 ps (mean 570.9), skew 183.1 ps

The worst path is again the gate enable from ``cmpl_ready`` (905
endpoints miss in all)::

   cmpl_ready (in)                   1123.2   (mean arrival 615.2 + 500 ps budget)
   hold26236/Y (BUFx2_ASAP7_75t_R)   39.4
   hold26237/Y (BUFx2_ASAP7_75t_R)   96.9
   hold26238/Y (BUFx2_ASAP7_75t_R)   47.3
   ... _98338_/ENA (ICGx1)           1597.4   required 1264.7, clock at the gate 382.9
                                     -332.7   slack (VIOLATED)

A hold repair put three buffers (183.6 ps) on the port's own net, ahead
of its fan-out; which endpoint's hold called for them was not read. They
stand in the enable path of a gate clocked 188 ps before the mean, and
without their delay the enable would still miss by about 150 ps. The
next path runs from bank 3's stage-4 word into the gate enable
``_98304_/ENA``, through an ``OAI21x1`` with 305 ps of slew on its routed
net.

``make top-layout-checks`` on the extracted database::

   FAIL core_clk_insertion 685.5 600
   FAIL core_clk_skew 194.0 100
   PASS core_clk_insertion_u_rail0 530.0 600 ... u_rail7 576.1 600, skew 38.2 in each
   PASS rx_clk0_insertion 344.5 600 (all eight 343.7 to 345.6 ps, skew 22.5)
   trunk taps against plan: rail0-3 within 10.0 ps at SS and 13.5 at FF (PASS);
   rail4-7 35.7 to 36.7 (SS), banks 31.4, match 32.0, band 23.0 early, east 23.7 (FAIL)
   PASS utilisation 51.6 50..54
   PASS channel 7.72 to 8.15 um
   PASS slvt_share 3.44 28

``make flat-timing`` (both netlists, each partition copy's SPEF)::

   FAIL flat_setup_func_SS -289.9 0      (TNS -38,839.9 ps)
   FAIL flat_hold_func_SS -30.5 0
   PASS flat_setup_func_FF 22.4 0
   FAIL flat_hold_func_FF -22.4 0
   FAIL flat_hold_shift_SS -57.6 0       (top-10: -81.9)
   FAIL flat_hold_shift_FF -31.6 0       (top-10: -26.8)
   FAIL flat_core_clk_insertion 685.5 600, FAIL flat_core_clk_skew 219.2 100

``make top-scan-test`` on the routed netlist (``6_final.v``)::

   chain 16: 13152 flops, 256 bits checked
   chain 17: 141 flops, 13267 bits checked
   PASS: 2 chains shift with no mismatch
   top-scan-test: done in 1064 s

``make top-scan-selftest`` on this run's scan database::

   damage: u_bank_cluster.g_bank\[4\].u_bank.u_cmpl_queue.entry\[98\]$_DFFE_PP_ SI looped back to its own QN
   top-scan-selftest: broken chain caught in 1028 s

Sign-off
--------

``signoff run signoff/rmu_top.toml --out build/signoff_top12 --record -j 10``,
both modes, on the GDS as the run streamed it::

   PASS  lock, size, structure, design, equiv, crossings, bench, coverage, placement, gatesim,
         grid, mutants, rtl, parasitics, corners
   FAIL  macros       19 of 20 items passed; the one failure is the pending row, since nothing
                      under it fails any more (overlap, lef/rmu_rail and the rest pass)
   OPEN  lvs          1 of 3 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: rmu_rail is not drawn as in its library
   OPEN  drc          2 of 11 items passed
         fail gds/cells, and M4.W.3 (1,627), M4.S.1 (498), M4.S.2 (60), M4.AUX.3 (62) and four more;
         V6.S.1-2-3 (46,241 in top-10) no longer shows
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 124 pins over; worst place16843/A 0.4116 ns (at most 0.32)
   OPEN  slack        33 of 42 items passed
         fail setup/func/SS: -0.33358 ns, cmpl_ready to _98338_/ENA; 905 of 30363 endpoints miss
         fail setup/func/TT: -0.12146 ns (2 endpoints); setup/func/FF: -0.000447 ns (1 endpoint)
         fail hold/func/SS: -0.030453 ns (11); hold/func/TT: -0.020336 ns (15); hold/func/FF: -0.022381 ns (84)
         fail hold/shift/SS: -0.039553 ns, axi_rready to u_cfg.read_state[0] (25); hold/shift/TT -0.020336 ns;
              hold/shift/FF -0.035106 ns (114)

The rmu_rail cell still differed in the GDS. Compared with klayout, shape
by shape per layer, the top's copy held more shapes than the partition's
own GDS on every metal and via layer (for instance 378,035 against 339,973
on layer 19/0). Its standard cells were right; its via cells were not: the
top's GDS defines cells of the same names (``VIA_VIA12``, ``VIA_VIA45`` and
others), and of the partition's ten via cells the merge drew five twice and
``VIA_VIA45_1_2_58_58`` as the two definitions together. The partition's
copy now gives its own cells its name as a prefix (``flow/top/rail_gds.py``);
streamed again so, the top's ``rmu_rail`` cell holds the same shapes as the
partition's GDS on every layer. Two runs of single checks on that GDS, with
a scratch copy of the configuration that names it (not committed, and no
sign-off):

::

   signoff run ... --only lvs
   FAIL  lvs          6 of 7 items passed
         fail shorts: 109 shorts: VDD to VSS to _00001_ to _00058_, net16891 to net16892, ...
   signoff run ... --only drc
   FAIL  drc          3 of 10 items passed (gds/wires, gds/cells, deck)
         fail M4.S.2 60, M4.AUX.3 4, V3.S.2 4, V4.S.1-2-3 4, M4.S.1 2, M5.S.2 2, V3.S.1 1,
         all at x 189 to 268 um, y 113 to 152 um

M4.W.3's 1,627 markers, at the partitions' M4, were the doubled vias; the
markers left and lvs's shorts stand where the router's violations stand.

The run's remaining checks (7,644 s in all)::

   PASS  exceptions, constrained, sdc, power (229.04 mW), levels
   OPEN  clocks       10 of 13 items passed
         fail port_skew/func/SS/core_clk: 0.06073 ns (at most 0.05), u_cmpl.out_held[14]/CLK at 0.5102,
              mean 0.5709; 60 of 187 port registers over
         fail slew/func/TT: 92.418 ps (at most 60), u_bank_cluster.stage3_frag_idx[36]/CLK; 65 of 13297 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.7373 % (at most 2.5), 26.2 mV at u_bank_cluster.g_bank[1].u_bank.u_state.u_macro
         fail drop/VSS: 5.2197 % (at most 2.5), 36.5 mV at u_bank_cluster.g_bank[6].u_bank.u_bitmap.u_macro
         note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 112 points
   OPEN  routing      3 of 28 items passed (inside, opens, top_layer)
         fail shorts: 969 shorts, signal to signal and to the supply, on M2 and M3
   OPEN  goals        bench_seven_fragment_placements_per_kcycle 2676 (at least 3100)
   FAIL  record       the pending row had nothing left to cover; 24 figures written to runs/signoff.csv
   SIGNOFF FAIL rmu_top (not signed off): 20 passed; failed: macros, record; open: routing, ir, drc,
         lvs, slack, clocks, electrical, goals

Compared with top-10: macros, structure and crossings now pass; clock
slew fell from 238.3 to 92.4 ps, though 65 pins still stand over the
limit; the supply-to-macro shorts and the V6 errors are gone; the drop
analysis runs. Setup is worse (-333.6 against -169.2 ps), on the same
clock-gate enable from ``cmpl_ready``, and port skew grew from 52.6 to
60.7 ps: the core_clk mean fell from 593.4 ps at the clock stage to
570.9 ps on the extracted routes, while the completion output registers,
which the clock stage had within 15 ps of its mean, came out at 510.2 ps.

The drop stands in the regfile row along the north edge, where the SRAMs
draw their power through the M5 straps and three rows of M5 to M8 cuts
each; how much each part of that path costs has not been read.

The ``macros`` and ``record`` rows were removed from ``signoff/pending``;
the others carry top-12's figures.

Next
----

- The completion output registers' gate: its enable comes from
  ``cmpl_ready`` with half the period and reaches a gate clocked 188 ps
  before the mean. Ungating those registers (a hold multiplexer on each) or
  clocking the gate with its registers removes the path; both are flow
  changes under the frozen RTL.
- The band's middle under the bank cluster: the spine's horizontal cut
  still overflows and holds every router violation.
- The regfile row's supply: the drop at y 171 um.
