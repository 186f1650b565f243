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
  taps at the spine, so that each gated tree starts at the trunk. Until
  top-12 a run along the foot of the band carried the clock on to each gate
  where the placer had put it.

Every tap is driven by a ``BUFx12f`` named ``trunk_tap_<name>`` (a ``BUFx4``
up to top-10, which took 52 ps into a partition pin and 69 ps into the bank
gate). Its latency is
measured at the one pin that the buffer drives: the partition's ``core_clk``
pin, the gate's clock pin, or the root buffer of the band or east tree.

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

The plan is kept in ``flow/top/trunk_plan.tcl`` as a Tcl dictionary of the tap
name and its planned latency in ps at SS and FF. Both the clock-tree stage and
the check read it. It was set from the trunk as laid, measured with its tap
loads alone on top-12's placement before the trees were built.

.. list-table:: Trunk latency by construction (placement parasitics)
   :header-rows: 1

   * - Taps
     - SS (ps)
     - FF (ps)
   * - ``rail0`` to ``rail3``
     - 217.0 to 217.6
     - 131.1 to 131.7
   * - ``rail4`` to ``rail7``
     - 236.6 to 237.2
     - 152.1 to 152.7
   * - ``banks``, ``match``, ``band``
     - 150.0 to 150.1
     - 87.4 to 87.6
   * - ``east``
     - 230.8
     - 152.4

The plan was first set from these figures (top-13: 240 ps at SS and 150 ps at
FF, the east tap 258 and 175 ps, sinks at 580 ps). On top-13's extracted
routes every tap then came out 31.9 to 76.4 ps early. The trunk routes on M4
and M5 as the clock stage estimates it, and its extracted resistance is M5's
(19.3 ohm a micrometre), but its seven long nets (804 um) hold 0.13 fF a
micrometre on the mean against the estimate's 0.172: the clock stage
overstated each long run by about a third of its wire delay, the most on the
match tap's run to its gate.

The plan since top-14 comes from the trunk as extracted. The taps that got no
delay buffer, the latest by construction, stood at 205.1 to 205.2 ps (SS) and
141.2 to 141.4 ps (FF) for the east half's partitions, and 201.8 and 144.0 ps
for the east tap. Every tap, the east one too, is planned at 210 ps at SS and
145 ps at FF (``flow/top/trunk_plan.tcl``), and the earlier taps reach it
through delay buffers in front of their tap buffers. The clock stage now
estimates the clock wires at 19.3 ohm and 0.13 fF a micrometre
(``CTS_CLOCK_RC``), so that the taps it balances are the taps as routed.

Local trees
-----------

Every core sink is planned at 550 ps at SS (``CTS_SINK_TARGET``). A
partition's sinks are its tap's 210 ps and the partition's own insertion from
its ``core_clk`` pin (337.6 ps in rail-09). Every top tree is built to 550 ps
less its tap's plan, 340 ps below each tap. That leaves 50 ps of the 600 ps
insertion limit for the spread of the trees, whose deep end stood 60 to 120 ps
below the mean in top-13. The tree builder moves each regional gate, a root of
its own tree, from its tap to the middle of its registers (top-13: the bank
gate from 260.0, 94.5 um to 249.0, 135.2 um, the match gate 207 um east),
so the tap's run to the gate is part of the tap's latency and the gate's
advance is the depth of its tree, about 340 ps less that run.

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
multiplexer bring its mean arrival to that of the east tap's ``core_clk``
sinks, because the two clocks leave the PLL edge-aligned.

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

The figures below come from top-13 (runs/top-13-closure-first-build.rst): its
clock stage on placement parasitics, and ``make top-layout-checks`` on its
extracted routes. At the clock stage every tap is within 14.1 ps of its plan.
On the extracted routes every tap is early, by 34.8 to 85.3 ps at SS, because
the clock stage estimated the trunk's wires with M5's capacitance, a third
above the extracted one (see the plan above). The plan has not been moved after
measuring, and the misses stand in ``signoff/pending``.

.. list-table:: Tap latencies (ps)
   :header-rows: 1

   * - Tap
     - Plan SS
     - Clock stage SS
     - Extracted SS
     - Plan FF
     - Clock stage FF
     - Extracted FF
   * - ``rail0``
     - 240
     - 238.5
     - 187.8
     - 150
     - 142.2
     - 120.5
   * - ``rail1``
     - 240
     - 238.6
     - 187.5
     - 150
     - 142.3
     - 120.3
   * - ``rail2``
     - 240
     - 238.7
     - 197.6
     - 150
     - 142.4
     - 128.8
   * - ``rail3``
     - 240
     - 238.7
     - 197.2
     - 150
     - 142.3
     - 128.4
   * - ``rail4``
     - 240
     - 237.1
     - 205.2
     - 150
     - 152.4
     - 141.4
   * - ``rail5``
     - 240
     - 237.3
     - 205.1
     - 150
     - 152.6
     - 141.2
   * - ``rail6``
     - 240
     - 237.0
     - 194.2
     - 150
     - 152.3
     - 131.5
   * - ``rail7``
     - 240
     - 237.1
     - 194.0
     - 150
     - 152.4
     - 131.3
   * - ``banks``
     - 240
     - 251.9
     - 202.4
     - 150
     - 145.4
     - 123.8
   * - ``match``
     - 240
     - 231.1
     - 154.7
     - 150
     - 162.4
     - 115.9
   * - ``band``
     - 240
     - 234.2
     - 174.6
     - 150
     - 135.9
     - 110.6
   * - ``east``
     - 258
     - 258.3
     - 201.8
     - 175
     - 175.5
     - 144.0

The top's own core sinks read 544.1 to 699.2 ps at SS (mean 578.8 ps, 155.1
ps of skew) at top-13's clock stage, and 442.3 to 639.0 ps (mean 519.9 ps,
196.7 ps) on its extracted routes, partitions included. The band sectors
came out 334.3 to 369.7 ps below their tap on average, and up to 467.2 ps:
the tree builder lengthens a sector's free branches to its gated ones, and
the step that brings early gated branches to their tree's mean measures
against a mean that those deep branches have already raised. top-12's
sinks read 532.2 to 673.7 ps at its clock stage and 685.5 ps of insertion
with 194.0 ps of skew extracted.

top-14, on the plan of 210 ps (SS) and 145 ps (FF) and the clock stage's
estimate from the extracted trunk (runs/top-14-clock-estimate-and-shift-hold.rst):

.. list-table:: Tap latencies of top-14 (ps)
   :header-rows: 1

   * - Tap
     - Clock stage SS
     - Extracted SS
     - Clock stage FF
     - Extracted FF
   * - ``rail0``, ``rail1``
     - 220.9 to 221.0
     - 215.7 to 215.9
     - 131.1
     - 131.5 to 131.7
   * - ``rail2``, ``rail3``
     - 221.1
     - 225.7 to 226.1
     - 131.2 to 131.3
     - 139.7 to 140.0
   * - ``rail4``, ``rail5``
     - 216.4 to 216.7
     - 228.6 to 229.0
     - 137.9 to 138.1
     - 150.4 to 150.8
   * - ``rail6``, ``rail7``
     - 216.4 to 216.5
     - 212.2 to 212.5
     - 137.9 to 138.0
     - 137.2 to 137.6
   * - ``banks``
     - 224.2
     - 215.0
     - 129.3
     - 125.1
   * - ``match``
     - 203.1
     - 187.4
     - 139.6
     - 130.1
   * - ``band``
     - 207.0
     - 194.4
     - 120.5
     - 113.4
   * - ``east``
     - 231.4
     - 220.3
     - 155.4
     - 150.2

Eleven taps are within 20 ps of the plan at SS on the extracted routes; the
match tap is 22.6 ps early at SS and the band tap 31.6 ps early at FF. The
clock stage and the extracted routes now differ by -16 to +12 ps a tap,
against 32 to 76 ps with M5's estimate. The top's own core sinks read 512.6
to 617.6 ps at the clock stage (mean 550.6 ps, 105.0 ps of skew) and 501.7
to 637.9 ps extracted (mean 559.8 ps, 136.2 ps of skew).
