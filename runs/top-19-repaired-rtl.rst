top-19: the top on the repaired RTL (not ended)
===============================================

top-19 is the top built from an empty build folder on this landing's RTL
(design review rows D1 to D7) and on rail-13's views, with the flow as
top-18 ran it and ``ECO_ROUTE_CLEAR`` empty (``make top-gds``, four threads,
fourteen for the routes). It had not ended at this landing.

Synthesis gives 59,604 cells, 8,702.5 um2 (the RTL at 1ba3d18, before the
fixes, gives 58,569 cells and 8,612.5 um2 in the same Yosys). Most of the difference is in
ABC's mapping; the fixes themselves add about 17 flops (two a bank and
``flush_hold``).

::

   placement (place_timing.txt)       core_clk +4.1 ps with ideal clocks, 0 failing
   placement global route             0 overflow, 1,072,635 um
   placed cells                        74,119
   clock stage, before repair         SS setup -384.8 ps (a scan link into the bank cluster, repaired), hold -96.0 ps
   clock stage (cts_slack.txt)        SS setup -89.4 ps, TNS -15,089 ps; hold +2.0 ps (SS), +2.1 ps (FF)
   core_clk tree                      517.2 to 596.9 ps at SS (mean 546.6), skew 79.6 ps; FF skew 61.9 ps
   cfg_clk tree                       mean 558.0 ps at SS against the plan's 550, skew 8.2 ps
   cells after the clock stage        79,932, SLVT 3.3%, 52% utilization

The clock stage's worst endpoints are partition 0's ``scan_in[1]`` in
``func`` (-89.4 ps, review row C23) and ``cmpl_ready`` into the completion
output register (-60.7 ps). ``cmpl_ready``'s path to the register's load
enable has the same logic as before the fixes; the new ``flush_hold``
register adds one load to it. top-17's clock stage read -59.9 ps and TNS
-8,486 ps. The global route, which repairs every endpoint, had started at
this landing.
