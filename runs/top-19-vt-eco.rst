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
(``flow/top/eco_hold.tcl``), with the slow, typical and fast corners
loaded together:

::

   before                             shift hold -38.1 ps (SS), -8.5 ps (TT), -10.9 ps (FF)
   buffers                            31 BUFx2 in two rounds, 60 nets changed, 29 nets' wires destroyed
   after                              +5.1 ps (SS), +7.1 ps (TT), +5.1 ps (FF)

The first attempt at the pass's route ran beside a sign-off run and was
stopped by the kernel's out-of-memory killer at 28 GB, in the route's
first optimisation pass; the route was run again alone. Only the 60
changed nets were routed among the kept wires (``ECO_ROUTE_FULL`` = 0):
18 violations after the first pass, 3 after the next two and none after
the third (1,159 s on fourteen threads, 30.1 GB at the peak), in one
attempt. ``eco_check`` found no open net (the 196 unannotated pins are
unread input ports, as after the first route), so ``eco_open`` had nothing
to route.

Final stage
-----------

::

   setup, SS                          -18.8 ps, TNS -31.8 ps, 3 failing endpoints (top-19 before: -47.7 ps, -738.4 ps, 75)
   setup, FF                          +135.9 ps
   hold, func                         +5.1 ps (SS), +4.6 ps (FF)
   core_clk insertion at SS           513.6 to 620.1 ps (mean 556.1), skew 106.4 ps; FF skew 74.7 ps (unchanged)
   cfg_clk insertion at SS            554.5 to 563.5 ps, skew 9.0 ps
   logic cells by flavour             27,603 LVT, 41,242 RVT, 6,518 SLVT (8.6%), fill and taps left out
   utilization                        52%

The final stage's own report counts fill cells in its flavour shares
(``final_cells.txt``: SLVT 2.8%); the shares above are counted from the
final DEF without fill and tap cells. The clock trees are unchanged: the
Vt stages never swap a cell that drives a clock net.
