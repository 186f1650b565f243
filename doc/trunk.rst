core_clk trunk
==============

``core_clk`` reaches the top's registers, the two regional gates and the eight
partitions through a trunk of placed buffers. The trunk brings the clock to
twelve taps at a planned latency, and a local tree below each tap brings it on
to the registers. Each partition's own tree is inside its timing view, so a
partition tap ends at the partition's ``core_clk`` pin.

Trunk layout
------------

The trunk starts at the ``core_clk`` clock multiplexer in the south strip,
between rail 3's and rail 4's pin groups. Two ``BUFx12f`` root buffers
(``trunk_root_west`` and ``trunk_root_east``) are placed beside it, one for
each half. Every trunk buffer is placed by ``flow/top/cts.tcl`` itself, and
the tree builder never sees the trunk.

* Each half of the south strip is a two-level tree. A run of ``BUFx12f``
  repeaters, at most ``TRUNK_SEGMENT_UM`` (170 um) apart, goes from the
  half's root to a hub at the mean x of the half's four partition pins
  (``trunk_west_<n>``, ``trunk_east_<n>``). The hub drives one buffer midway
  between each pair of pins (``trunk_pair_01``, ``_23``, ``_45``, ``_67``),
  and each pair buffer drives the tap buffers of its two partitions, placed
  just below the pins. All eight partition taps are the same number of
  stages from the multiplexer.
* The multiplexer sits at x 264 um, 106 um from the west hub and 161 um
  from the east one, so the east half is about 20 ps later by construction.
  A single root midway between the hubs was tried, and every tap came out
  later (261 to 267 ps at SS) from the wire between the multiplexer and the
  root. Two repeaters on each run were tried too, and gained nothing on the
  east half. The west taps are therefore brought to the plan with delay
  buffers.
* The east tap has a run of its own from the east root along the strip
  (``trunk_east_end_<n>``). Its buffer sits at the mean position of the
  east-end sinks. Hung on the east hub, it made partitions 4 to 7 34 to
  44 ps later than partitions 0 to 3.
* The west root also drives ``trunk_north`` at the foot of the band, up the
  channel between partitions 3 and 4, which has no rows and so no repeater.
  The band tap and the taps of the two regional gates hang on
  ``trunk_north``. The bank gate and the match gate are placed beside their
  taps at the spine, so that each gated tree starts at the trunk.

Every tap is driven by a ``BUFx12f`` named ``trunk_tap_<name>``. A ``BUFx4``
there takes 52 ps into a partition pin and 69 ps into the bank gate (top-10).
A tap's latency is measured at the one pin that the buffer drives: the
partition's ``core_clk`` pin, the gate's clock pin, or the root buffer of the
band or east tree.

.. list-table:: Taps
   :header-rows: 1

   * - Tap
     - Sink
     - Registers below it
   * - ``rail0`` to ``rail7``
     - partition ``core_clk`` pin
     - the partition's own tree
   * - ``banks``
     - ``u_bank_cluster.u_gate.u_icg`` clock pin
     - bank state, bitmaps and the stages from the SRAM read on
   * - ``match``
     - ``u_match.u_gate.u_icg`` clock pin
     - match unit
   * - ``band``
     - band root buffer (``trunk_local_band_<n>``)
     - lane registers, arbiters, bank input and enable registers
   * - ``east``
     - east root buffer (``trunk_local_east_<n>``)
     - completion and post ports, configuration unit's core side

Plan
----

The flow builds the clocks to the plan below. The taps' figures are kept in
``flow/top/trunk_plan.tcl``, which both the clock stage and the check read,
and the others are settings of ``flow/top.mk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned latency
     - Setting
   * - Every tap, from the ``core_clk`` pin
     - 210 ps at SS, 145 ps at FF
     - ``flow/top/trunk_plan.tcl``
   * - Every core sink, the partitions' included, from the ``core_clk`` pin
     - 550 ps at SS
     - ``CTS_SINK_TARGET``
   * - Every top tree, below its tap
     - 340 ps at SS
     - ``CTS_SINK_TARGET`` less the tap's plan
   * - Every SRAM clock pin
     - 30 ps ahead of the mean of its register tree
     - ``CTS_SRAM_ADVANCE``
   * - Mean of the ``cfg_clk`` registers, from the ``cfg_clk`` pin
     - 550 ps at SS
     - ``CTS_SINK_TARGET``

The taps are planned from the trunk as extracted. On top-13's routes the taps
that got no delay buffer, the latest by construction, stood at 205.1 to
205.2 ps (SS) and 141.2 to 141.4 ps (FF) for the east half's partitions, and
at 201.8 and 144.0 ps for the east tap. Every tap is therefore planned at
210 ps and 145 ps, and the earlier taps reach the plan through delay buffers
in front of their tap buffers.

A partition's sinks stand its own insertion below its tap, 337.6 ps from its
``core_clk`` pin in rail-09. Every core sink is therefore planned at 550 ps at
SS, and every top tree is built 340 ps below its tap to meet the partitions'
sinks. That leaves 50 ps of the 600 ps insertion limit for the spread of the
trees. ``cfg_clk`` leaves the PLL edge-aligned with ``core_clk``, so the mean
of its registers is brought to the same 550 ps from its own pin.

The clock stage estimates the clock wires at 19.3 ohm and 0.13 fF a
micrometre (``CTS_CLOCK_RC``), the trunk's extracted values on the mean of its
seven long nets (804 um on top-13), so that the taps it balances are the taps
as routed. The default M5 estimate of 0.172 fF a micrometre overstates each
long run by about a third of its wire delay, the most on the match tap's run
to its gate.

Local trees
-----------

Every top tree is built to its planned depth below its tap (see Plan), and
the deep end of a tree can stand 60 to 120 ps below its mean (top-13). The
tree builder moves each regional gate, a root of its own tree, from its tap to
the middle of its registers (top-13: the bank gate from 260.0, 94.5 um to
249.0, 135.2 um, the match gate 207 um east), so the tap's run to the gate is
part of the tap's latency and the gate's advance is the depth of its tree,
about 340 ps less that run.

Before the trees are built, every inferred clock gate (not the two regional
ones) is moved to the centre of the registers that it feeds. A gate left where
the placer put it, by its enable logic, drives its registers over a long net,
and the tree builder then lengthens the free branches of the tree to the
gated ones. top-12's band sectors came out up to 407 ps below their tap in
that way.

#. The band's sinks spread over 520 um, so they are split into
   ``BAND_SECTORS`` (6) sectors along the band with about equal numbers of
   sinks. Each sector has a root buffer at the mean position of its sinks.
   One tree over the whole band came out 386 ps deep, and one of four
   sectors 390 ps.
#. Each local tree gets a clock of its own at its root, and
   ``clock_tree_synthesis`` builds and balances it. The roots are the band
   sectors, the east root buffer, the two gates' outputs and the ``cfg_clk``
   multiplexer. The trunk carries no clock at that point, so the tree builder
   leaves it alone. The temporary clocks are then deleted and the functional
   constraints are read.
#. Every leaf net whose registers span more than ``CTS_LEAF_SPAN_UM``
   (60 um) is cut into groups at most half that wide. The leaf's driver, a
   buffer or a clock gate, moves to the first group, and each other group
   gets a copy of it fed from the same net, so that no register gains a
   stage.
#. The scan chains are stitched again leaf by leaf of the built trees.
#. Each gated branch more than one delay buffer earlier than its tree's mean
   gets delay buffers (``BUFx2``) in front of its gate's clock pin, all in
   one pass.
#. Every branch is lengthened with delay buffers at its root to its target
   below its tap, in two measured rounds. A branch that comes out deeper is left as
   built and shows in the skew.
#. The SRAM clock pins are taken off before the trees are built. Afterwards
   each macro gets a ``BUFx4`` of its own just outside its clock-pin edge
   (``sram_clock_<n>``), fed from the nearest buffer of its register tree that
   is early enough, and delay buffers in front of it bring the macro to
   30 ps ahead of that tree's mean (``CTS_SRAM_ADVANCE``) in two measured
   rounds. The stage fails if a macro ends more than 100 ps from its plan. A
   macro hung straight on a distant tree net came out 1.6 ns late from the
   slew of the long wire.

``cfg_clk`` has its own tree at the east end. Delay buffers after its
multiplexer bring the mean arrival of its registers to the plan, the planned
mean of the ``core_clk`` sinks.

Each ``rail<r>_rx_clk`` goes from its multiplexer straight to partition r,
whose view holds the tree.

Balancing the taps
------------------

Once the local trees stand, delay buffers are placed in front of each tap
buffer until the tap is within half a buffer delay (about 8 ps) of its SS
plan. A tap that comes out later than its plan is left as it is and shows in
the check. The top's timing is repaired only after this, with the constraints read
again so that the port budgets follow the built trees.

Limits
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Tap latency against its plan, SS and FF
     - 20 ps
   * - ``core_clk`` insertion at the top's registers
     - 600 ps
   * - ``core_clk`` skew across the top's registers
     - 100 ps

``make top-trunk`` measures every tap and the top's own registers at SS and
FF from the extracted parasitics of ``6_final``, writes
``build/rmu_top/reports/trunk.txt`` and fails if any limit is missed. The
clock-tree stage writes the same tap table from placement parasitics to
``reports/cts_taps.txt``. Note that the check counts only the top's own
registers, so the skew between a partition's registers and the top's is not
part of it. ``make top-trunk-selftest`` runs the check on the clock-tree stage
with every plan figure moved by 50 ps, and passes only if the check fails.

Measured latencies
------------------

Each build's tap and sink latencies are in its clock stage's
``reports/cts_taps.txt`` and in ``build/rmu_top/reports/trunk.txt``, and each
run's record in ``runs/`` quotes them. The README's results table gives the
current figures, and every miss of the limits stands in ``signoff/pending``.
