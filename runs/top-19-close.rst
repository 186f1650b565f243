top-19: closing pass for slew and setup
=======================================

This record continues ``runs/top-19-vt-eco.rst``. The database is top-19's
after its Vt stages and hold pass (``5_4_eco_vt_open.odb``); the pass below
runs after it and before fill (``flow/top.mk``, four threads, fourteen for
the route). Its reports are in ``build/rmu_top/reports/close_pass``.

Sign-off checks that had not reported on top-19
-----------------------------------------------

The whole run ``build/signoff_top19f`` had not reached routing, clocks and
ir when the last record was written. They were run alone on the same
database (``signoff run signoff/rmu_top.toml --only routing,clocks,ir``,
``build/signoff_top19_rest``, twelve cores, 2 h 10 min):

::

   PASS  routing      5 of 5: 0 rule violations, 0 of 79,538 signal nets open, 0 shorts (7,794 s)
   OPEN  clocks       11 of 13: port skew within its limits in both modes at SS, TT and FF
                      (core_clk 44.7 ps at FF against 50); slew/func/TT and slew/shift/TT fail:
                      159.18 ps against 60 at u_bank_cluster.stage4_fields[40]/CLK, 57 of 13,314 pins over
   OPEN  ir           drop/VDD 2.22% (limit 2.5) passes; drop/VSS 2.55% fails,
                      17.9 mV at grt_hold_45329837 (266.1, 186.3 um)

The routing check had never reported on the top before. Its raw reports
per strip hold markers (4, 30, 70 and 10 in the first four strips); its
verdict counts no rule violation, and its help says that it leaves out the
false markers that a bare ``drt::check_drc`` reports at its tiles' edges.

The clock slew misses sit on the clock tree's leaves and on the SRAMs'
clock buffers. A session with the typical corner alone on the first closing pass's final
database, which changed no clock net (``get_property slew_max`` on every
input pin of a clock net), read
over 55 ps on, among others: the leaf net of the bank cluster's gated
``stage4_fields`` registers (a BUFx12f driving 5 registers, 47 ps of wire
delay to the worst, 159.4 ps of slew), the root nets of several gated
subtrees (a BUFx12f with 16 loads, every one over, up to 122.8 ps), and the 21 SRAM clock buffers (BUFx4, 60.7 to 129.7 ps at the
SRAMs' clock pins). A stronger driver cannot mend a long leaf wire, and a
buffer on a clock leaf changes the arrival of the registers behind it; the
tree builder's clustering and the SRAM clock buffers change at the top's
next full build. The flow had no clock slew check at TT: in the closing
pass's session, ``set_max_transition -clock_path`` on every clock gave no
violator where ``get_property slew_max`` read 159 ps, so that step was taken
out again.

The VSS miss is at the die's top edge. The bump rows alternate between the
supplies every 20 um from 14.6 um, so on the 189.3 um die VDD has five rows,
the outermost 14.6 um from the top and bottom edges, and VSS four, the
outermost 34.6 um from them (``signoff/rmu_top.sources.toml``, written by
``flow/top/pdn.tcl``).

Closing pass
------------

``flow/top/eco_slack.tcl`` writes the shift mode's hold slack of every input
pin, one corner a session (103 to 107 s each; worst 1.2 ps at SS, 12.3 ps
at TT, 5.1 ps at FF), after an extraction of the hold pass's database
(``5_4_close_input.spef``, 57 s). ``flow/top/eco_close.tcl`` then loads the
functional mode at SS, TT and FF together (review row C34). The pass ran
twice; the second adds step 3 and two more drive steps for slew, after the
first's sign-off:

::

   before                             setup -19.2 ps (SS), TNS -33.0 ps; hold +14.5 ps (SS), +12.3 ps (TT), +4.6 ps (FF)
                                      53 pins over the 0.32 ns slew limit, on 7 nets
   1. slew                            6 drivers stronger, each two steps past the first that meets the limit:
                                      SDFHx1 -> SDFHx2 SLVT, 2 BUFx5 -> BUFx10 SLVT, 2 BUFx3 -> BUFx4 SLVT,
                                      BUFx10 -> BUFx12 SLVT (the first pass: one step, in the drivers' own flavour);
                                      a BUFx10 SLVT with 36 loads, which no stronger driver helps, gets a BUFx12f
                                      SLVT at the centre of its 20 loads over the limit; 0 pins over
   2. setup, hold buffers             21 endpoints under 5 ps; 5 mended by taking out 6 hold buffers of the shift
                                      mode, 4 SLVT BUFx2 added on other inputs of the gates ahead of them; 16 kept
                                      (u_cmpl.out_held, -1.8 to +4.8 ps, no hold buffer on their paths)
   3. setup, stronger drivers         out_held[33]: -1.8 -> +9.0 ps, the BUFx4f SLVT with 49 loads -> BUFx6f SLVT
   after                              setup +5.1 ps (SS), hold unchanged; 0 pins over the slew limit
   changed                            5 new cells, 7 resized; 31 nets routed again (the first pass: 6 resized, 29 nets)

``second[57]``: its AO21 gate's first input (``post_valid``) carries the
setup path, and its second (``post_data[31]``) the shift hold path at FF
(14.0 ps). Two buffers out (35.4 ps at SS, 19.7 ps at FF) took setup from
-19.2 ps to +16.6 ps, and two SLVT buffers on the second input give its
hold back. ``second[54]`` lost one buffer: -12.1 ps to +5.5 ps.

``repair_design`` was tried first for slew: it judges the nets that it
changes on placement estimates, which read them faster than their
extraction does, and it changed 12 nets and left all 53 pins over.
``insert_buffer`` stopped the session with EST-0104 (inconsistent
parasitics state) and ``remove_buffers`` refused the first and last buffer
of a run (RSZ-0097), so the stage makes and takes out its buffers through
the database. A trial of the second pass with the data paths held 5% under
the slew limit added nine more centre buffers on estimated wires, one of
which put a partition input 125 ps behind; that margin was dropped for the
two extra drive steps. The same trial reused the name ``before`` at the
script's top level, where ``flow/top/eco_common.tcl`` keeps every cell's
footprint, so that every cell read as changed and the saved database had
every wire destroyed; it was rebuilt before anything read it.

First pass: route, final stage and sign-off
-------------------------------------------

The route of its 29 nets among the kept wires (``ECO_ROUTE_FULL`` = 0) ended
with no violation (305, 19, 10, 1, 1, 0 over its passes; 1,203 s on
fourteen threads, 29.8 GB at the peak). ``eco_check`` found no open net,
and ``eco_open`` had nothing to route. Its final stage read setup -1.4 ps at
SS (TNS -1.4 ps, 1 endpoint; before the pass -18.8 ps, -31.8 ps, 3), +135.9
ps at FF, hold +14.5 ps (SS) and +4.6 ps (FF), core_clk 513.6 to 620.1 ps at
SS (106.5 ps of skew, unchanged), utilization 52%.

A whole sign-off run on that database (``build/signoff_top19c``, twelve
cores) was stopped after 70 minutes, to free memory for the second pass's
route; what had reported:

::

   PASS  lock, size, design, equiv, structure, placement, bench, coverage, lvs (7 of 7),
         gatesim, crossings, mutants, drc, rtl, corners, power
   OPEN  slack        41 of 42: setup/func/SS -2.5 ps, 1 of 30,403 endpoints
                      (cmpl_ready into u_cmpl.out_held[33], through a BUFx4f SLVT with 49 loads);
                      every hold check passes; post_valid's endpoints pass
   OPEN  electrical   11 of 13: slew 3 pins over at FF, in both modes, worst _082311_/A1 0.3208 ns
                      against 0.32 (pins that were over before the pass, and that the flow then read
                      under the limit); SS and TT pass

Second pass: route, final stage and checks
------------------------------------------

The route of its 31 nets ended with no violation (353, 19, 10, 1, 1, 0
over its passes; 1,187 s on fourteen threads, 29.7 GB at the peak);
``eco_check`` found no open net, and ``eco_open`` had nothing to route.

::

   setup, SS                          +5.5 ps, TNS 0 (before the pass: -18.8 ps, -31.8 ps, 3 endpoints)
   setup, FF                          +135.9 ps
   hold, func                         +14.5 ps (SS), +4.6 ps (FF)
   core_clk at the top's registers    620.1 ps at the latest, 117.6 ps of skew at SS (make top-layout-checks; unchanged)
   trunk taps                         22 of 24 within 20 ps; banks 23.3 ps and band 27.6 ps off at FF (unchanged)
   regional gates                     banks 325.9 ps (SS), match 307.8 ps (unchanged)
   cells, utilization                 75,431 of the top's own (SLVT 6,526, 8.65%; 5.12% of both levels'); 51.9%

Second pass: sign-off
---------------------

``signoff run signoff/rmu_top.toml --only`` every check but bench, coverage
and mutants, whose RTL is unchanged (``build/signoff_top19d``, twelve
cores), reported by this record:

::

   PASS  lock, size, structure, design, equiv, grid, gatesim, rtl, drc (3 of 3), crossings,
         placement, lvs (7 of 7), power, parasitics, corners
   FAIL  slack        42 of 43: every setup and hold item passes; the one fail is the pending row
                      rmu_top:slack:setup/func/SS, under which nothing fails now
   FAIL  electrical   13 of 14: every slew, capacitance and port item passes; the one fail is the
                      pending row rmu_top:electrical, under which nothing fails now

Worst slack from its reports: setup +4.4 ps (func SS, ``post_valid`` into
``u_match.u_post_buffer.second[13]``), +89.7 ps (TT), +135.0 ps (FF) in the functional mode; hold
+14.5 ps, +12.3 ps and +4.6 ps in the functional mode at SS, TT and FF, and
+1.2 ps, +12.3 ps and +5.1 ps in shift. Both pending rows are removed.
routing, clocks, ir, sdc, constrained and exceptions had not reported.

On the final database (``make top-layout-checks``, ``make flat-timing``,
``make idle-power``, ``make top-scan-test``): chains 16 and 17 (13,169 and
141 flops) shift with no mismatch (1,059 s); flat timing reads the same figures as after the hold
pass (func SS setup +5.8 ps, hold +7.3 ps; func FF hold -1.1 ps; shift hold
-102.9 ps at SS and -37.0 ps at FF inside the partitions), and idle power
is 14.64% (8.603 of 58.768 mW).

``eco_finish`` (``flow/top/eco_common.tcl``) counts the nets that a stage
names beside its changed cells as "only for router violations", its first
use; here they are the five nets that taking out buffers joined.

Clock slew at TT, by net
------------------------

A session with the typical corner alone on the final database read the
slew at every register and SRAM clock pin (``get_property slew_max``):
95 such pins over 60 ps on 30 nets, against sign-off's 57 of 13,314 pins.
Each net's driver was then tried one size and two sizes stronger in the
same session (the nets keep their extracted parasitics):

::

   21 SRAM clock buffers (BUFx4)      BUFx16f brings 18 under 60 ps; sram_clock_1 to _3 stay at 74 to 93 ps
   9 nets of gated subtrees (BUFx12f) BUFx16f or BUFx24 brings 2 under 60 ps; 7 stay at 64 to 157 ps
                                      (clknet_3_7__leaf__055051_: 159 ps, 157 ps with a BUFx16f)

On the gated subtrees the wire, not the driver, sets the slew: their far
registers need a buffer of their own near them, which moves their clock
arrival. That and the SRAM clock buffers' size are left to the next
change of the top's clock tree.
