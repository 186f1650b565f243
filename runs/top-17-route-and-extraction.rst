top-17: detailed route, extraction and sign-off
===============================================

top-17 (runs/top-17-branches-on-global-routes.rst) was taken on from its
shift stages through the detailed route, fill, extraction and GDS, with the
flow at c038e85, and then through a whole sign-off run (``signoff run
signoff/rmu_top.toml --record -j 8``), flat timing and the layout checks on
rail-10's views. The figures below come from its logs and reports
(``logs/5_3_route.log``, ``logs/6_final.log``, ``reports/final_tree.txt``,
``build/checks``) and from the probes named with them.

Detailed route
--------------

The router's passes 0 to 13 ran on 14 threads beside other work and took 8,735
s. They follow top-15's closely and end lower:

::

   pass      0      1      2      3     4    5    6    7    8    9   10   11   12   13
   top-15  45918  13308  11541  1796  709  340  206  156  109  105   32   28   13   13
   top-17  44608  12918  11117  1351  522  280  142  103   83   66   23   21   21    2

The two left are M3 shorts of a signal to VDD: ``_053613_`` at x 257.5, y
130.4 um and ``_041302_`` at x 246.6, y 149.3 um. ``_041302_`` was also one
of the three nets that top-15's sign-off lvs read shorted to a supply, so
the same pin access at a grid stack fails in both runs. Wire length is
1,080,623 um with 1,115,590 vias.

Extraction
----------

``6_final.log``, SPEF from the router's wires, both corners:

::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -115.4     -21980.2        -32.6
   FF            110.9          0.0        -18.7
   clock      corner  sinks   min_ps  mean_ps   max_ps  skew_ps
   core_clk   SS      13154    508.1    550.9    629.6    121.5
   core_clk   FF      13154    297.4    323.5    372.6     75.2

Setup at SS is -115.4 ps (top-15: -148.9) and the top's own core_clk skew
121.5 ps (top-15: 180.0), latest register 629.6 ps (top-15: 672.2). The
worst SS hold paths in the final report end in the bank cluster, the worst
from ``rsp_data[24]`` to bank 0's ``s5_word[44]`` (-32.6 ps).

Branches on the extraction
--------------------------

The branch probe (``branches2.tcl`` with the SPEF) gives each branch's mean
depth below its trunk tap's input at SS (ps), against the global routes'
figure and the prediction recorded with top-17's global route:

::

   branch          global route   extracted   predicted
   band sector 0      402.9         369.9      339 to 352
   band sector 1      .             367.5
   band sector 2      .             362.4
   band sector 3      .             356.6
   band sector 4      .             351.4
   band sector 5      362.3         331.4
   bank gate          394.1         397.8
   match gate         428.9         415.8
   east tap           434.2         396.3      about 352

The band sectors came out 331 to 370 ps deep, from 21 ps under to 18 ps
over the predicted range. The bank gate, the match gate and the east tap
came out 396 to 416 ps deep, 44 to 64 ps deeper than predicted: their
trees read the same on the global routes as extracted, so the clock
stage's correction for them, taken from its own single global route, was
too small. Within branches the spread stays wide: the bank gate's
registers stand 522.5 to 629.6 ps and band sector 1's 514.4 to 622.9 ps,
so the skew comes as much from the gated subtrees inside a branch as
between branches.

Setup by class on the extraction
--------------------------------

``classes.tcl`` with the SPEF finds 711 failing endpoints: the bank
cluster's own paths 518 (worst -115.4 ps, ``lane_q[394]`` to bank 5's
``s2[13]``), ``post_valid`` into the match unit 60 (-61.5), ``cmpl_ready``
into the completion unit 56 (-12.6), the match unit 43 (-75.1), the
configuration chain 17 (-82.0), ``post_data`` 5 and ten inferred-gate
enables (worst -98.6 ps). The scan inputs of partitions 0 and 1 miss by
25.0 and 26.3 ps (-120.3 and -140.1 ps on the global routes).

Layout checks and flat timing
-----------------------------

``make top-layout-checks`` after ``make rail-layout-checks`` (both on
this build):

::

   FAIL core_clk_insertion 629.6 600
   FAIL core_clk_skew 124.9 100
   FAIL trunk_tap_banks_FF 22.6 20
   FAIL trunk_tap_band_FF 28.8 20
   PASS gate_advance_banks_SS 343.3 350
   PASS gate_advance_match_SS 304.6 350
   PASS utilisation 51.8 50..54
   PASS slvt_share 3.96 28

Twenty-two of 24 taps are within 20 ps of plan (top-15: 21). The bank gate
now stands 343.3 ps ahead of its flops at SS (top-15: 390.8 ps), inside the
350 ps limit, so that row is closed on top-17. ``make flat-timing`` (both
netlists, each copy's SPEF) reads func SS setup -115.4 ps and hold -32.6
ps, func FF hold -18.7 ps, shift SS hold -64.4 ps (top registers into the
partitions' flush synchronisers, ``u_rail7`` the worst) and shift FF hold
-26.2 ps, and core_clk insertion 629.6 ps with 143.9 ps of skew across
both levels (top-15: 672.2 and 197.0).

``make idle-power`` (TT, the bench's idle and workload runs on both routed
levels):

::

   standard-cell power, mW        full load     idle
     eight partitions               37.072    2.870
     top's own cells                18.869    5.710
     total                          55.941    8.579
   FAIL idle_power_ratio_pct 15.34 15

All ten regional gates stay closed through the idle window. The top's
clock network draws 3.770 mW of the idle figure (top-15: 15.36%).

Sign-off
--------

The whole run (``--out build/signoff_top17 --record -j 8``) started at
the GDS and had not ended at this landing, after 2 hours 35 minutes. Its
lines so far, with the pending rows' texts cut:

::

   PASS  lock  size  design  structure  equiv  bench  coverage  crossings
         gatesim  grid  mutants  rtl  parasitics  corners  placement  power
   PASS  drc          3 of 3 items passed, 4504 s
   OPEN  lvs          6 of 7 items passed, 4060 s
           fail shorts: 1 shorts: VDD to _041302_ to _053613_
   OPEN  electrical   7 of 13 items passed, 6767 s
           fail slew/func/SS: 232 pins over; worst u_bank_cluster.g_bank[0].u_bank.u_cmpl_queue.entry[118]$_DFFE_PP_/D 0.4029 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed, 6787 s
           fail setup/func/SS: -0.11538 ns (at least 0), u_bank_cluster.lane_q[394]$_DFFE_PP_/QN to u_bank_cluster.g_bank[5].u_bank.s2[13]$_SDFFCE_PP0P_/D; 711 of 30358 endpoints miss, by 21.89 ns in all
           fail hold/func/SS: -0.03257 ns (at least 0), u_bank_cluster.rsp_data[24]$_DFFE_PP_/QN to u_bank_cluster.g_bank[0].u_bank.s5_word[44]$_DFFE_PP_/SI; 30 of 30340 endpoints miss

The lvs short is the router's two M3 shorts to VDD, and nothing else
(top-15: 3 shorts). The port budgets now pass; top-15's run had failed
``output_setup`` at ``cmpl_data[4]``. Slew at SS is over the limit on 232
pins, most of them data pins in the banks' completion queues, which the
global route of top-18 repairs with a margin (review row C24). ``routing``,
``clocks`` and ``ir`` had not reported; of ``ir``, the VDD analysis had
ended with a worst drop of 15.2 mV, 2.17% against the top's 2.5%, on the
routed top with the stronger grid (VSS not yet analysed).

Not done
--------

- The whole sign-off run had not ended at this landing: ``routing``,
  ``clocks`` and ``ir`` (VSS) are unreported, and its ``--record`` line is
  not yet in ``runs/signoff.csv``.
- No ECO on the routed database: the two router shorts, the SS hold
  misses and the slew misses stand as routed.
- The clock stage's branch correction for the bank gate, the match gate
  and the east tap is too small by 44 to 64 ps, and the spread inside each
  branch is not yet addressed.
