top-21: the top on the RTL with the header repair
=================================================

top-21 is the top laid out from synthesis on the RTL of a8d7b8c, where a
header whose ``frag_last`` differs from its slot's starts the match search
(review row D8). The partition's RTL did not change, so rail-13's views
serve. The flow is top-20's (``make top-gds``, four threads), built in a
folder of its own from a copy of rail-13's build, while top-20's ECO stages
ran beside it.

Synthesis gives 59,153 cells and 8,654.3 um2 (top-20: 59,604 and 8,702.5).
Placement met timing with ideal clocks (+6.8 ps), but its global route
estimate read -130.4 ps at SS, where top-20's read -79.0 ps, and its wire
was 4% longer (1,130,311 um, no overflow). The worst path there runs inside
bank 6, from ``s4_word`` to ``s5_errors``, through three buffered nets of
about 167 ps of wire each.

The build so far
----------------

::

   synthesis                          59,153 cells, 8,654.3 um2
   placement (place_timing.txt)       core_clk +6.8 ps with ideal clocks; 74,345 cells, SLVT 1.0%
   placement global route             0 overflow, 1,130,311 um; core_clk -130.4 ps, TNS -15,642 ps
   scan                               chains 16 and 17, 13,169 and 141 flops (as top-20)
   clock stage                        453 clock gates at the middle of their registers, 25 leaf nets
                                      split behind 30 buffers, 45 leaf buffers moved (2,466 s)
   clock stage (cts_slack.txt)        SS setup -69.6 ps, TNS -13,719 ps; hold +4.0 ps (SS), -2.6 ps (FF)
   core_clk tree                      509.7 to 608.0 ps at SS (mean 543.3), skew 98.3 ps; FF skew 57.9 ps
   trunk taps, placed                 within 15.0 ps of plan at SS; band -21.8 ps and banks -17.0 ps at FF
   clock slew at TT, estimate         0 of 13,314 register clock pins over 60 ps, worst 47.4 ps
   global route, before repair        SS -991.2 ps, TNS -189,059 ps; FF -354.1 ps; hold -78.9 / -91.6 ps
   global route, after slew repair    1,052 buffers on 510 nets (top-20: 214 on 142); SS -473.8 ps, 1,527 endpoints
   global route (grt_slack.txt)       SS -226.8 ps, TNS -13,239 ps, hold -2.3 ps; FF -36.3 ps, hold -23.9 ps
                                      (top-20: SS -131.2 ps, TNS -3,130 ps, hold +10.2 ps; FF +20.0 ps, hold -12.2 ps)
   hold buffers at global route       1,345 endpoints in three rounds; 104 left for want of setup room
   cells after global route           82,423, SLVT 6.1% (top-20: 82,597, 6.2%)
   shift hold (grt_shift_slack.txt)   2,869 buffers at endpoints; +17.4 ps (SS), -2.5 ps (FF) (top-20: 2,776, +16.1 / +8.7 ps)
   SRAM clearance                     1,980 cells moved out of the SRAMs' halo

The clock stage's figures are close to top-20's. Its latest register stands
at 608.0 ps, 8.9 ps later than top-20's, and over the plan's 600.

The global route estimate is far worse than top-20's (-168.7 ps before
repair). A session that repeats the stage's first steps on the clock
stage's database (global route, parasitics from it, the port budgets read
again) shows the cause on the worst path, from the band's
``lane_losses[14]`` register into ``stage2_fields[20]``: three nets of 46
to 52 fF, each driven across the band, add 337 ps, 550 ps and 491 ps of
wire and slew. On the clock stage's database those three nets span 28 to
32 um between their pins (bounding boxes within x = 224 to 262 um and y =
93 to 108 um), so their 46 to 52 fF come from the global routes, which
take them far around that part of the band. top-20's last route violations
sat about 15 um above it (x = 238 to 264 um, y = 121 to 128 um).

A second session repeated the global route on the clock stage's database
with the stage's layer adjustments and listed those nets' guides. It read
no constraints, so the clock nets were routed as signal nets. The router
needed 26 or more of its extra iterations to remove overflow (the global
route of top-21's placement needed 11, and top-20's 8), and then reported
none, with 1,317,473 um of wire. It removes overflow by detours: the 2-pin net
from the OA222 gate at x = 261.0 um to the OA211 gate at x = 232.5 um, 28 um
apart at y = 93.5 um, has 53 guide boxes over 307.8 um, on M2 and M3 with a
few on M4, reaching down to y = 10.3 um between the partitions. Slew repair
buffered 510 nets and left setup at -473.8 ps over 1,527 endpoints; setup
repair then reached -226.8 ps (TNS -13.2 ns), far from top-20's -131.2 ps.

Not run at this landing
-----------------------

The build was stopped at the start of the detailed route, with
``5_2_clearance.odb`` saved, since the global route left setup far from
met. The detailed route, the ECO and its passes, the final stage, the
layout checks and every sign-off check of top-21 had not run. The
congestion map of that part of the band was not drawn, and what crowds its
lower layers there (cells, the regfiles' blockages or the grid) was not
measured. The stage's own log does not print the router's congestion
report.
