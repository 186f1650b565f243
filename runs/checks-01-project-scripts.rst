checks-01: the project's own scripts and their bad cases
========================================================

The sign-off command leaves several targets of the specification to the
project. Each script below prints a ``PASS`` or ``FAIL`` line per target and
fails when it cannot run. Each was run once on the databases that existed,
and each bad case under ``tests/cases/`` was seen to fail it.

.. list-table::
   :header-rows: 1

   * - Target
     - Script and make target
     - Bad cases, each caught
   * - Clock insertion and skew, partition and top
     - ``scripts/layout/clock_tree.tcl`` (``rail-layout-checks``,
       ``top-layout-checks``)
     - a slow leaf in the partition (skew 162.8 ps), a slow ``rx_clk3`` at
       the top (798.6 ps)
   * - Trunk taps within 20 ps of plan
     - ``scripts/layout/trunk_taps.tcl`` (``top-layout-checks``)
     - plan moved (49.8 ps off), a tap moved, a tap removed, on a small
       trunk of the test's own
   * - Utilization, 58% partition and 52% top, within 2 points
     - ``scripts/layout/utilisation.tcl``
     - cells added in the partition (62.3%) and at the top (55.2%), cells
       removed in the partition (54.0%)
   * - Channels at most 10 um
     - ``scripts/layout/channels.tcl`` (``top-layout-checks``)
     - a partition moved (12.99 um)
   * - SLVT at most 28% of cells
     - ``scripts/layout/slvt.tcl``
     - cells swapped to SLVT in the partition (41.48%) and the top
       (41.31%)
   * - Flat timing across the hierarchy
     - ``scripts/flat_timing/flat_timing.tcl`` (``flat-timing``)
     - a missing partition SPEF, a netlist with ports only, a truncated
       netlist (each stops the run), the top's SPEF read for a partition
       (195,928 loaded drivers without parasitics)
   * - No control output unknown after reset (Icarus, four-state)
     - ``scripts/fourstate/run.sh`` (``fourstate``)
     - a ``place_valid`` register never loaded, a ``cmpl_data`` register
       never loaded, no core reset
   * - Idle standard-cell power at most 15% of full load
     - ``scripts/power/run.sh`` (``idle-power``)
     - a busy idle window (100%), activity that maps to no register (0%
       mapped)

``make layout-checks-selftest`` runs the fifteen layout and flat-timing
cases (about 45 minutes) and ``make sim-checks-selftest`` the five
simulation cases. Neither is in CI, because they need placed or routed
databases of both levels.

First figures
-------------

These come from databases that were not the final ones, so they only show
that the scripts run. The routed figures are in the README.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Figure
   * - partition clocks
     - rail-03 global route
     - core_clk 318.4 to 355.9 ps, skew 37.5 ps; rx_clk 300.6 to 317.6 ps,
       skew 17.0 ps
   * - partition utilization, SLVT
     - rail-03 global route
     - 57.3%, 2.46%
   * - top utilization, channels, SLVT
     - top-04 placement
     - 50.2%, 7.99 um, 1.63% over the whole design
   * - top clocks
     - top-05 trunk trial before tap balancing
     - core_clk 336.3 to 645.9 ps, skew 309.6 ps (fail)
   * - flat timing, func SS
     - top-04 placement with the partition netlist, estimated parasitics
     - 175,175 cells, every loaded net annotated, 675 s; slack not
       meaningful without the top's tree
   * - four-state
     - RTL elaborated by Yosys, Icarus 13
     - 0 unknown control outputs over 1,001 cycles, 2 completions and 2
       placements
   * - idle power at TT
     - partition global route of rail-04, top-04 placement without a tree
     - 3.385 mW idle against 42.913 mW at full load, 7.89%
   * - idle power at TT
     - routed partition of rail-04, top-06 placement without a tree
     - 3.450 mW idle against 44.020 mW at full load, 7.84%; all ten
       regional gates closed through the idle window

The four-state run keeps every register and SRAM word unknown at the start
and merges both arms of a ``case`` with an unknown select. It drops the
undefined arms that Yosys adds to branches that cannot be taken, as
synthesis does, and it has no timing. The idle-power figure takes each
register's activity from the RTL runs of the bench (``test=workload`` and
``test=idle``) and lets OpenSTA carry it through the logic and the clock
gates, so it has no glitch power. The partitions' clock roots up to their
gates and the ``rx_clk`` trees are 59% of the idle figure.
