top-07: the top on early partition views, the new grid and the new trunk
========================================================================

The top was built from a clean build folder against the partition's early
views (``make rail-early-views``: rail-06's global route with built trees,
SS and FF each in a session of its own, and the stub's outline and pins), so
it ran while rail-06 was detail-routed. It carried the new power grid and
the reworked clock stage. It was stopped at global routing on a pin-access
error; its findings went into top-08.

Build folder
------------

The first top stage after the stub re-synthesised the partition: the stub's
rule asks for the partition's floorplan, and make passes a target's
variables on to its prerequisites, so the partition's synthesis stamp got
the top's ``SYNTH_BLACKBOXES`` (``rmu_rail fakeregfile_128x64 ...``)::

   1_synth.stamp: inputs changed
   yosys synth.tcl > build/rmu_rail/logs/1_synth.log

Every pattern variable of the top is now ``private``. The partition's
synthesis to power grid was run again and came out byte-identical to the
first run (``2_3_pdn.odb`` sha256 ``914dcb55...``), so nothing after it
was redone.

Placement and early IR
----------------------

::

   die 588.65 x 189.27 um
   partitions 8 x 58.81 x 79.38 um, channels 7.99 um, strip 9.99 um, band 97.74 um
   top cells 58295, 9545.2 um2; SRAMs 7537.4 um2; hold buffers 2742
   global placement 972 s on 6 threads; chains 16 and 17: 13,152 and 141 flops

``make top-ir`` on this placement, with the bumps 6 um from the die edge and
M8/M9 straps every 8 um per net::

   net    drop_pct  drop_mv  sources
   VDD        1.73     12.1       75
   VSS        2.41     16.9       56

against 9.8% and 9.9% on the old grid (top-05), and the top's 2.5% share.

``make top-scan-test`` on the scan stage's netlist (``3_3_scan.v``) passed
both chains (256 and 13,267 bits compared, 1,252 s), and
``make top-scan-selftest`` caught the looped flop of chain 16 at cycle
13,154.

Clock stage
-----------

Tap latencies at SS and FF (placement parasitics, after tap padding;
``cts_taps.txt``), plan 200 and 130 ps::

   rail0-3  241.0-241.2 SS  141.8-142.0 FF
   rail4-5  274.9-275.0 SS  162.1-162.2 FF
   rail6-7  285.2-285.3 SS  171.3 FF
   banks    267.2 SS        171.8 FF
   match    268.3 SS        171.9 FF
   band     205.1 SS        115.3 FF
   east     266.1 SS        163.9 FF

The east half's taps came out 34 to 44 ps later than the west half's: the
east hub also drove the run to the east tap. The top's own core sinks
(13,154) read 539.6 to 643.4 ps at SS (103.9 ps of skew) and 327.9 to
412.6 ps at FF; ``cfg_clk`` 645.5 to 672.2 ps. The deepest branch below a
tap was band sector 5, 432.6 ps against 340. The 38 SRAM clock pins ended
at most 65 ps from their plan.

Setup repair made no visible pass in 40 minutes::

          0* | ... | -259.582 |  -155747.3 |   -58581.2 |   1285 | _98338_/ENA

A stack sample showed ``repairSetup_Legacy`` in ``Search::findRequireds``:
every pass timed the whole design again. The worst endpoint is a clock
gate's enable fed from the ``cmpl_ready`` port (500 ps port budget, five
gates, 121 ps setup of the gate), which no sizing mends, and the others are
mostly clock-gate enables whose gates' clocks stand 170 to 200 ps ahead of
the registers below them. Moving the early-branch delay buffers from after
the gate to in front of its clock pin changed the count by one (1,284).
The repair is now bounded (``-repair_tns 5 -skip_last_gasp
-skip_gate_cloning -max_iterations 10``); with ``set_dont_touch`` on the
clock gates instead, ``repair_design`` stopped on RSZ-3006, since it could
not buffer a gate's enable. The bounded run::

   final | 0 | 1571 | 21 | 0 | 1 | +0.0% | -178.022 | -146960.8 | -15580.1 | 580 | _98338_/ENA
   [INFO RSZ-0046] Found 3065 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16710 hold buffers.

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -173.4     -14205.6          5.8
   FF             56.6          0.0          1.5

12,587 of the 16,710 hold buffers stand in the partition row. The worst hold
miss before repair was ``u_rail0/desc_data[85]`` at -230.8 ps: the
specification gives the descriptor inputs a minimum input delay of 0 at the
top's pins, and the partition's capture registers see ``rx_clk`` about
310 ps down its tree, while the partition's own constraints count the same
0 from its registers' mean clock arrival. So the partition's view asks the
top for about 300 ps of data delay on each descriptor bit, which the top
pays in buffers. This stands open: the partition's constraints should take
the minimum input delay from the pin, so that the partition delays its own
inputs next to its capture registers, or its capture registers need a
shallow branch of the tree.

Global route
------------

::

   [ERROR DRT-0073] No access point for u_rail0/cfg_seq_check_en (rmu_rail).
   ... (rails 1, 2 and 3 likewise)
   Error: global_route.tcl, 21 DRT-0073

The partitions stood at x = 1.08 + k x 0.054 um, on the sites but not on
the top's M5 tracks (pitch 0.048 um, offset 0.012 in both levels): rails 0
to 3 were half a pitch off, so each of their M5 pins lay between two of the
top's tracks. ``flow/top/floorplan.tcl`` now puts every partition on both
grids (x a multiple of 0.432 um from the first such point in the core),
which moves them by up to 0.22 um and leaves channels of 7.72 to 8.15 um.
The east tap now has a run of its own from the root. Both went into top-08.
