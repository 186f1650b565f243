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

The first sign-off run on this database failed ``routing`` on 445 M4 and 39
M5 min-area rules (``note: no wire has a patch: extract_parasitics drops
them``). The hold ECO had nothing to buffer, but it had extracted the routed
database and saved it, which drops the detailed router's min-area patches;
rail-06 and rail-08 routed again after their ECO and so kept them. The ECO
now passes the routed database on unchanged when it has nothing to buffer
(``flow/common/hold_eco.tcl``). The stages after it were run again, and
``signoff run signoff/rmu_rail.toml --record`` ended::

   SIGNOFF PASS rmu_rail: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   setup/func/SS   +19.9 ps  rsp_valid to rsp_valid_in$_SDFF_PN0_/D
   hold/func/FF    +6.7 ps   u_hold.entry_payload_ref[52] to u_hold.entry_frag_idx[69]
   hold/shift/SS   +3.2 ps   scan_in[1] to u_desc_check.seq_expected[5]/SI
   drop/VDD 0.19486 %, drop/VSS 0.20386 %

Its figures are in ``runs/signoff.csv``.
