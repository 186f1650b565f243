Calaisa-RMU hand-off
====================

Calaisa-RMU is delivered as one hardened block, ``rmu_top`` (588.65 x
189.27 um in ASAP7, 1.0 GHz), which holds eight copies of the hardened rail
partition ``rmu_rail`` and 21 SRAM macros of the kit (``fakeregfile_128x64``,
``fakeregfile_64x64``, ``fakeram_256x64``). You receive both levels, so that
the partition can be read on its own and the top can be read either flat or
with the partition's views.

``make handoff`` writes the views of each level from its final database into
``build/handoff/rmu_rail/`` and ``build/handoff/rmu_top/``. Each folder has a
``MANIFEST`` that names every file, the stage that made it and what it
holds, headed by the build folder and the commit it came from. Every figure
below names the run that made it. Today's figures come from top-12 for the
top and rail-09 for the partition, and the release run's figures replace
them row by row. The RTL has changed since that run, and ``make handoff``
has not been run on rail-13, the partition as it stands, whose core chain
holds 2,459 flops, nor on a top built from that RTL. The top is not signed
off (see Open items).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - How it is made
   * - ``<level>.gds``
     - ``6_final.gds`` (``rail-gds``, ``top-gds``)
     - KLayout's ``def2stream.py`` on the final DEF, with the standard cells
       as instances of the kit's GDS. The top merges the partition's GDS
       without its standard cells and with its via cells renamed after it.
       The SRAMs are empty cells, because the kit's macros have no layout.
   * - ``<level>.lef``
     - ``view_SS`` (``rail-abstract``, ``top-abstract``)
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow corner's
       session: outline, signal pins, supply pins on the grid, and the
       occupied layers as obstructions.
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``view_<corner>``
     - ``write_timing_model`` from the routed database, its SPEF and its
       built trees, one corner a session.
   * - ``<level>.v``
     - ``6_final`` (``flow/common/final.tcl``)
     - the final netlist with scan chains and clock trees, without fill and
       tap cells.
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``6_final``
     - one extraction with OpenRCX and the kit's rules, copied for each
       corner (see Parasitics).
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``constraints/``
     - the committed constraints of each mode (see Constraints).
   * - ``<level>.scan_chains.csv``, ``<level>.scan_order.csv``
     - ``scripts/scan/chains.tcl``
     - the chains read back from the final database (see Scan).
   * - ``<level>.grid.def``
     - ``6_final``
     - the final DEF without its components, signal nets and non-default
       rules: rows, tracks, vias, pins and the supply nets' special wiring.
   * - ``rmu_top.sources.toml``
     - ``2_3_pdn`` (``flow/top/pdn.tcl``)
     - the bump source points, which sign-off's drop analysis takes as its
       supplies.

Each timing model comes from a session that loads one corner only: the
kit's cells, the SRAMs and the partition's view at that corner. With several
corners loaded, the fast model took the slow corner's delays. The models
leave the neighbours' drivers out, since a model would add the driver to
every arc. The partition's constraints skip their ``set_driving_cell`` lines
when ``sdc_without_drivers`` is set, while the top's name them in every
case, so ``make top-abstract`` reads a copy of ``constraints/rmu_top.func.sdc``
without them (``build/rmu_top/abstract/rmu_top.func.sdc``). The committed
file is left as it is, since every top stage hashes it. The SRAM arcs in the
top's models come from the kit's typical views at every corner.

.. list-table:: View steps
   :header-rows: 1

   * - Step
     - Time a corner
     - Run
   * - Partition LEF and Liberty (``rail-abstract``)
     - 16 to 17 s
     - handoff-01, on rail-09's database
   * - Top LEF and Liberty (``top-abstract``)
     - 138 to 157 s
     - handoff-01, on top-12's database
   * - Scan description, partition and top
     - 2 s and 16 s
     - handoff-01
   * - Copies into ``build/handoff``
     - about 1 s for both levels
     - handoff-01

Parasitics
----------

The kit has one set of extraction rules (``rcx_patterns.rules``), and no
rules for a slow or a fast interconnect corner. The final stage extracts
once, and the hand-off copies that SPEF as ``_SS``, ``_TT`` and ``_FF``, so
the three files are the same. Sign-off does the same: it extracts again from
the final database and writes one file for each corner. For top-12 and
rail-09, sign-off's three files and the flow's ``6_final.spef`` are the same
byte for byte after the header's date (handoff-01). Only the cells' delays
change between corners, so treat the interconnect as nominal at every
corner.

Constraints
-----------

Each level has a functional mode (``func``) and a scan shift mode
(``shift``). Both files begin with ``source /opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` counts each port budget from the mean arrival of its
clock at the registers. Read them after the SPEF and with
``clock_tree_built`` set to 1, so that the budgets follow the built trees.
Every mode has 5% on-chip variation on cells and nets, early and late, and
the top gives the SRAMs 10% since their views are typical only. Outputs are
loaded with 4 fF, and in both modes the inputs are driven by ``BUFx2`` and
the clocks by ``BUFx4f``.

.. list-table:: Clocks
   :header-rows: 1

   * - Level, mode
     - Clock
     - Port
     - Period (ps)
     - Uncertainty, setup and hold (ps)
   * - top, ``func``
     - ``core_clk``
     - ``core_clk``
     - 1,000
     - 30, 8
   * - top, ``func``
     - ``cfg_clk``
     - ``cfg_clk``
     - 2,000, rising with ``core_clk``
     - 60, 8
   * - top, ``func``
     - ``rx_clk0`` to ``rx_clk7``
     - ``rail<r>_rx_clk``
     - 2,559.7 (390.625 MHz plus 100 ppm)
     - 60, 8
   * - top, ``shift``
     - ``scan_clk``
     - ``scan_clk``
     - 10,000
     - 60, 8
   * - partition, ``func``
     - ``core_clk``, ``rx_clk``
     - ``core_clk``, ``rx_clk``
     - 1,000 and 2,559.7
     - 30 and 60, 8
   * - partition, ``shift``
     - ``scan_clk``
     - ``core_clk`` and ``rx_clk``
     - 10,000
     - 60, 8

Paths between ``cfg_clk`` and ``core_clk`` are timed as single-cycle paths
with no offset between the two pins. The rx clocks are asynchronous to
everything else. In ``shift`` the top's clock multiplexers put ``scan_clk``
on every root, which is why the partition's ``shift`` mode is one clock on
both of its clock ports.

.. list-table:: Port budgets (ps, from the clock's mean arrival)
   :header-rows: 1

   * - Level, mode
     - Ports
     - Clock
     - Inputs, max and min
     - Outputs, max and min
   * - top, ``func``
     - rail r's descriptors, credits, ``desc_ready`` and placements
     - ``rx_clk<r>``
     - 1,150, 0
     - 1,150, 0
   * - top, ``func``
     - posted receives and completions
     - ``core_clk``
     - 500, 0
     - 500, 0
   * - top, ``func``
     - AXI4-Lite
     - ``cfg_clk``
     - 1,000, 0
     - 1,000, 0
   * - top, ``func``
     - ``scan_in``, ``scan_out``: chain 2r, odd chains and 16, chain 17
     - ``rx_clk<r>``, ``core_clk``, ``cfg_clk``
     - half the period, 0
     - half the period, 0
   * - top, ``shift``
     - every port but clocks, resets, ``scan_en`` and ``test_mode``
     - ``scan_clk``
     - 2,000, 0
     - 2,000, 0
   * - partition, ``func``
     - ``desc_valid``, ``desc_data``
     - ``rx_clk``
     - 1,151 plus the mean arrival, 0, both from the pin
     -
   * - partition, ``func``
     - ``desc_credit``, ``desc_ready``, ``place_valid``, ``place_data``,
       ``scan_in[0]``, ``scan_out[0]``
     - ``rx_clk``
     - 1,150, 0
     - 1,150, 0
   * - partition, ``func``
     - crossbar side (``rsp_*``, ``rel_*``, ``cfg_*``, ``lkp_*``,
       ``stat_*``), ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 825, 60
     - 850, 0
   * - partition, ``shift``
     - every data port
     - ``scan_clk``
     - 5,000, 0 (60 on the crossbar inputs and ``scan_in[1]``)
     - 5,000, 0

The partition's descriptor inputs count their hold of 0 from ``rx_clk`` at
the partition's pin, not from its registers some 300 ps down the tree. A
timing view has no clock latency for the top to count from, so the
partition repairs that hold once, beside its input register, for all eight
copies. OpenSTA keeps one reference pin for both delays of a port, so the
maximum adds the mean arrival and stays 1,150 ps after the registers' clock.
The crossbar inputs hold 60 ps after the mean arrival, which pays for the 5%
derates on both clock paths that the timer does not credit back at a
reference pin.

Each timing exception carries its reason in the SDC, as below.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - Level, mode
     - Exception
     - Reason
   * - both, ``func``
     - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - holds the test controls at their functional values. The flow leaves
       ``scan_en`` free, so that hold repair also sees the scan links.
   * - both, ``shift``
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - selects ``scan_clk`` and shifts.
   * - partition, ``func``
     - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold`` from ``rx_rst_n`` and from ``core_rst_n``
     - both resets are asserted asynchronously and released through a
       synchroniser, which guards the release, so each path is bounded to
       one period of its own domain with no hold check.
   * - partition, ``func``
     - ``set_max_delay -ignore_clock_latency 1000`` and
       ``set_false_path -hold`` from ``rx_clk`` to ``core_clk``
     - the descriptor FIFO's Gray write pointer, the flush request and its
       acknowledge go into two-flop synchronisers, and the core side reads
       the FIFO storage only after the pointer has passed them. One core
       period bounds the skew between pointer bits and keeps the storage
       ahead of the pointer.
   * - partition, ``func``
     - the same pair from ``core_clk`` to ``rx_clk``
     - the descriptor FIFO's Gray read pointer, the placement FIFO's Gray
       write pointer and storage, and the flush state go into the rx
       synchronisers, with the same bound.
   * - partition, ``shift``
     - ``set_max_delay -ignore_clock_latency 10000`` and
       ``set_false_path -hold`` from ``rx_rst_n`` and ``core_rst_n``
     - in test mode the synchronisers pass each reset straight through, so
       one scan period bounds it, and the tester holds it still across the
       edge.
   * - top, ``func``
     - ``set_max_delay -ignore_clock_latency 1000`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``cfg_rst_n``
     - the resets are asserted asynchronously and released through
       synchronisers.
   * - top, ``func``
     - the same pair to the partitions' ``rx_rst_n`` and ``core_rst_n``
       pins
     - a rail's port reset enters its partition directly, where it is
       synchronised.
   * - top, ``shift``
     - both pairs above with 10,000 ps
     - the synchronisers pass the resets straight through in test mode, so
       they are bounded like any asynchronous input.

Clock plan
----------

``core_clk`` enters between rail 3's and rail 4's pin groups, and a trunk of
``BUFx12f`` buffers, placed by ``flow/top/cts.tcl``, brings it to twelve
taps: the eight partitions' ``core_clk`` pins, the bank and match clock gates,
and the roots of the band and east trees. Below each tap the top's own trees
are built to meet the partitions' sinks, and each SRAM has a clock buffer of
its own, a little ahead of its registers. ``cfg_clk`` has its own tree at the
east end, balanced to the planned mean of the ``core_clk`` sinks. The planned
latencies of the taps, the sinks, the SRAMs and ``cfg_clk`` are given in
``doc/trunk.rst`` (Plan). Each ``rail<r>_rx_clk`` goes from its multiplexer
straight to its partition, whose tree is inside its view. In test mode each
root takes ``scan_clk``.

.. list-table:: Clock figures
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Partition ``core_clk`` insertion and skew at SS
     - 600 ps, 80 ps
     - 339.8 ps, 38.2 ps
     - rail-09
   * - Partition ``rx_clk`` insertion and skew at SS
     - 600 ps, 80 ps
     - 309.8 ps, 22.5 ps
     - rail-09
   * - Top ``rx_clk`` insertion
     - 600 ps
     - 343.7 to 345.6 ps
     - top-12

The top's trunk taps, ``core_clk`` insertion and ``core_clk`` skew are open
items (see Open items).

Floorplan and pins
------------------

The partition is 58.806 x 79.380 um (core 56.646 x 77.220 um) and routes on
M2 to M6. Its 353 signal pins are on M5, the port side on the south edge
(``scan_in``, descriptors, placements, ``rx_clk``, ``rx_rst_n``,
``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_out``, west
to east) and the crossbar side on the north edge. Its supply pins are its M6
straps.

The top is 588.65 x 189.27 um (core 586.49 x 187.11 um) and routes signals
on M2 to M7. The eight partitions stand in a row above a 10 um south strip,
rail r's partition above rail r's pins, with channels of 7.72 to 8.15 um
between them (top-12). The bank cluster's sixteen regfiles line the north
edge above partitions 1 to 6, and the match unit's five macros stand above
partitions 6 and 7. The 60 um east region, east of partition 7, holds the
posted-receive input, the completion output, the configuration unit and the
``cfg_clk`` tree. The south strip carries the pin buffers, the clock
multiplexers and the ``core_clk`` trunk.

Every one of the top's 1,743 pins is on M5 on the south edge, in the order
of ``doc/integration.rst`` (Pins): rails 0 to 3, ``core_clk`` and
``core_rst_n`` in the channel between partitions 3 and 4, rails 4 to 7, then
the posted receives, completions, AXI4-Lite, configuration and test ports
spread over the east end. ``rmu_top.lef`` gives each pin's position.

Power grid and IR drop
----------------------

The partition's grid has M1 and M2 rails, 0.12 um M5 straps every 5.4 um,
and 0.288 um M6 straps every 5.4 um, which are its supply pins. The top's M7
straps (0.544 um every 10.8 um) cross the partitions' M6 straps and feed the
top's rows. M8 and M9 form a mesh of 2.0 um straps every 8 um, a fifth of
the 40 um bump pitch, and carry power only. VDD and VSS bumps each stand on
their own 40 um grid, offset by half a pitch: 75 VDD and 56 VSS bumps. The
floorplan stage writes ``signoff/rmu_top.sources.toml`` with one point on
each M9 strap of the bump's net under its 16 um pad, 150 points for VDD and
112 for VSS, and sign-off's drop analysis takes them as ideal supplies.

``rmu_top.grid.def`` holds the top's own supply wiring only. The partitions'
grids are in ``rmu_rail.grid.def`` and in the partition's LEF supply pins.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Partition
     - 0.5%
     - 0.19%
     - 0.20%
     - rail-09

The top's static drop, against its 2.5%, is an open item (see Open items).

Scan
----

Every register except the reset synchronisers' flops is a scan flop
(``SDFH``). Each chain holds the registers of one clock root, so no chain
needs a lockup latch. Every stage inverts, and a chain of odd length ends on
an inverter, so ``scan_out`` is a delayed copy of ``scan_in``. Shift with
``test_mode`` and ``scan_en`` high at up to 100 MHz. Capture is not timed as
a mode of its own, so use the shift frequency for it too.

``scripts/scan/chains.tcl`` walks each chain back from its scan output,
through buffers, inverters and delay cells, and notes any latch as a lockup
latch. At the top a chain that reaches a partition's ``scan_out`` goes on
from the same partition's ``scan_in``, and takes its length and end flops
from the partition's table. The clock column names the functional clock
port of the chain's registers. The script fails, and writes nothing, if a
scan input is driven by anything but a flop, a partition's chain or the
chain's own ``scan_in``, if a flop is reached twice, if a chain changes clock
without a latch, or if a scan flop is on no chain. ``make scan-chains``
describes both levels. After it, ``make scan-chains-selftest`` runs the
cases in ``tests/cases/scan_chains/``, those named ``top_*`` on the routed
top and the others on the routed partition, and passes only if the script
refuses each of them on its own checks.

.. list-table:: Chains
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Run
   * - partition 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``rx_clk``
     - 1,969
     - handoff-01 (rail-09)
   * - partition 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 2,415
     - handoff-01 (rail-09)
   * - top 2r, through ``u_rail<r>``
     - ``scan_in[2r]``, ``scan_out[2r]``
     - ``rail<r>_rx_clk``
     - 1,969
     - handoff-01 (top-12)
   * - top 2r+1, through ``u_rail<r>``
     - ``scan_in[2r+1]``, ``scan_out[2r+1]``
     - ``core_clk``
     - 2,415
     - handoff-01 (top-12)
   * - top 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``core_clk``
     - 13,152
     - handoff-01 (top-12)
   * - top 17
     - ``scan_in[17]``, ``scan_out[17]``
     - ``cfg_clk``
     - 141
     - handoff-01 (top-12)

Both partition chains shift with no mismatch on rail-09's routed netlist,
and chains 16 and 17 on top-12's (``make rail-scan-test``,
``make top-scan-test``).

Open items
----------

The partition is signed off (SIGNOFF PASS). The top is not. Every miss of the
top stands in ``signoff/pending`` under its key, with its figure, its cause
and the run that measured it, and the README's results table gives the
current figures. The keys cover these items:

.. list-table::
   :header-rows: 1

   * - Key
     - Item
   * - ``rmu_top:clocks``
     - clock slew at TT
   * - ``rmu_top:ir``
     - static IR drop in sign-off
   * - ``rmu_top_ir_drop``
     - static IR drop, the project's check
   * - ``rmu_top_core_clk_insertion``
     - ``core_clk`` insertion at the top's registers
   * - ``rmu_top_core_clk_skew``
     - ``core_clk`` skew across the top's registers
   * - ``rmu_top_trunk_taps``
     - trunk taps against their plan
   * - ``rmu_top_routing``
     - sign-off's routing check on the final database
   * - ``rmu_top_flat_timing``
     - timing across the hierarchy, with the partitions flat
   * - ``rmu_top:goals:bench_placements_per_kcycle``
     - placements of the workload at line rate
   * - ``rmu_top:goals:bench_seven_fragment_placements_per_kcycle``
     - placements of 7-fragment messages at line rate

The views have these limits of their own:

- The SRAM views are typical only, so every SRAM arc, at any corner, is an
  estimate, and the top's constraints give them a 10% derate.
- The interconnect is nominal at every corner, since the kit has one set of
  extraction rules.
- The SDCs need ``/opt/signoff/sdc.tcl``, the built trees and the SPEF to
  set their port budgets.
- The SRAMs are empty cells in the top's GDS.

Rebuilding from a clean checkout
--------------------------------

``make signoff`` builds both levels to GDS and runs both sign-off
configurations and the project's checks, and ``make handoff`` then writes
both folders. The partition is built first, because the top reads its
views, and the partition's sign-off runs before the top's.

#. ``make rail-final``: synthesis, floorplan, pins, grid, placement, scan
   stitching, clock trees, global route, shift hold repair, detailed route
   on eight threads, hold ECO, fill, extraction, GDS and the partition's
   views.
#. ``make top-gds``: the same stages for the top against the partition's
   views, with the clock trunk, the scan clock balance and the SRAM
   clearance, detailed routing on fourteen threads, then the GDS, the trunk
   report and the layout picture.
#. ``signoff run signoff/rmu_rail.toml``, then
   ``signoff run signoff/rmu_top.toml``.
#. ``make rail-scan-test top-scan-test rail-layout-checks top-layout-checks
   flat-timing fourstate idle-power``.
#. ``make handoff``: the top's views, the scan descriptions and the copies.

Only a SIGNOFF PASS of both levels makes a release. The runs record these
times on a shared machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Run
   * - Partition, synthesis to GDS on eight threads
     - about 50 minutes, 32 of them in detailed routing
     - rail-06
   * - Partition detailed route
     - 25.7 minutes
     - rail-09
   * - Top global placement, then placement
     - 729 s, 524 s
     - top-12
   * - Top detailed route on 14 threads
     - 2,888 s
     - top-12
   * - Top sign-off run, both modes, on ten jobs
     - 7,644 s in all
     - top-12
   * - ``make top-scan-test``
     - 1,064 s
     - top-12
   * - Top views, a corner
     - 138 to 157 s
     - handoff-01
