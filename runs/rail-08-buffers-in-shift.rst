rail-08: shift hold repair with buffers only
===========================================

rail-08 is rail-07 with the ``shift`` hold repair back on buffers only
(``flow/common/hold_shift.tcl``), rebuilt from its global route on eight
threads (``make rail-final NUM_THREADS=8``). The global route was run again
because its script changed (the top's options, which the partition does not
set); its figures equal rail-07's.

Stage figures (flow reports, ps)::

   clock stage    (cts_slack.txt)        SS setup +2.2, hold +5.8; FF hold +3.6; 590 hold cells (HB4xp67), 137 endpoints
   global route   (grt_slack.txt)        SS setup -1.1, hold +10.4; FF hold +10.0; 99 hold buffers
   shift repair   (grt_shift_slack.txt)  SS hold +36.4, FF +15.1; 33 hold buffers (BUFx2)
   detailed route                         5,319 / 644 / 362 / 15 / 1 / 1 / 0 violations (32 min, CPU shared with the top)
   hold ECO       3 register inputs buffered; 5,340 / 658 / 309 / 12 / 1 / 0 violations (1,749 s)
   final          (final_slack.txt)       SS setup +2.3, hold +13.0; FF setup +50.8, hold +7.1

The two ``core_clk`` inputs that missed by 82 ps in rail-07 now meet setup.
Cells without fill and taps: 12,417 (689 ``HB`` delay cells), against
12,200 in rail-06.

Layout checks (``make rail-layout-checks``, routed database and its SPEF)::

   PASS core_clk_insertion 338.2 600
   PASS core_clk_skew 41.7 80
   PASS rx_clk_insertion 310.8 600
   PASS rx_clk_skew 24.3 80
   PASS utilisation 58.4 56..60
   PASS slvt_share 2.56 28

``make rail-scan-test`` on the routed netlist: ``PASS: 2 chains shift with
no mismatch``.

Sign-off
--------

``signoff run signoff/rmu_rail.toml`` on this database ended::

   SIGNOFF FAIL rmu_rail (not signed off): 26 passed; failed: sdc; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   FAIL  sdc  20 of 21 items passed
     fail input_delay/func: desc_data[0], desc_data[100], desc_data[101] and 109 more: [-0.2951, 0.8549] ns
          against the mean clock arrival at SS (min at most 0, max at least 1.15)

Every other check passed, drc, lvs, crossings, ir, equiv, gatesim and
mutants among them. Its slack items::

   setup/func/SS   +2.5 ps  cfg_stat_clear to stat_clear$_SDFF_PN0_/D
   hold/func/FF    +7.1 ps  u_lookup.entry_lookup[368] to entry_lookup[641]/SI
   hold/shift/FF   +2.8 ps  u_place_fifo.read_gray[1] to u_read_sync.meta[1]/D
   setup/shift/SS  +4.1 ns

Diagnosis of the ``sdc`` miss: the flow's own ``write_sdc`` of the
constraints as read shows both delays of ``desc_data[0]`` without a
reference pin::

   set_input_delay 0.0000 -clock [get_clocks {rx_clk}] -min -add_delay [get_ports {desc_data[0]}]
   set_input_delay 1150.0000 -clock [get_clocks {rx_clk}] -max -add_delay [get_ports {desc_data[0]}]

OpenSTA keeps one reference pin for a port's ``-min`` and ``-max``, so
moving the ``-min`` to the pin moved the ``-max`` with it, and the
descriptor's 1,150 ps counted from ``rx_clk`` at the pin, 295 ps earlier
than the budget allows. So rail-08 met setup on those inputs against a
budget 295 ps looser than the specification's.

Fix: both delays count from the pin, and the ``-max`` adds the mean arrival
(``mean_clock_arrival``, the slow corner's where several are loaded) and
1 ps against rounding. On rail-08's database the constraints so read give
``-max 1446.1`` and ``-min 0``. That version has not been through the flow;
the miss stands in ``signoff/pending`` until it has.
