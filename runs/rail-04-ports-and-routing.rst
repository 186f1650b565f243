rail-04: port timing and routability of the partition
=====================================================

rail-03 left the partition 96 ps short of setup and 50 ps short of hold at
its ports after global route, and its detailed route was stopped in the
second pass with 4,728 violations. This run takes the RTL with the crossbar
inputs loaded every cycle and four flow changes, and goes through detailed
routing.

Port windows
------------

The worst hold path of rail-03 shows where the window went. The input's
budget counts from a register picked as the mean clock arrival, and its clock
is derated early while the capturing register's clock is derated late::

   299.9  299.9   clock network delay (propagated)
     0.0  299.9 v input external delay
    16.5  318.3 v input784/Y (BUFx2_ASAP7_75t_SL)
   356.4  356.4   clock network delay (propagated)
     8.0  364.4   clock uncertainty
   -50.2   slack (VIOLATED)

The same register had 14.5 ps of setup slack, so no buffer could mend its
hold. About 33 ps of each check is the 5% derate on a 330 ps tree, which the
timer does not take back at a reference pin. The fixes:

* The crossbar inputs get a hold budget of 60 ps, and their setup budget
  follows the plan's wording (150 ps plus the register's 25 ps setup, so the
  input delay is 825 ps, not 850 ps). doc/spec.rst states both.
* Every register that a port reaches through buffers or inverters alone is
  held next to its pin, five rows deep, during global placement (146 on the
  south edge, 175 on the north). rail-03 had lkp_valid's register in the
  middle of the lookup logic, 25 ps late at its pin.
* The scan ports move to the ends of the south edge (inputs west, outputs
  east), and each chain starts at the flop nearest its input pin and ends at
  the one nearest its output pin. Chain 1 had run from a north-edge register
  near the west corner to one near the east corner, 78 um from both pins.

Routability
-----------

rail-03's first detailed-route pass ended with 6,250 violations, nearly all
on M2 and M3, while M6 carried 110 um of wire::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Recheck             11      0   1201      0    851      0    167
   Short                0      1    548     38    265     11     43
   eolKeepOut           0      0   1524      0    235      0    131

The global router saw no overflow at a uniform 0.25 adjustment, so its
guides led the detailed router into M2 and M3 where the cell rails and pin
access leave less room than it counts. The adjustments are now 0.5 on M2,
0.35 on M3, 0.2 on M4 and 0.1 on M5 and M6, and every cell keeps one free
site on each side through every legalisation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rail-03
     - rail-04
   * - Setup WNS at SS after the tree (placement parasitics)
     - -95.9 ps
     - -13.4 ps
   * - Setup WNS at SS, global route
     - -95.9 ps
     - -8.5 ps
   * - Hold WNS at SS and FF, global route
     - -50.2 ps, -44.3 ps
     - +4.4 ps, +4.1 ps
   * - core_clk insertion and skew at SS, global route
     - 333 ps, 38 ps
     - 345 ps, 26 ps
   * - rx_clk insertion and skew at SS, global route
     - 308 ps, 17 ps
     - 312 ps, 19 ps
   * - Cells after global route
     - 12,939
     - 13,052
   * - Violations after the first detailed-route pass
     - 6,250
     - 4,890
   * - Violations after the last pass
     - stopped in the second pass at 4,728
     - 0 (passes: 4,890, 614, 327, 1, 0; 55 min on 8 threads)
   * - Setup and hold after extraction, SS
     - not reached
     - -0.8 ps, +11.2 ps
   * - Setup and hold after extraction, FF
     - not reached
     - +49.2 ps, -1.4 ps
   * - Utilization after routing (cells over core, fill left out)
     - not reached
     - 57.5%

The first full run stopped at the fill. The kit's fillers are per flavour,
and the placer would not put a regular-threshold filler beside a
low-threshold cell::

   [ERROR DPL-0050] No fillers found for LVTN.

The routed database was lost with it, because fill ran in the routing
session. Fill is now a stage of its own with the fillers of every flavour,
and the detailed route was run again with the same result.

Sign-off
--------

``signoff run signoff/rmu_rail.toml --record`` on this database ran every
check in both modes in 20 minutes::

   SIGNOFF FAIL rmu_rail (not signed off): 25 passed; failed: slack; not
   applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

DRC, LVS (traced through the GDS's metal, since the kit has no LVS deck),
equivalence, gate-level simulation, crossings, clocks, electrical, power
(3.34 mW on the workload at TT) and IR (0.21%) pass. The slack check fails
on five items::

   fail output_setup/func/SS: -0.000933 ns, u_counters.stat_drops[9]$_DFF_P_/QN to stat_drops[9]
   fail hold/func/FF: -0.001419 ns, u_lookup.entry_lookup[546]$_DFFE_PP_/QN to u_lookup.entry_lookup[337]$_DFFE_PP_/SI
   fail hold/shift/SS: -0.01244 ns, u_desc_fifo.write_gray[1]$_SDFFE_PN0P_/QN to u_desc_fifo.u_write_sync.meta[1]$_DFF_P_/D
   fail hold/shift/TT: -0.016239 ns (same path)
   fail hold/shift/FF: -0.02048 ns (same path, 8 of 8,838 endpoints)

In ``shift``, ``scan_clk`` drives both trees, so the crossings between
them become paths of one clock with a hold check. The ``rx_clk`` tree is
about 17 ps faster than ``core_clk``'s, and the flow repaired hold in
``func`` only, where those paths are crossings without a hold check. The
flow now repairs hold in ``shift`` after global routing, in a stage of its
own, and gives each output register the double-drive scan flop, whose
stronger output covers the 1 ps at ``stat_drops[9]``. A post-route ECO that
reroutes only the changed nets was tried and dropped: the detailed router
started over on every net, which costs a full routing pass.

The partition's own scripts on this database (``make rail-layout-checks``)::

   PASS core_clk_insertion 338.7 600
   PASS core_clk_skew 37.9 80
   PASS rx_clk_insertion 310.6 600
   PASS rx_clk_skew 22.7 80
   PASS utilisation 57.5 56..60
   PASS slvt_share 2.58 28
