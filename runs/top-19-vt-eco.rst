top-19: sign-off reading, Vt stages and hold pass
=================================================

This record continues ``runs/top-19-repaired-rtl.rst``. The database is
top-19's, routed and extracted; the stages below run after its
``eco_open`` stage and before fill (``flow/top.mk``, four threads, fourteen
for the route).

Sign-off of top-19 before the Vt stages
---------------------------------------

A whole sign-off run of top-19's final stage
(``signoff run signoff/rmu_top.toml --record``, eight cores) was stopped
after 77 minutes, once the Vt stages had made a newer final database; the
checks that had reported by then:

::

   PASS  lock, size, design, equiv, structure, coverage, bench, placement,
         crossings, gatesim, mutants, rtl, drc, power, grid, corners
   FAIL  lvs          7 of 8: only the pending row rmu_top:lvs, under which nothing fails now
   FAIL  parasitics   3 of 4: only the pending row rmu_top:parasitics, under which nothing fails now
   FAIL  slack        38 of 43: setup/func/SS -47.7 ps (76 endpoints, 0.76 ns in all),
                      hold/shift/SS -38.2 ps, hold/shift/TT -8.9 ps, hold/shift/FF -10.9 ps,
                      and the pending row hold/func/FF, under which nothing fails now
   OPEN  electrical   slew over 0.32 ns on 55 pins at SS, 37 at TT, 38 at FF, in both modes
                      (worst _059637_/A2, 0.366 ns at SS)

routing, clocks, ir and the project's own checks had not reported. The GDS
of top-19's full ECO route is clean in sign-off's drc and lvs, so the
grid shorts of review rows C30 and C31 are gone.

The shift hold misses were new to the flow, which had read shift hold at
+5.0 ps. Sign-off times through the clock gates and the flow did not
(review row C33): the shift-mode hold path from ``axi_araddr[3]`` into
``u_cfg.read_word[1]`` is measured against ``u_cmpl.entry[110]``, a
register behind a clock gate, whose clock arrives at 797.8 ps at SS, while
the flow's sessions chose a register at about 860 ps.

Vt stages
---------

``flow/top/eco_vt.tcl`` times the routed ECO on its own extraction
(``5_4_vt_input.spef``, 61 s) and changes only Vt flavours (review row
C32). The functional stage loads the slow and fast corners together; shift
is repaired one corner a session, as sign-off loads them. All read the
sequential libraries without the clock gates' condition.

::

   functional, before                 setup -47.7 ps (SS), hold +0.7 ps
   setup rounds                       150 cells faster in 6 rounds; setup -18.8 ps, TNS -31.8 ps, 17 endpoints
   hold rounds (10 ps)                21 cells slower; 112 of 133 paths under 10 ps have no slower cell left
   shift SS                           hold -38.2 ps; 17 cells slower; -38.2 ps left (35 paths without a cell)
   shift FF                           hold -10.9 ps; 74 cells slower; -10.9 ps left (127 paths without a cell)
   shift TT                           hold -8.9 ps; none to swap
   each session                       80 to 270 s

The 17 setup endpoints left are ``post_valid`` into the match unit's post
buffer (-18.8 ps and -15.4 ps at ``second[57]`` and ``second[54]``) and
``cmpl_ready`` into the completion output register ``out_held`` (-6.5 ps
to -1.4 ps). Every cell on those paths is SLVT already; the post buffer's
path also carries six hold buffers of the shift mode, whose hold in that
mode keeps about 25 ps in the functional one. The endpoint registers were
made SLVT as well. ``repair_timing``'s own Vt move (``-sequence vt_swap``)
and its size move both stopped their sessions with signal 11 in
``grt::GlobalRouter::addDirtyNet`` on this database, so the stage makes its
own swaps with ``dbInst swapMaster``.

Hold pass
---------

The shift hold paths that no flavour mends get buffers
(``flow/top/eco_hold.tcl``). The first session loads the slow, typical and
fast corners together and repairs to 5 ps:

::

   before                             shift hold -38.1 ps (SS), -8.5 ps (TT), -10.9 ps (FF)
   buffers                            31 BUFx2 in two rounds, 60 nets changed
   after                              +5.1 ps (SS), +7.1 ps (TT), +5.1 ps (FF)

Its route (60 nets among the kept wires, ``ECO_ROUTE_FULL`` = 0) ended with
no violation after three passes (1,159 s on fourteen threads; a first
attempt beside a sign-off run was stopped by the kernel's out-of-memory
killer at 28 GB). Sign-off of that database (``build/signoff_top19h``,
stopped after its slack, electrical, drc, lvs, parasitics and power checks
had reported, to free memory for the next route) read:

::

   FAIL  slack        setup/func/SS -19.9 ps, 3 endpoints, 35.2 ps in all (post_valid into second[57]);
                      hold/shift/SS -5.7 ps, 2 endpoints (axi_araddr[3] into u_cfg.read_word[1]);
                      hold/shift/TT, hold/shift/FF and hold/func/FF pass
   OPEN  electrical   slew over 0.32 ns on 53 pins at SS, 37 at TT, 38 at FF, in both modes
   PASS  drc, power, grid, corners; lvs and parasitics pass but for their stale pending rows

A session with the slow corner alone read that SS path at +5.1 ps too, so
the difference is not the corners loaded. Two causes remain, neither
measured alone: the new nets are estimated from the placement in the flow
and extracted in sign-off, and sign-off's port budgets count the
partitions' and SRAMs' clock pins in the mean clock arrival, which the
sign-off helper leaves out where a database is loaded, as in the flow's
sessions. The pass therefore has a second session, with the slow corner
alone and a margin of 15 ps:

::

   buffers                            69 BUFx2 in one round, 138 nets changed
   after                              shift hold +15.4 ps at SS (flow)
   route                              196 nets without wires; 138, 12, 14, then 0 violations
                                      (1,246 s on fourteen threads, 30.0 GB at the peak)

``eco_check`` found no open net after either route (the 196 unannotated
pins are unread input ports, as after the first route), so ``eco_open``
had nothing to route.

Final stage
-----------

::

   setup, SS                          -18.8 ps, TNS -31.8 ps, 3 failing endpoints (top-19 before: -47.7 ps, -738.4 ps, 75)
   setup, FF                          +135.9 ps
   hold, func                         +14.5 ps (SS), +4.6 ps (FF)
   core_clk insertion at SS           513.6 to 620.1 ps (mean 556.1), skew 106.4 ps; FF skew 74.7 ps (unchanged)
   cfg_clk insertion at SS            554.5 to 563.5 ps, skew 9.0 ps
   utilization                        52%

The flavour shares above are counted from the final DEF without fill and
tap cells; the final stage's own report counts fill cells in them
(``final_cells.txt``: SLVT 2.8%), as earlier final stages did. The clock trees are unchanged: the Vt
stages never swap a cell that drives a clock net, and the hold buffers sit
on data paths.

Sign-off
--------

The whole sign-off run of this database (``signoff run signoff/rmu_top.toml
--record``, twelve cores, ``build/signoff_top19f``) reported:

::

   PASS  lock, size, design, equiv, structure, bench, coverage, placement, gatesim,
         mutants, rtl, grid, crossings, drc, corners
   FAIL  slack        41 of 46: setup/func/SS -15.9 ps, 2 of 30,403 endpoints, 24.8 ps in all
                      (post_valid into u_match.u_post_buffer.second[57]); every hold check passes,
                      in both modes at SS, TT and FF; the other four fails are pending rows
                      (hold/func/FF and hold/shift at SS, TT and FF) under which nothing fails now
   FAIL  parasitics   3 of 4: only the pending row rmu_top:parasitics, under which nothing fails now
   OPEN  electrical   slew over 0.32 ns on 53 pins at SS, 37 at TT, 38 at FF, in both modes,
                      worst _059637_/A2 0.366 ns at SS (top-18: 71, 52, 49)

lvs then passed too, but for its stale pending row (7 of 8 items, after
91 minutes), and power passed (13 of 13, after 96 minutes). routing, clocks, ir and the project's own checks had not
reported when this record was written: the run had spent about 50 minutes
in its audits of the timing runs, single sessions on one thread. The run's
``--record`` writes ``runs/signoff.csv`` only when it ends, so that file
still holds an earlier run's figures.

Layout checks, flat timing, power and scan
------------------------------------------

On the final database (``make top-layout-checks``, ``make flat-timing``,
``make idle-power``, ``make top-scan-test``):

::

   core_clk at the top's registers    620.1 ps at the latest, 117.5 ps of skew at SS (limits 600 and 100)
   trunk taps                         22 of 24 within 20 ps; banks 23.3 ps and band 27.6 ps off at FF
   regional gates ahead of flops      banks 325.9 ps (SS), 181.9 ps (FF); match 307.8 ps, 169.6 ps;
                                      partitions 240.8 ps, 133.5 ps (limit 350)
   utilization, channels              51.9%; 7.72 to 8.15 um
   SLVT                               8.65% of the top's own cells, 5.12% of both levels'
   flat timing, func                  SS setup +5.8 ps, hold +7.3 ps; FF hold -1.1 ps
                                      (partition 0's lkp_data[70] into the cluster's lane_q[70])
   flat timing, shift                 hold -102.9 ps (SS), -37.0 ps (FF)
   idle power at TT                   14.64% (8.603 of 58.765 mW), 10 of 10 regional gates closed
   scan shift                         chains 16 and 17 (13,169 and 141 flops) shift with no mismatch (1,249 s)

Flat timing now reads the sequential libraries without the ICG arcs'
condition, so the partitions' gated registers are timed in shift. Its
shift misses are inside the partitions, the worst in partitions 5 to 7, from a FIFO's gray pointer in
the gated core_clk domain into its synchroniser in the rx_clk domain
(review row C26): with the kit's arcs it had read -34.3 ps and -16.9 ps.
Both clocks come from scan_clk at the top in shift, and reach partition 7's
core_clk pin about 55 ps before its rx_clk pin at SS. Flat func SS setup
reads +5.8 ps where the top alone reads -18.8 ps. The difference was not
traced; one candidate is the port budgets, whose mean clock arrival flat
timing takes over both levels' registers.
