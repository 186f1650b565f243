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
