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
sat about 15 um above it (x = 238 to 264 um, y = 121 to 128 um). Slew repair buffered 510 nets and left setup at -473.8 ps over 1,527
endpoints, and setup repair had started when this record was written.

Not run at this landing
-----------------------

The global route's setup and hold repair had not ended, and the stages
after it (the scan clock and shift hold stages, the detailed route, the ECO
and its passes, the final stage, the layout checks and every sign-off check
of top-21) had not run. The global route's congestion map of that region
was not read: the stage's log does not print the router's congestion
report.
