rail-05: hold in scan shift before routing
==========================================

rail-04 signed off but for five slack items, three of them hold in
``shift`` on the crossings between the two trees. This run adds a stage
after global routing that reads the ``shift`` constraints and repairs hold
there (22 buffers on 6 endpoints), and gives each output register the
double-drive scan flop. The detailed route took seven passes (5,161, 614,
334, 13, 2, 2, 6, 0 violations) and ended clean.

``signoff run signoff/rmu_rail.toml --only timing`` on the routed database::

   fail hold/func/FF: -0.000612 ns, u_lookup.entry_lookup[284]$_DFFE_PP_/QN to u_lookup.entry_lookup[53]$_DFFE_PP_/SI
   fail hold/shift/SS: -0.00584 ns, u_place_fifo.read_gray[0]$_SDFFE_PN0P_/QN to u_place_fifo.u_read_sync.meta[0]$_DFF_P_/D
   fail hold/shift/TT: -3e-06 ns (same path)
   fail hold/shift/FF: -0.004177 ns (same path, 4 of 8,838 endpoints)

.. list-table::
   :header-rows: 1

   * - Item
     - rail-04
     - rail-05
   * - output setup, func SS
     - -0.9 ps
     - passes (worst setup +0.3 ps)
   * - hold, func FF
     - -1.4 ps (2 endpoints)
     - -0.6 ps (1 endpoint)
   * - hold, shift SS
     - -12.4 ps (4 endpoints)
     - -5.8 ps (2 endpoints)
   * - hold, shift FF
     - -20.5 ps (8 endpoints)
     - -4.2 ps (4 endpoints)
   * - core_clk insertion and skew at SS
     - 338.7 ps, 37.9 ps
     - 337.9 ps, 38.4 ps
   * - rx_clk insertion and skew at SS
     - 310.6 ps, 22.7 ps
     - 311.1 ps, 26.0 ps

The repair in ``shift`` met hold with 10 ps in hand at global-route
parasitics, and the extracted wires took 15 ps of it. The next run repairs
that stage with a larger margin. A whole sign-off run on this database then
ended::

   SIGNOFF OPEN rmu_rail (not signed off): 26 passed; open: slack; not
   applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The record check passed against rail-04's figures in runs/signoff.csv. The
partition draw's mutants there were 29 of 30 and 19 of 20.

The shift simulation (``scripts/scan/shift.sh``) passed on this run's
netlist: both chains shifted 256 bits each with no mismatch. It first
stopped on 27,484 fill instances in the netlist, which have no model, and
the final stage now writes the netlist without fill and taps.
