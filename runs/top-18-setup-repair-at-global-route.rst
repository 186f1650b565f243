top-18: setup repair at every endpoint on the global routes
===========================================================

top-18 is top-17's clock-stage database (``4_1_cts.odb``, unchanged) taken
through a global-route stage that repairs setup at every violating
endpoint and repairs slew and capacitance with the clock stage's margins,
then through the shift stages. It was judged at the global route; it has
no detailed route yet. The figures come from its ``logs/5_1_grt.log``,
``logs/5_2_hold_shift.log`` and from ``classes.tcl`` on its global-route
database.

Cause
-----

The global-route stage ran ``repair_timing`` with the clock stage's bound
(``-repair_tns 5 -max_iterations 10``), which was set after top-07, where
an unbounded repair worked for 40 minutes on one clock-gate enable. With
that bound only the worst 5% of the violating endpoints were looked at. On
top-17's global routes 539 endpoints were left failing, TNS -15.2 ns,
while the same database timed on placement estimates failed at 324 (a
probe, ``estcmp.tcl``, on top-17's ``5_1_grt.odb``). A trial repair of that
database with every endpoint and at most 30 moves each ran for 21 minutes:

::

   Iter | Resized | Inserted | WNS      | EnTNS      | Viol
   0*   |       0 |        0 | -140.050 |   -14769.4 |  723
   final|    1511 |      102 | -118.977 |     -961.6 |  157

Its worst endpoint stayed the scan input of partition 0, which sizing
cannot reach (review row C23).

The same stage also ran ``repair_design`` without margins, so the slew that
extraction reads above the estimate was left (top-15's sign-off: 223 pins
over 320 ps at SS).

Fix
---

- ``ROUTE_SETUP_OPTIONS`` (``flow/top.mk``): ``-repair_tns 100
  -skip_last_gasp -skip_gate_cloning -skip_buffer_removal -max_iterations
  30`` for the global route's repair; the clock stage keeps its bound.
- ``repair_design`` on the global routes takes ``REPAIR_DESIGN_OPTIONS``
  (``-slew_margin 20 -cap_margin 20``), as the clock stage does.

Results
-------

Before any repair the stage reads exactly top-17's figures (SS -206.9 ps,
TNS -49.8 ns), since the database is the same. Then:

::

   step                          top-17               top-18
   repair_design                 64 slew, 96 buffers  228 slew + 1 cap, 324 buffers
   setup repair                  64 of 1,296 ends     1,085 ends, 2,022 resized
                                                      (1,946 Vt), 155 buffers
   SS setup after the stage      -144.8 ps            -117.5 ps
   SS TNS after the stage        -15,222.8 ps         -1,743.3 ps
   failing endpoints (SS)        539                  152
   hold buffers (four rounds)    1,517                1,389
   SS hold                       +10.1 ps             +10.1 ps
   FF hold                       -32.0 ps             -4.9 ps
   endpoints without setup room  75                   55
   cells, SLVT share             80,750, 5.3%         80,981, 5.7%
   core_clk at SS (GR)           553.9 to 668.9 ps    551.9 to 668.9 ps

The stage took 7,554 s beside top-17's detailed route and sign-off run
(top-17's: 68 minutes alone), so its own time alone is not measured.

Setup by class on top-18's global routes (152 failing endpoints): the bank
cluster's own paths 79 (worst -35.5 ps), ``cmpl_ready`` into the completion
unit 52 (-25.3), the match unit 12 (-29.0), ``post_valid`` 3 (-2.5), two
inferred-gate enables (-8.0, -21.0) and the scan inputs of partitions 0 to
3 (-119.7, -121.1, -29.9, -13.1 ps). Apart from those scan inputs the worst
path is -35.5 ps.

Shift stages: the scan clock's multiplexers stand within 14.6 ps of their
target (the configuration clock's 23.5 ps), and the shift hold repair put
705 buffers at endpoints, ending at +21.7 ps (SS) and +15.1 ps (FF) on the
global routes.

Not done
--------

- No detailed route, extraction or sign-off run of top-18. A detailed
  route was started beside top-17's sign-off and stopped after 28 minutes,
  in its first pass, when the sign-off's IR analysis needed the memory.
- The scan inputs of partitions 0 to 3 stay open (review row C23).
- Whether the added Vt swaps move the idle-power ratio is not measured.
