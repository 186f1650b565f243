top-16: clock cells held through repair, branch pads before their roots, port budgets on the global routes
==========================================================================================================

This record has two parts. The first is top-15 carried to the end: its
detailed route, final stage, GDS and a whole sign-off run, from the flow as
committed at 3036172 (unchanged to add7fa1). The second is top-16: the
causes that top-15's databases showed, the fixes, and a build from the clock
stage on, judged at the clock stage and the global route. top-16 has not been
routed in detail.

top-15: detailed route, final stage and sign-off
------------------------------------------------

The detailed route ran on fourteen threads, bounded at pass 13 as for top-13
and top-14 (``logs/5_3_route.log``). For about 50 minutes it shared the
machine with a two-thread trial of the clock stage, so it took 2 h 10 min
(top-14: 72 min); peak 30.1 GB. Violations after each pass:

::

   45,918  13,308  11,541  1,796  709  340  206  156  109  105  32  28  13  13

   Viol/Layer          M2     M3
   EOL                  1      0
   Short                1      8
   eolKeepOut           3      0

13 are left (top-14: 98, all M3 at the M2-to-M7 stacks). The narrower stacks
took 85 of the 98 away; the router was still converging when its bound
stopped it (28, 13, 13 over the last three passes).

The final stage (extraction, ``reports/final_slack.txt`` and the stage's
``clock:`` lines):

::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -148.9     -39982.9        -28.3
   FF             95.9          0.0        -23.9

   clock      corner  sinks   min_ps  mean_ps   max_ps  skew_ps
   core_clk   SS      13154    492.2    567.6    672.2    180.0
   core_clk   FF      13154    307.3    337.2    404.8     97.5
   cfg_clk    SS        143    552.2    559.1    562.9     10.7

Setup at SS is 72.8 ps better than top-14's -221.7 ps; the skew on the
extracted routes is 180.0 ps (top-14: 136.2), from the clock stage's SLVT
swaps and the tree's depth below the band sectors (below).

A whole sign-off run on top-15 (``signoff run signoff/rmu_top.toml --record
-j 8``, ``build/signoff_top15``) started at 05:38. At this landing (08:20) it
had not ended, so it wrote no verdict and no figures to ``runs/signoff.csv``;
the checks that had reported:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    7 of 7 items passed, 141 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  bench        25 of 25 items passed, 598 s
   PASS  coverage     5 of 5 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 2341 s
   PASS  grid         7 of 7 items passed, 2844 s
   PASS  placement    4 of 4 items passed, 3420 s
   PASS  mutants      2 of 2 items passed, 3847 s
   PASS  rtl          6 of 6 items passed, 4046 s
   FAIL  drc          3 of 4 items passed, 4372 s
           fail pending/*: nothing fails under the pending row rmu_top:drc: remove the row
           note: the deck ran on 225 of the die's 1121 windows; --seed draws others
   PASS  crossings    4 of 4 items passed, 5349 s
   PASS  parasitics   3 of 3 items passed, 6142 s
   PASS  corners      11 of 11 items passed, 6148 s

drc finds no marker in the windows that it drew: top-14's 472 M7.W.3
markers at the regfiles are gone with the 0.124 um M7 pads, and its one
failing item is the pending row that this landing removes. lvs, routing,
slack, electrical, clocks, ir and the constraint checks had not reported.

The project's checks on top-15 (``make flat-timing``, ``make idle-power``,
``make rail-layout-checks`` then ``make top-layout-checks``):

::

   flat   func SS setup -148.9 ps, hold -21.2 ps; func FF hold -23.9 ps
          shift SS hold -60.8 ps, shift FF hold -27.3 ps
          core_clk insertion 672.2 ps, skew 197.0 ps; rx_clk7 345.9 ps, 22.5 ps
   taps   21 of 24 within 20 ps; banks FF 22.1, match SS 23.9, band FF 27.7 ps off
   gates  bank gate 390.8 ps at SS (limit 350), match gate 331.8 ps
   other  utilisation 51.8%, channels 7.72 to 8.15 um, SLVT 4.27%
   idle   15.36% at TT (limit 15%), all ten regional gates closed

Causes read on top-15's databases
---------------------------------

Each was read with a probe script on top-15's own databases, on one thread
beside the runs.

Failing classes after the global route
   On ``5_1_grt.odb`` with the global routes' parasitics, 908 core_clk
   endpoints fail setup at SS. By start: the bank cluster's own registers
   304, the banks 257, the core reset synchroniser 128, the match unit 98,
   the port ``cmpl_ready`` 63, ``post_valid`` 28, the completion queues 14,
   the completion unit 6, ``scan_in`` 4. By end: the banks 278, the
   completion queues 113, the match unit's request buffer 75, the
   completion unit 63, the cluster 60, the bitmaps 59, the state regfiles'
   registers 46, the posted-receive buffer 28, the match unit 26, the merge
   12, ``cmpl_data`` 6, the partitions' ``scan_in`` 4, and 13 clock-gate
   enables.

Port budgets referenced before the wires
   The worst path, -198.4 ps, runs from ``scan_in[1]`` to
   ``u_rail0/scan_in[1]``. Its input delay counts from
   ``u_bank_cluster.stage2_recv_id[0]``'s clock pin, the register that the
   SDC's ``at_mean_arrival`` picks as nearest core_clk's mean, at 779.5 ps
   on the global routes against a mean of 606.0 ps. The pick is made when
   the SDC is read, and the shared global-route stage reads it before it
   has estimated any wire, when that register stood at the mean of the
   trees without wires. Every core_clk input port's budget so started
   173.5 ps late, and every output's 173.5 ps early, for the whole stage
   and its repair. The clock stage reads the SDC again after its trees are
   estimated and so chose right; the shift stages (scan clock balance,
   shift hold) had the same fault as the global route.

A late launch into an early gate
   The second path, -191.3 ps, runs from ``u_match.relaunch_valid`` (clock
   at 733.5 ps: behind the match gate, three branch-root delay buffers in
   SLVT and seven of the tree builder's delay buffers on the match RAM's
   register tree) to the enable of an inferred gate in band sector 5 (clock
   at 567.7 ps), through a 131.8 ps hold buffer (``HB4xp67``) that the
   clock stage had put on the launching register's output, ahead of its
   fan-out to 75 request-buffer registers and 13 gate enables.

Branch depth, clock stage against global route
   The same probe measured each branch on top-15's clock-stage database
   (the stage's estimate: 0.0193 kohm and 0.13 fF a micrometre for clock
   wires) and on its global-route database. Each branch's sinks, mean
   latency at SS in ps (the branch root's input in brackets):

   ::

      branch            clock stage        global route     change
      band sector 0     582.8 (291.1)      641.1 (322.5)    +58.3
      band sector 1     572.2 (265.5)      623.0 (286.9)    +50.8
      band sector 2     588.8 (263.7)      640.2 (283.9)    +51.4
      band sector 3     576.9 (275.5)      617.5 (295.0)    +40.6
      band sector 4     575.0 (275.0)      620.0 (299.4)    +45.0
      band sector 5     587.1 (310.5)      659.5 (351.3)    +72.4
      bank gate         573.7 (223.7)      631.4 (241.8)    +57.7
      match gate        515.9 (203.6)      550.2 (215.9)    +34.3
      east tap          595.5 (190.1)      661.9 (226.7)    +66.4

   The match unit's 4,330 registers stand about 60 ps before the rest at
   both stages. Band sector 5's root buffer was legalised 37 um east of its
   registers' centre, and its feed from the band root runs 200 um (168 um
   of it on M4); its root's input moves 40.8 ps between the stages, against
   19.6 to 31.4 for the other sectors.

Branch-root pads after the root
   The clock stage brings each branch to its sink target (340 ps below the
   tap) with BUFx2 delay buffers at the branch root, which were put after
   the root's output: the last of them drove the tree's whole first net.
   Every band sector got one to three and came out 16.8 to 30.4 ps deeper
   than its target; band sector 5's one buffer took 47.8 ps at a 72.4 ps
   slew (a BUFx2 on 10.9 fF) and slowed the tree's first buffer from about
   25 to 43.8 ps. The stage adds buffers only, so an overshoot stays.

Clock-stage spread
   On the clock stage of the build with the clock cells held (below), the
   core_clk registers fall into two groups: 4,150 at 520 to 550 ps, most
   of them the match unit's, and 8,600 at 560 to 600 ps, with 43 after 600
   (to 626.0 ps: ``u_bank_cluster.stage3_id[21..23]``,
   ``stage2_frag_idx[36..41]``).

Changes
-------

- ``flow/top/clock_keep.tcl`` (new): every call of ``repair_timing`` holds
  each buffer and inverter whose output is in a clock network
  (``sta::is_clock``; ``dbInst::setDoNotTouch``), and releases it after;
  any held cell on another master afterwards is put back and counted. Clock
  gates are not held (their enable and test inputs take data paths that
  repair must buffer, which stopped top-15's trial at RSZ-3006), and
  ``ICG*`` is a dont_use master, so repair cannot swap them. The clock stage
  sources it, and so does the top's global-route stage.
- ``flow/top/global_route.tcl`` (new): the top's global-route stage is the
  shared stage (``flow/common/global_route.tcl``, unchanged, so the signed-off
  partition's flow is untouched) with the clock cells held and the SDC read
  again after the first estimate on the global routes.
- ``flow/top/hold_shift.tcl`` and ``scan_clock.tcl``: the shift SDC is read
  again after the estimate on the global routes.
- ``flow/top/cts.tcl``: the branch-root delay buffers go in front of the
  root's input.

top-16: clock stage
-------------------

The clock stage with the clock cells held alone (run as the stage, four
threads; a two-thread trial gave the same figures):

::

   clock_keep: 2755 clock cells held through repair_timing, 0 put back on their masters
   clock: core_clk at SS, 13154 sinks, insertion 520.1 to 626.0 ps (mean 564.9), skew 105.9 ps
   slack: SS setup wns -86.3 ps, tns -10127.3 ps, hold wns 2.6 ps
   [INFO RSZ-0032] Inserted 2095 hold buffers.
   cells: 79567, SLVT 4.3%

The skew after the repair is the trees' own (102.7 ps before it); top-15 had
130.3 ps. The hold buffers (2,095 against 2,108) come from the trees: hold
at SS was -105.8 ps before the repair in both. Its global route, stopped in
its hold repair to make way for the next build, read before repair SS setup
-176.1 ps, TNS -45.5 ns and hold -43.7 ps (top-15: -199.3, -53.1 and -27.4),
FF setup +32.9 ps (top-15: -11.0), and after its setup repair -143.7 ps
over 689 endpoints (top-15: -190.0 over 1,001). With the SDC read again the
core_clk ports count from
``u_bank_cluster.g_bank[2].u_bank.u_cmpl_queue.entry[188]``.

With the branch-root pads before the roots as well (the stage as committed;
run by hand with the stage's own settings on four threads, and installed as
the stage's output):

::

   cts: round 0, 33 delay buffers at branch roots, 19.2 ps each
   cts: branch trunk_local_east_2, 359.3 ps below its tap (355.3 to 363.6)
   cts: branch u_bank_cluster.u_gate.u_icg, 346.6 ps below its tap (321.4 to 377.0)
   cts: branch u_match.u_gate.u_icg, 345.5 ps below its tap (330.8 to 365.4)
   cts: branch band_sector_0 to _5, 339.7 to 347.5 ps below their tap (305.4 to 387.9)
   clock: core_clk at SS, 13154 sinks, insertion 521.5 to 609.9 ps (mean 567.5), skew 88.4 ps
   clock: core_clk at FF, 13154 sinks, insertion 301.1 to 365.0 ps (mean 334.2), skew 63.9 ps
   slack: SS setup wns -86.8 ps, tns -9410.0 ps, hold wns 3.3 ps
   slack: FF setup wns 65.7 ps, tns 0.0 ps, hold wns 2.0 ps
   [INFO RSZ-0032] Inserted 1792 hold buffers.
   cells: 79265, SLVT 3.5%

Every branch now ends within 7.5 ps of its 340 ps target but the east tap's
(19.3 ps deep, as built). The skew at this stage is 88.4 ps (top-15: 130.3),
within the 100 ps limit at this stage for the first time, and the latest
register is 609.9 ps (limit 600).

top-16: global route
--------------------

The stage (``make``, from the clock stage above) read before its repair:

::

   grt: core_clk ports referenced to u_match.u_sets.rows[269]$_DFFE_PP_/CLK
   slack: SS setup wns -203.0 ps, tns -48722.9 ps, hold wns -27.4 ps
   slack: FF setup wns 31.0 ps, tns 0.0 ps, hold wns -41.3 ps

and its setup pass ended at -144.3 ps over 685 endpoints (top-15: -190.0
over 1,001), with 1,818 cells resized. Its hold repair on the global routes
found 1,440 endpoints and had run for 90 minutes without ending at this
landing (top-15's took 63 minutes for 9 buffers), so top-16 has no
figures after the global route, no shift stages and no detailed route. The
worst path before repair is not yet read.

Next
----

- Finish top-16 (global route, shift stages, detailed route) and a whole
  sign-off run of it; end top-15's run for lvs, routing, slack, electrical,
  clocks and ir.
- Bound or move the hold repair of the global-route stage: twice now it has
  taken an hour on the global routes for a handful of buffers.
- Balance the branches on the global routes: top-15's branches grew 34 to
  72 ps a branch from the clock stage's estimate, unevenly, and the match
  unit's 4,330 registers stood about 60 ps before the rest at both stages.
- Bring the insertion under 600 ps: the sink target of 550 ps at the clock
  stage becomes 600 to 670 ps on the routes.
- Hold delay on a launching register's shared output (``relaunch_valid``,
  131.8 ps ahead of 88 loads) moves to the endpoints that need it.
- Raise the router's bound: 13 violations were left while it still
  converged, at a 30.1 GB peak.
