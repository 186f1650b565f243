rail-09: descriptor inputs' maximum delay after the mean arrival
================================================================

rail-09 is rail-08 with the descriptor inputs' ``-max`` counted so that it
stays 1,150 ps after the registers' mean ``rx_clk`` arrival while the
``-min`` counts from the pin (``constraints/rmu_rail.func.sdc``; cause in
``rail-08-buffers-in-shift.rst``). The constraints change every stage from
global placement on, so the partition was built again from there on eight
threads (``make rail-final NUM_THREADS=8``, with the top's detailed route
sharing the machine).

Stage figures (flow reports, ps)::

   clock stage    (cts_slack.txt)        SS setup +3.3, hold +0.5; FF hold +1.7; 603 hold cells
   global route   (grt_slack.txt)        SS setup -8.6, hold +1.7; FF hold +10.1; 107 hold buffers
   shift repair   (grt_shift_slack.txt)  SS hold +25.6, FF +15.0; 22 hold buffers
   detailed route                         5,335 / 594 / 343 / 7 / 1 / 1 / 0 violations (25.7 min)
   hold ECO       eco: 0 register inputs under 0 ps of hold, 0 to buffer
   final          (final_slack.txt)       SS setup +0.6, hold +8.4; FF setup +52.3, hold +6.7

Cells without fill and taps: 12,452, 710 of them ``HB`` delay cells.

Layout checks (``make rail-layout-checks``, routed database and its SPEF)::

   PASS core_clk_insertion 339.8 600
   PASS core_clk_skew 38.2 80
   PASS rx_clk_insertion 309.8 600
   PASS rx_clk_skew 22.5 80
   PASS utilisation 58.5 56..60
   PASS slvt_share 2.59 28

``make rail-scan-test`` on the routed netlist: ``PASS: 2 chains shift with
no mismatch``.

Sign-off
--------

RAIL09_SIGNOFF
