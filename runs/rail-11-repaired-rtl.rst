rail-11 to rail-13: the partition on the repaired RTL
=====================================================

The partition's RTL changed for design review rows D1, D5 and D6 (placement
order, ``desc_ready`` at a core reset, replay batches) and for the
``flush_hold`` input that row D4 needs, registered at its pin like the other
north-edge inputs. It was built again from an empty build folder on this
machine with ``make rail-final`` (four threads, eight for the routes).

rail-11: the outline followed synthesis
---------------------------------------

Synthesis gave 11,301 cells (rail-10: 10,986) and 1,990.0 um2 (1,946.6). The
floorplan stage sized the core from each synthesis, 1.30 times its area at
58%, so the outline grew with the RTL::

   synthesized area 1990.0 um2, core 57.294 x 78.300 um (4486.1 um2), die 59.454 x 80.460 um

The build itself closed (route 0 violations in 1,423 s, final SS setup
+2.5 ps, FF hold +3.8 ps), and the whole sign-off run passed 26 checks but
failed the specification's outline::

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 4783.7 (at most 4670)

The outline was fixed at RTL freeze and the top's floorplan is built on it,
so the floorplan stage now takes the frozen core, 56.646 x 77.220 um (die
58.806 x 79.380 um, 4,668.0 um2), and reports the synthesized area against it
(``flow/rail/floorplan.tcl``, ``FLOOR_CORE_WIDTH`` and ``FLOOR_CORE_HEIGHT``
in ``flow/rail.mk``).

rail-12: the frozen outline
---------------------------

::

   synthesized area 1990.0 um2, 45.5% of core 56.646 x 77.220 um (4374.2 um2), die 58.806 x 79.380 um

   global route   (grt_slack.txt)    SS setup -8.4, TNS -101.4; FF hold +10.1
   detailed route                    0 violations (1,420 s)
   hold ECO                          3 hold buffers, routed to 0 violations
   final          (final_slack.txt)  SS setup -3.0 (3 endpoints), hold +10.6; FF hold +4.1

Utilization after the route is 59% (2,598 um2). Every failing endpoint is a
counter output against its 150 ps port budget::

   353.8  clock network delay (propagated)     u_counters.stat_seq_errors[9]/CLK
    72.5  SDFHx2_ASAP7_75t_L QN
    15.8  INVx1_ASAP7_75t_SL
    23.8  BUFx3_ASAP7_75t_SL (port buffer)
   343.6  clock network delay at the mean, 30.0 uncertainty, 850.0 output external delay
    -3.0  slack (VIOLATED)

The register stands 10.2 ps after the clock's mean and the path has no logic
to repair; rail-10 met the same kind of path by 0.2 ps. The port-register
placement now gives output registers the SLVT double-drive scan flop
(``SDFHx2_ASAP7_75t_SL``, ``flow/common/port_registers.tcl``) instead of the
LVT one. rail-12's sign-off run was stopped, since the layout was to be
built again.

rail-13: SLVT output registers
------------------------------

Built again from global placement.

::

   clock stage    (cts_slack.txt)    SS setup +0.6, hold +10.5; FF hold +4.1
   global route   (grt_slack.txt)    SS setup +5.5; FF hold +10.0
   detailed route                    0 violations (1,515 s)
   hold ECO                          eco: 0 register inputs under 0 ps of hold, 0 to buffer
   final          (final_slack.txt)  SS setup +4.4, hold +12.1; FF setup +51.8, hold +4.7

Cells without fill: 76,685 instances with taps and fill in the report,
2,590 um2 of standard cells, 59.2% of the core.

Layout checks (``make rail-layout-checks``)::

   PASS core_clk_insertion 333.9 600
   PASS core_clk_skew 44.9 80
   PASS rx_clk_insertion 302.3 600
   PASS rx_clk_skew 18.0 80
   PASS gate_advance_rail_SS 240.8 350
   PASS gate_advance_rail_FF 133.5 350
   PASS utilisation 59.2 56..60
   PASS slvt_share 2.48 28

``make rail-scan-test``: chain 0 1,969 flops, chain 1 2,459 flops,
``PASS: 2 chains shift with no mismatch``. ``make fourstate`` on the RTL:
0 of 31 control outputs unknown.

Sign-off
--------

``signoff run signoff/rmu_rail.toml --record`` (``build/signoff_rail13b``,
on the bench of df6afa6) ended::

   SIGNOFF PASS rmu_rail: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   setup/func/SS          +5.3 ps  flush_hold to flush_hold_in/D
   output_setup/func/SS   +6.9 ps  u_lookup.lkp_data[2] to lkp_data[2]
   hold/func/FF           +4.7 ps  u_lookup.entry_recv_id[64] to u_crossing.u_acknowledge_sync.q/SI
   hold/shift/SS          +0.3 ps  u_place_fifo.read_gray[2] to u_place_fifo.u_read_sync.meta[2]/D
   ir drop/VDD            0.231%   ir drop/VSS  0.258%
   mutants all            27 of 30; control 19 of 20

An earlier run on the same database, with the bench before the tests of
bench-mutants-03, passed every check it reached and was stopped for the run
above.

Four mutants of the partition's draw survive:

- 4: ``rmu_rail_hold.sv:135``, bit 8 of ``~leaving`` stuck at 0 in the
  replay batch (``turn_left``),
- 11: ``rmu_rail_gate.sv:24``, ``draining`` stuck at 0 in the gate's idle
  term,
- 23: the write address of the lookup's wait queue, bit 1 inverted,
- 102: ``rmu_rail_lookup.sv:220``, the wait queue's count compare stuck at 1.

Three of them lie in the new wait queue and replay batches. Sign-off's bench
judges each placement by the 96-cycle rule only; the order of placements is
checked by the probes of ``make bench``, which sign-off leaves out. They have
no better test yet.

Sign-off on the new bench
-------------------------

The bench then gained the ``placement_burst`` rounds of
``test=placement_order`` (runs/bench-mutants-04.rst), and rail-13's whole
sign-off run was repeated on the same database (``signoff run
signoff/rmu_rail.toml --record``, three cores, 3,957 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1071 s
   PASS  mutants      2 of 2 items passed, 3957 s
   SIGNOFF PASS rmu_rail: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every recorded figure is unchanged. The mutants check now catches 28 of 30
and 19 of 20: mutant 4 fails ``placement_burst``, and 11, 23 and 102 survive
for the reasons that bench-mutants-04 gives.
