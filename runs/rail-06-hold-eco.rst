rail-06: hold margins and a hold ECO on the routed partition
============================================================

rail-05 ended SIGNOFF OPEN with hold misses of 0.6 ps (``func``, FF) and
5.8 ps (``shift``, SS) after extraction. This run repairs hold with 10 ps in
hand at global route (``ROUTE_HOLD_MARGIN``, was 4) and 15 ps in the
``shift`` repair after it (``SHIFT_HOLD_MARGIN``), on eight threads from a
clean build folder (synthesis to GDS in about 50 minutes, 32 of them in
detailed routing).

Stage figures (flow reports, ps)::

   global route   (grt_slack.txt)        SS setup -1.3, hold +10.4; FF hold +10.1; 107 hold buffers
   shift repair   (grt_shift_slack.txt)  SS hold -40.3 before, +36.4 after; FF +14.8; 33 hold buffers
   detailed route                         5,069 / 666 / 373 / 4 / 2 / 2 / 0 violations (1,935 s)
   final          (final_slack.txt)       SS setup +1.6, hold +13.9; FF hold +6.8

The whole sign-off run on that database (``signoff run
signoff/rmu_rail.toml``) still ended SIGNOFF OPEN on ``slack`` alone::

   fail hold/shift/SS: -0.004595 ns, u_place_fifo.read_gray[0]$_SDFFE_PN0P_/QN to u_place_fifo.u_read_sync.meta[0]$_DFF_P_/D; 2 of 8838 endpoints miss
   fail hold/shift/FF: -0.003504 ns, same path; 3 of 8838 endpoints miss

Diagnosis
---------

The flow's own timer, on the same database and SPEF in ``shift``, reported
no path at all to that pin (slack INF), and a worst ``shift`` hold of
+39.4 ps. The synchroniser's first stage is a scan flop (``SDFHx1``) whose
``SE`` is on ``scan_en``, which the ``shift`` constraints hold at 1. Its
Liberty gives the ``D`` pin hold arcs under ``!SE`` and one more without a
condition. Sign-off times the unconditional arc; OpenROAD, with ``SE`` at 1,
drops every check on ``D``. With ``scan_en`` left free the flow's timer
read the same -4.59 ps on the same path, and three endpoints below zero
(``meta[0]``, ``meta[2]``, ``meta[3]`` of the placement FIFO's read-pointer
synchroniser). The paths launch on the ``rx_clk`` tree and capture on the
``core_clk`` tree, which ``scan_clk`` drives together in ``shift``, so the
functional repair never sees them and the ``shift`` repair saw them only
without the ``D`` checks.

Fix
---

A hold ECO stage on the routed database (``5_4_eco``,
``flow/common/hold_eco.tcl``) between detailed routing and fill. It
extracts the routed partition, reads the ``shift`` constraints with
``scan_en`` free (``ECO_FREE_PORTS``), and puts a ``BUFx2`` in front of each
register input that misses hold (``ECO_HOLD_MARGIN`` 0), while its setup
slack in that mode keeps 60 ps. Only the new cells move. The first try
destroyed only the changed nets' wires: the detailed router then laid every
net again over the old wires (493,839 violations after its first pass) and
was stopped. The stage now destroys all signal wires and routes the
partition again from the global route's guides.

::

   eco: 3 register inputs under 0 ps of hold, 3 to buffer
   eco: wires of 12327 nets destroyed, 6 of them changed
   detailed route: 5,034 / 638 / 368 / 6 / 1 / 1 / 0 violations (stage 1,608 s)
   final (final_slack.txt): SS setup +1.3, hold +13.9; FF setup +50.6, hold +7.1

The three buffered pins are the synchroniser's inputs from the Gray read
pointer; in ``func`` those paths cross between clocks and are not timed, so
the buffers cost no functional setup.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - rail-05
     - rail-06 (after the ECO)
   * - hold, func FF
     - -0.6 ps (1 endpoint)
     - +7.1 ps
   * - hold, shift SS
     - -5.8 ps (2 endpoints)
     - +7.9 ps
   * - hold, shift FF
     - -4.2 ps (4 endpoints)
     - +1.95 ps
   * - setup, func SS
     - +0.3 ps
     - +1.6 ps

Sign-off figures are from ``signoff run signoff/rmu_rail.toml`` on the
database after the ECO. The first whole run after the ECO failed only
``slack``'s pending row (nothing failed under ``rmu_rail:slack`` any more,
so the row was removed) and then ``record``: ``hold_slack_ns`` read
0.00195 against rail-04's -0.02048. ``runs/signoff.csv`` now holds this
run's figures. The next whole run ended::

   SIGNOFF PASS rmu_rail: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The project's checks on the same database: ``make rail-layout-checks``
passed (core_clk 337.6 ps insertion and 38.5 ps skew at SS, rx_clk 313.2 ps
and 26.5 ps, utilization 57.6%, SLVT 2.61%), and ``make rail-scan-test``
shifted both chains with no mismatch.

Shift hold at FF keeps only 1.95 ps, and flat timing reads a block's hold a
few ps worse than the block alone, so the top's flat run may show it.
