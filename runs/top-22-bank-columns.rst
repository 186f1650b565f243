top-22: the bank tiles' columns kept clear beside the regfiles
===============================================================

top-22 is the top on the RTL of a8d7b8c (review row D8), as top-21 was,
with one change to the flow: a soft placement blockage over each bank
tile's logic column, from the regfiles' lower edge up to the core's top
(``flow/top/global_place.tcl``, review row C37). Synthesis, the floorplan,
the pins and the power grid are top-21's (their stamps matched), and the
build went on from the global placement (``make``, four threads).

What crowded the band in top-21
-------------------------------

top-21's global route estimate read -991.2 ps before repair and -226.8 ps
after it, against top-20's -168.7 and -131.2 ps on nearly the same netlist
(``runs/top-21-header-repair.rst``). A session repeated the stage's first
global route on each build's clock stage database, with the stage's layer
adjustments, pin access, and no overflow iterations
(``global_route -allow_congestion -congestion_iterations 0``), and read the
router's congestion report:

.. list-table::
   :header-rows: 1

   * - Overflow before the router's extra iterations
     - top-20
     - top-21
   * - horizontal, in total
     - 11,747
     - 15,726
   * - horizontal, in the regfile row (y from 140 um)
     - 6,358
     - 9,818
   * - horizontal, at the partitions' north edge (y 80 to 100 um)
     - 5,388
     - 5,907
   * - vertical, in total
     - 978
     - 483

By layer, the overflow was on M4 (10,746 in top-21, 7,324 in top-20) and
M6 (3,879 and 3,393), the layers that run east and west; M5 and M7 were 6%
and 1% used. In the regfile row nearly all of it lay over the three middle
pairs of regfiles (x = 200 to 216, 247 to 263 and 293 to 310 um), in gcells
of 8 tracks, where a regfile leaves only M6. Of the 522 nets that
overflowed over the pair at x = 247 to 263 um, most join cells on both
sides of it: bank 2's ``s4_word`` registers, for instance, stood at x = 231
and 284 um, in banks 3's and 4's columns, while bank 2's own regfiles stand
at x = 161 to 208 um.

The placer had pulled the banks toward the middle of the cluster. In
top-21's placement 10.8% of bank 0's registers and 7.9% of bank 7's stood
inside their own tiles (top-20: the same), and bank 0's spread from x = 60
to 389 um. The strip at the partitions' north edge is a different matter:
its gcells hold the partition pins at y = 90.378 um, inside the partitions'
obstruction, where every layer but M7 has no capacity. The release bus's
12 nets, each joining four partitions' pins over 200 um, run there. That
overflow is about the same in both builds, and the router's iterations
move it one gcell row up.

Trials that were dropped
------------------------

Each was run on copies of top-21's databases in a session of its own.

* Exclusive regions (fences), one a bank over its tile from y = 120 um,
  with the bank's registers and the logic that only the bank uses (about
  3,600 cells and 590 um2 a bank): global placement counted every fixed
  instance of the die against each region ("Utilization: -1.600 %") and
  diverged in all eight (GPL-0305).
* The same cells moved into their tiles' columns after the first global
  placement, then placed again from there. Moved in order along each axis
  and placed again with ``-skip_initial_place``, the placer pulled them
  back (148 of bank 0's 4,000 cells stayed in its column). Held there while
  the other cells were placed incrementally, the placer diverged
  (GPL-0305). Moved by recursive bisection, so that the columns fill evenly,
  and placed incrementally, the placer converged with half-perimeter wire
  of 2,237,958 um (top-21's global placement: 807,497 um). Moved by
  recursive bisection and only legalised, the placement stage's wire
  grew from 815,387 to 1,438,821 um (half-perimeter, after legalisation)
  and its slack with ideal clocks fell from +6.8 to -164.7 ps. The banks'
  logic belongs near the lanes and the match unit as much as near its
  regfiles.
* A global-route adjustment of 0 on M6 over each SRAM (the layers give up
  10% elsewhere): the router took M6 capacity away instead of adding it
  (M6 resource 1,752,332 against 1,761,755) and its overflow grew from
  3,879 to 7,268.

The change
----------

A soft blockage over each tile's column, between the bank's two regfiles
and from their lower edge (y = 154.56 um) to the core's top, keeps the
global placer's cells below the regfile row. There M2, M4 and M6 all run
east and west, and the nets to the regfile pins climb on the vertical
layers. Later stages may still legalise a buffer in the columns.

Results
-------

::

   global placement                 2,582 cells in the eight columns (top-21: 13,279), 995 s
   placement (place_timing.txt)     core_clk +7.5 ps with ideal clocks (top-21: +6.8); 74,955 cells, SLVT 1.4%
   placement global route           5 overflow iterations (top-21: 11), 1,128,437 um, no overflow
                                    core_clk -76.2 ps, TNS -2,544 ps, 216 endpoints
                                    (top-21: -130.4 ps, TNS -15,642 ps; top-20: -79.0 ps)
   scan                             chains 16 and 17, 13,169 and 141 flops (as top-21)
   clock stage (cts_slack.txt)      SS setup -77.3 ps, TNS -13,069 ps; hold +4.4 ps (SS), +2.0 ps (FF)
   core_clk tree (cts_tree.txt)     507.7 to 585.8 ps at SS (mean 541.3), skew 78.1 ps; FF skew 54.0 ps
                                    (top-21: 509.7 to 608.0 ps, skew 98.3 ps)
   trunk taps, placed               within 11.2 ps of plan at SS; banks -18.7 ps and band -21.8 ps at FF
   clock stage                      2,270 s (top-21: 2,466 s)
   global route, before repair      SS -209.2 ps, TNS -48,171 ps; FF -9.2 ps; hold -66.2 / -72.9 ps
                                    (top-21: SS -991.2 ps, TNS -189,059 ps; top-20: -168.7 ps)
   global route, slew repair        103 buffers on 76 nets (top-21: 1,052 on 510)
   global route (grt_slack.txt)     SS -162.5 ps, TNS -5,671 ps, hold +8.7 ps; FF -7.5 ps, hold -13.2 ps
                                    (top-21: SS -226.8 ps, TNS -13,239 ps; top-20: -131.2 ps, TNS -3,130 ps)
   core_clk tree on global routes   553.0 to 647.6 ps at SS, skew 94.6 ps (top-21: 548.2 to 718.9, 170.8)
   hold buffers at global route     1,349 in four rounds; 30 endpoints left for want of setup room
   cells after global route         82,264, SLVT 5.3%
   global route stage               4,367 s
   shift hold (grt_shift_slack.txt) 2,312 buffers at endpoints; +15.0 ps (SS), +15.0 ps (FF)
                                    (top-21: 2,869, +17.4 / -2.5 ps)
   SRAM clearance                   1,357 cells moved out of the SRAMs' halo (top-21: 1,980)

The first global route of the clock stage's database, repeated as for
top-20 and top-21 above, overflowed by 8,118 horizontal tracks before the
router's extra iterations (top-21: 15,726; top-20: 11,747), most of what
remains at the partitions' north edge. It also overflowed by 4,263 vertical
tracks, on eleven nets that it first took straight up over partitions 6 and 7,
in gcells where the report gives no vertical capacity. The stage's own
route runs the router's extra iterations; its log does not print the
router's final report, and the demand map of its guides has no tile over
its tracks.

After setup repair on the global routes, the two worst paths run from the
scan inputs of partitions 0 and 1, at the east end of the south edge, to
the partitions at the west end (review row C23): ``scan_in[1]`` into
``u_rail0`` at -162.5 ps through five buffers of 84 to 114 ps, and
``scan_in[3]`` into ``u_rail1`` at -127.1 ps. The worst path inside the
top, from ``u_match.relaunch_valid`` to ``u_match.issue_snapshot[0]``,
reads -60.9 ps. The detailed route was started on these figures, as for
top-20 (-131.2 ps), whose ECO passes brought the same scan path to -53.4 ps.

The placement stage's demand map (``make top-maps``) no longer shows the
regfile row crowded: the band's densest wiring now lies along the row's
lower edge, where every routing layer is open to it
(``runs/maps/top-21-place-demand.png``, ``runs/maps/top-22-place-demand.png``).
The same holds on the global route stage's guides
(``runs/maps/top-21-grt-demand.png``, ``runs/maps/top-22-grt-demand.png``).
Each map is drawn by ``flow/top/maps.tcl`` and ``flow/top/maps.py`` from the
stage's database, in tiles of ten gcells: the guides on M2 to M7 over the
tracks that the tile's layers hold, from white (none) through yellow to red
(all).

Not run at this landing
-----------------------

The detailed route (``5_3_route``, fourteen threads) started from the SRAM
clearance's database and was stopped in its first pass, since at its pace
it could not end before this landing: 90% of that pass with 39,974
violations after 21.6 minutes, where top-20's reached 90% with 36,702 after
11.8, and top-20's whole route took 59 minutes. It starts again from the
SRAM clearance's database. The ECO
and its passes, the final stage, the layout checks and every sign-off check
of top-22 have not run.
