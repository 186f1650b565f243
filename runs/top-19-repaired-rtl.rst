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
