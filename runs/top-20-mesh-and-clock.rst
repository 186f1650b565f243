top-20: denser supply mesh and clock leaves at their registers
==============================================================

top-20 is the top built from an empty build folder on the RTL of 8237a34
and on rail-13's views, with three changes to the flow after top-19's
sign-off (``make top-gds``, four threads, fourteen for the routes). The
machine that held top-19's build folder was replaced, so the partition was
built again first (``make rail-final``, 45 minutes). Its final stage reads
as rail-13's did: setup +4.4 ps and hold +12.1 ps at SS, +51.8 ps and
+4.7 ps at FF.

Changes
-------

Supply mesh (review row C35). Sign-off read VSS drop at 2.55% on top-19,
at the die's top edge, where VSS's outermost bump row is 34.6 um in and
VDD's 14.6 um. Sign-off gives M8 and M9 the resistance a square of M7, so
the mesh that carries current from the edge rows to the bumps counts. The
mesh now has seven straps of each net a bump pitch, 1.84 um wide and
1.017 um apart (``TOP_MESH_STRAPS``, ``TOP_MESH_WIDTH_UM``), where it had
five of 2 um, 2 um apart: 64% of M8 and M9 against 50%. Every bump still
lands on a strap of its own net, and its 16 um pad now covers three M9
straps of its net, so the sources file holds 225 VDD and 168 VSS points
(150 and 112 before).

Clock leaves (review row C36). Sign-off read clock slew at TT up to
159.2 ps on 57 of top-19's 13,314 register clock pins. The tree builder
places the buffers of a gated subtree on the branch points of its own tree.
Where the gate's registers sit in a few distant groups, a leaf buffer can
stand far from its registers: on the trial clock stage below, a BUFx12f drove 11
registers within 20 um of each other from 73 um away. The band's leaves
also feed clock gates 250 to 496 um apart, and the leaf split counted only
registers. A leaf's loads now count its clock gates and buffers, and a
leaf buffer more than 25 um from the middle of its loads moves there
(``CTS_LEAF_REACH_UM``). Each SRAM's clock buffer is a BUFx16f (it was a
BUFx4). A new report, ``flow/top/clock_slew.tcl`` (``make
top-clock-slew``), reads every clock pin at TT alone, on the clock stage's
estimate or on the final extraction, and counts the registers' pins apart.

Shift stages (review row C33). The scan clock balance, the shift hold
repair before the route and the ECO's shift stage read the ICG-timed copies
of the sequential libraries, as the Vt stages, the hold and closing passes
and flat timing already did.

Trial on early views
--------------------

The mesh and the leaf rules were first judged on a trial top in a build
folder of its own, placed from the same netlist against the partition's early views
(``TOP_RAIL_VIEW_DIR=early_views``). The early IR run (``flow/top/ir.tcl``,
the SRAM powers of ``IR_MACRO_MW``) was repeated on the trial's placement
with the grid drawn again by the new script, and the clock stage was run
with the old and the new leaf rules on the same scan database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Before
     - After
   * - early IR drop, VDD and VSS
     - 1.64% and 2.19% (150 and 112 sources)
     - 1.22% and 1.47% (225 and 168 sources)
   * - register clock pins over 60 ps at TT, clock stage estimate
     - 32 of 13,314, worst 107.6 ps (``stage3_frag_idx[36]``)
     - none, worst 35.8 ps
   * - every clock pin over 60 ps at TT, clock stage estimate
     - 104 of 16,592 on 36 nets
     - 76 of 16,600 on 33 nets
   * - leaf nets split, leaf buffers moved
     - 28 split behind 35 buffers
     - 34 split behind 42 buffers, 50 moved
   * - hold buffers at the clock stage
     - 1,484
     - 1,402

The clock pins still over 60 ps on the estimate are inputs of trunk
buffers, of leaf copies fed over long wires, of the SRAM clock buffers, and
the partitions' ``rx_clk`` pins behind their clock muxes. Sign-off's clock
slew check counts the registers' pins alone (13,314 on top-19). The five
SRAMs of the match unit keep 70 to 94 ps at their clock pins: their pins
face the die's north edge, and the nearest rows lie 26 to 42 um away below
the macros, so the clock buffer's wire crosses the macro. On the
estimate, the branches' mean depths below their taps moved by at most 3 ps,
but band sector 3's, which fell from 327.4 to 312.5 ps. Band sector 2's
spread narrowed from 57.4 to 39.3 ps and sector 3's from 38.8 to 29.0 ps;
sector 5's widened from 27.9 to 31.8 ps.

The build
---------

::

   synthesis                          59,604 cells, 8,702.5 um2 (as top-19)
   placement (place_timing.txt)       core_clk +7.5 ps with ideal clocks, 0 failing; 74,131 cells
   placement global route             0 overflow, 1,084,522 um
   early IR on the placement          VDD 1.19%, VSS 1.47% (top-15, old mesh: 1.64% and 2.19%)
   clock stage                        36 leaf nets split behind 47 buffers, 54 leaf buffers moved
   clock stage (cts_slack.txt)        SS setup -83.5 ps, TNS -10,012 ps; hold +3.6 ps (SS), +3.0 ps (FF)
   core_clk tree                      517.2 to 599.1 ps at SS (mean 546.8), skew 81.9 ps; FF skew 70.3 ps
   SRAM clock pins                    38 on 21 buffers, worst 29.2 ps from plan
   clock slew at TT, estimate         0 of 13,314 register clock pins over 60 ps, worst 42.9 ps
   global route, before repair        SS -168.7 ps, TNS -38,873 ps; FF +31.5 ps; hold -17.7 / -41.1 ps
   global route (grt_slack.txt)       SS -131.2 ps, TNS -3,130 ps, hold +10.2 ps; FF +20.0 ps, hold -12.2 ps
   hold buffers at global route       2,368; 94 endpoints left for want of setup room
   cells after global route           82,597, SLVT 6.2%
   shift hold (grt_shift_slack.txt)   2,776 buffers at endpoints; +16.1 ps (SS), +8.7 ps (FF)
   detailed route                     13 passes, 3,515 s on 14 threads, 1 violation (M3), peak 31.8 GB
   wire length, vias                  1,067,640 um, 1,124,019
   ECO, functional (extraction)       SS -131.3 ps, TNS -14.7 ns, hold -7.3 ps (SS), -16.1 ps (FF), 35 slew pins
   ECO, functional, after repair      SS -53.4 ps, TNS -199 ps over 64 endpoints (u_rail0/scan_in[1]); hold +5.9 / +5.6 ps;
                                      123 new cells, 51 resized or moved, 360 nets changed; 8 slew pins left
   ECO, shift                         rx_clk pins within 50.1 ps (SS) and 23.9 ps (FF) of their core_clk pins;
                                      hold -43.3 ps (SS), -18.8 ps (FF) mended to +5.0 / +5.1 ps with 115 buffers

top-19's clock stage read -89.4 ps and TNS -15,089 ps, and its tree 517.2
to 596.9 ps (skew 79.6 ps). Its global route read -190.0 ps and TNS
-4,345 ps at SS after repair, with 1,853 hold buffers, and its detailed
route ended with 23 violations after 53 minutes.

The shift hold repair before the route now times the registers behind
clock gates, which it did not see before (review row C33), and it added
2,776 buffers, where top-14's added 320 (the first round buffered 1,680
endpoints, from a worst hold of -17.2 ps at SS and -39.8 ps at FF on
placement estimates, against its 15 ps margin). Of its buffers, 1,106 stand
on the registers' D pins, whose kit hold check holds in shift too (one of
the three hold arcs of SDFHx1's D pin has no condition on SE), 803 on scan
inputs, 627 in front of other buffers and 166 on output ports. That session
times shift alone, so the buffers on D pins lengthen functional paths that
it cannot see. On the route's extraction the ECO's functional stage read
TNS -14.7 ns at SS, where top-19's read -10.7 ns, and its repair left
-53.4 ps at partition 0's ``scan_in[1]`` (review row C23), where top-19's
left -6.1 ps. How much of the difference the D-pin buffers cause was not
measured.

ECO route and the end of top-20
-------------------------------

The ECO's route of every net (``5_4_eco``) ended after 3,188 s on fourteen
threads (peak 31.7 GB) with one violation, on ``net20519``, a 9-pin net
from a BUFx3 into eight OA222 and OA33 gates of the bank cluster's
multiplexers; 1,068,004 um of wire and 1,125,606 vias. ``eco_check`` found
no open net.

``eco_open`` then laid ``net20519`` again alone. Its first attempt stopped
after eight minutes with DRT-1231, a pin without an access point, on the D
pin of a match-unit register on another net (``u_match.u_sets.rows[2236]``),
which the stage did not handle. It now clears the wires of the nets that
such a stop names and routes again (``flow/top/eco_open.tcl``). The second
attempt ended with nine violations, all between ``net20519`` and five
neighbours at or near its own pins (five shorts on M3, M4 and M6, and four
end-of-line misses on M2), after 60 passes that left them unchanged.

A trial version of the stage then laid again every signal net in or within
2 um of those violations, 624 nets, in two further routes. Each converged
from about 140 violations to the same nine, in about 20 minutes, so the
trial was taken out of the flow again. The Vt stages' functional session
on that database read setup at -76.0 ps at SS (TNS -1,245 ps) and left
-76.0 ps (TNS -82 ps) after 208 swaps, with four endpoints that had no cell
left to swap.

The RTL then changed for review row D8 (``rtl/top/rmu_bank.sv``), and the
top is laid out again from synthesis as top-21, so top-20 was stopped here.
Its Vt stages, hold and closing passes, final stage and sign-off were not
run. Sign-off's ir and clocks were never run on top-20, so the two fixes it
carries are judged on top-21.
