Calaisa-RMU specification
=========================

Calaisa-RMU reassembles the messages that the network adapter stripes over
its eight 200G ports (rails) and matches each message to a receive that the
host has posted. Eight copies of one hardened rail partition take fragment
descriptors from the ports. The top routes every fragment over a crossbar to
the message bank that owns its message. The bank counts the fragment, tells
the rail where to place it, and reports a completion when the message is
whole. The unit is built in ASAP7 with a 1.0 GHz core clock, about 194,000
placed cells and 21 SRAMs.

What you see at the ports and registers, field by field, is given in
``doc/interface.rst``. This document describes how the unit works, its
budgets, and its physical plan. Chip integration is covered in
``doc/integration.rst``.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``rmu_top``, ``signoff/rmu_top.toml``
   * - Rail partition, hardened, placed eight times
     - ``rmu_rail``, instances ``u_rail0`` to ``u_rail7``,
       ``signoff/rmu_rail.toml``
   * - Modes
     - ``func`` and ``shift``
   * - Clocks at the top
     - ``core_clk``, ``cfg_clk``, ``rx_clk0`` to ``rx_clk7``, ``scan_clk``
   * - Clocks at the partition
     - ``core_clk``, ``rx_clk``, ``scan_clk``
   * - Corners
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), 5% OCV

``core_clk`` runs at 1.0 GHz from the chip PLL. Each ``rx_clk<r>`` comes
from port r at 390.625 MHz +/-100 ppm and is asynchronous to every other
clock, so it is constrained at its fastest period of 2.5597 ns. ``cfg_clk``
runs at 500 MHz from the same PLL, edge aligned with ``core_clk``, and the
paths between the two are timed as ordinary single-cycle paths. ``scan_clk``
runs at 100 MHz and is used only in ``shift``. A clock multiplexer at every
clock root selects ``scan_clk`` while ``test_mode`` is high.

Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each clock domain has its own active-low reset, asserted
asynchronously and released through a two-flop synchroniser
(``rmu_reset_sync``) in that domain. These synchronisers contain the only
unscanned flops of the design.

Resets
------

Each reset can be asserted alone while traffic runs. The visible result of
each is listed in ``doc/interface.rst`` (Resets). The mechanisms are as
follows.

A reset that comes from another clock domain never reaches running logic
directly. It passes through ``rmu_sync_reset``, which synchronises both its
assertion and its release, and the receiving side uses it as a synchronous
flush. The flush first blocks reads of the crossing FIFOs and then clears
their pointers, so a pointer never moves under a read in progress. A port
never accepts a transfer while the logic behind it is in reset. This is why
each rail has ``desc_ready``, which is low while any part of the rail's
crossing is in reset. After it rises the rail returns its 16 credits in 16
consecutive ``rx_clk`` cycles.

``rail<r>_rx_rst_n`` alone
   The rx side of both crossing FIFOs clears at once and ``desc_ready``
   falls. Descriptors in the descriptor FIFO and placements in the placement
   FIFO are discarded. Once the core side sees the reset it flushes its
   crossing, sends one ``TAINT`` lookup to each of the eight banks, and turns
   every held fragment into a ``DROP`` lookup. An in-flight lookup is
   finished by its response. A ``placed`` response is discarded (the
   fragment is already counted), while a ``held`` or ``retry`` response
   becomes a ``DROP`` lookup. A bank that accepts the ``TAINT`` sweeps its
   128 rows, one per cycle through its normal read-modify-write pipeline,
   and sets status ``dropped`` on every live slot. It answers other lookups
   ``retry`` during the sweep. ``desc_ready`` rises again once both sides
   are out of reset and every ``DROP`` lookup of the flush has been answered.
   The rail's sequence check restarts with the first descriptor after the
   reset.

``core_rst_n``
   Every bank, the match unit, the completion unit and the core side of
   every rail reset, and every rail's crossing is held in reset with them.
   In-flight and held fragments, live messages, posted receives and queued
   completions are lost, and none of them gives a completion. After the
   release the banks write every slot free, one row a cycle for 128 cycles,
   while the match unit clears the way valid bits and zeroes its 64 epoch
   words one a cycle. Lookups are answered ``retry`` and ``post_ready`` stays low until the
   sweep is done (``STATUS`` bit 0).

``cfg_rst_n`` alone
   Only the configuration unit resets. ``CONTROL`` returns to its reset
   value and every counter clears. The datapath keeps running.

Every regional clock gate is open while its domain is in reset.

A rail reset also affects completions that are already on their way out.
From the cycle in which any ``TAINT`` lookup reaches a lane register until a
bank accepts its own ``TAINT``, that bank gives status ``dropped`` to every
completion it makes. At the same moment every record waiting in the
completion queues and merge stages behind the output register is marked
``dropped``. The record in the output register is left as it is, since its
data must stay stable while it is offered. The interval that the host must
allow for is therefore stated in ``doc/interface.rst`` as a window around the
reset (``doc/design_review.rst``, F7).

Messages whose fragments were discarded in the descriptor FIFO, or that were
sent while ``desc_ready`` fell, can never reach their fragment total. They are
marked ``dropped`` by the sweep but stay live until the host aborts their
keys (``ABORT_KEY``) after the rail's ``desc_ready`` has risen again. A
fragment of an aborted message that is still in the unit opens its slot
again, like any fragment that arrives after an abort.

Data flow and pipeline
----------------------

Rail partition
~~~~~~~~~~~~~~

A rail partition contains these units, in data-flow order from its south
edge to its north edge:

#. Descriptor input register and credit return on ``rx_clk``, one credit for
   each descriptor FIFO entry freed.
#. Descriptor FIFO, 16 entries, asynchronous with Gray-coded pointers. Its
   storage is written on ``rx_clk`` and keeps only the descriptor bits that
   are used.
#. Sequence check of ``rail_seq`` and the key hash. The hash maps the 10-bit
   key to a bank (3 bits) and a row (7 bits). It is a bijection, so two live
   messages never share a slot.
#. In-flight buffer of 8 entries and the lookup output, one lookup a core
   cycle. The in-flight entry number travels in the lookup as its ``id``, so
   a response carries only the outcome and the ``recv_id``. The rail sends
   ``TAINT`` lookups first, then retries and ``DROP`` lookups, then replays
   from the hold buffer, then new descriptors.
#. Hold buffer, ``HOLD_DEPTH`` entries (12, accepted range 8 to 15). It keeps
   the key, ``frag_idx``, ``frag_last`` and ``payload_ref`` of every fragment
   answered ``held``, and replays the entries of a key when a release names
   it, or discards them when the release has its ``flush`` bit set.
#. Placement FIFO, 16 x 32 bits, from ``core_clk`` to ``rx_clk``, and the
   placement output register. A lookup is sent only while the FIFO has room
   for every placement that the lookups in flight could still produce, so the
   FIFO never overflows and ``place_valid`` needs no backpressure.

A response is handled when it reaches the rail, 7 cycles after its lookup
left. ``placed`` writes a placement command. ``held`` moves the entry to the
hold buffer, or turns it into a ``DROP`` lookup when the hold buffer is full.
``retry`` makes the entry eligible to be sent again. ``discard`` frees it.

Every partition port is registered inside the partition next to its pin. A
north-edge output is valid at most 150 ps after the partition's clock edge,
and an input must arrive 150 ps plus setup before the next one. That leaves
the top about 650 ps for a crossbar wire.

Crossbar and message banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rail's lookup goes into a lane register at the edge of the bank
cluster, where all eight bank arbiters see it. Every cycle each bank's
arbiter picks one message (row) among the lane registers that target the
bank, round robin over rails. A rail whose lookup has lost four times in a row
takes priority. Every lookup for the chosen row is accepted, at most one from
each rail, and the bank applies them in one read-modify-write. The fragment
bits are ORed into the bitmap, the count rises by the number of new
fragments, and duplicates are found per fragment. The other lookups are
answered ``retry``. Their responses are delayed so that they reach the rail 7
cycles after the lookup left, like every other response, and the crossbar
needs no credits.

Each bank owns 128 slots, with a message-state word and a bitmap word per slot
in two regfiles. The state word holds the state, the count, ``frag_last``,
the status, ``drop_count``, ``recv_id``, ``peer`` and ``msg_seq``. The update
stage forwards from every older operation whose write has not landed,
matched by row, so back-to-back operations on one row see each other.

At the bank input register a match result goes first, then a slot abort,
then a sweep row, then lookups. A match result has no backpressure, so it
is always taken in the cycle it arrives. A slot abort enters a bank only in a
cycle in which no match result enters any bank, because both send a release
and the release bus carries one a cycle.

Each bank has a completion queue (4 entries) and a match-request queue.
Lookups are accepted only while both queues have room for every operation
already in the bank pipeline plus the new one, and are answered ``retry``
otherwise. Backpressure therefore reaches the rails' in-flight buffers, their
descriptor FIFOs and finally the senders' credits.

The outcome of a lookup depends on the kind of lookup and the state of its
slot.

.. list-table::
   :header-rows: 1

   * - State
     - Fragment lookup
     - ``DROP`` lookup
   * - ``FREE``
     - Allocate the slot (``OPEN``) and answer ``held``. A header also
       queues its match request, and the slot goes to ``SEARCH``.
     - Allocate the slot and count the fragment as dropped.
   * - ``OPEN``
     - Answer ``held``. A header queues its match request (``SEARCH``).
     - Count the fragment as dropped.
   * - ``SEARCH``
     - Answer ``held``. A second header is discarded uncounted and sets
       status ``protocol``.
     - Count the fragment as dropped.
   * - ``MATCHED``
     - Set the fragment's bit, count it and answer ``placed``. A duplicate
       is discarded uncounted and sets status ``protocol``.
     - Count the fragment as dropped and set its bit.
   * - ``NOMATCH``
     - Count the fragment and answer ``discard``.
     - Count the fragment as dropped.

Counting a fragment as dropped raises the count and ``drop_count`` and sets
status ``dropped``. Before the match a ``DROP`` lookup changes only the
state word. The bitmap word is not touched until the match operation, because
it may hold a deferred header's match fields. A fragment whose ``frag_last``
differs from the slot's is counted, discarded and sets status ``protocol``.
When the count reaches ``frag_last + 1`` the bank queues a completion and
frees the slot.

A match result enters the owning bank as an operation of its own.
``MATCHED`` stores the ``recv_id``, clears the bitmap word and sets the slot
``MATCHED``. ``NO_MATCH`` sets ``NOMATCH``, and ``STALE`` sets ``NOMATCH`` with
status ``protocol``. Each of the three sends a release for the key to all
eight rails, from the same output stage as the lookup responses.
``DEFERRED`` stores the header's match fields in the bitmap word and marks the
row in a 128-bit deferred mask. The bank sends a deferred row again as a match
request, at most one every 16 cycles. When the count is already at the total
(every fragment dropped), the match operation completes the message.

Match unit
~~~~~~~~~~

The match unit holds the posted-receive table, the per-peer epoch counters
and the wait list. It takes at most one request a cycle and gives at most one
result a cycle.

The posted-receive table has 256 sets of 4 ways, one single-port SRAM per
way. A receive is stored in the set of its tag, in a free way, with its tag,
peer and ``recv_id``. The way valid bits are registers, so a match frees its
way without an SRAM write and a post finds a free way without a read. A post
whose set is full is returned on the completion output as ``post_full``. Each
set also has six age bits in registers, one per pair of ways, written when a
receive is stored (every valid way of the set is older than the new one). A
search reads the four ways of the set, compares them in the read cycle, and
the age bits pick the oldest hit, so the receive posted first wins however
long it has waited.

The epoch table holds a 16-bit counter for each of 256 peers, four to a word
of one regfile. An unordered header is searched at once. An ordered header is
compared with its peer's epoch. An equal header is searched and the epoch is
raised by one, matched or not. A header 1 to 32,767 ahead waits in the
16-entry wait list, and is searched when the epoch reaches it. A header behind
its epoch is ``STALE``. Increments still in the pipeline are forwarded to the
compare, and a header entering the wait list is checked against the increment
of the same cycle, so a header never waits for an epoch that has already
passed. A header that finds the wait list full is returned to its bank as
``DEFERRED``. The unit never blocks its input, and a header equal to its
epoch never needs a wait-list entry, so the expected message always proceeds.

Completion and configuration units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion merge takes the eight banks' queues round robin through two
register stages across the cluster to the completion unit at the east end.
There an 8-entry queue also takes the match unit's ``post_full`` records and
feeds the ``cmpl_valid``/``cmpl_data`` output register.

The configuration unit is an AXI4-Lite slave on ``cfg_clk``. It passes
requests to the core-clock units as levels held until the unit acknowledges
them, so a ``cfg_clk`` level seen on two ``core_clk`` edges acts once.
Counters live in their units and are read through registers at the east end.
An epoch access or a slot abort wakes the clock gate of the unit it reaches,
and the AXI ready or response waits until the access is done. A slot abort of
a message whose header search is pending is refused with ``SLVERR``.

Ordering rule
-------------

The bank is the only point of order for a message. A lookup that read the slot
before the match operation reaches its rail as ``held`` before the release
does, and every lookup after the match operation reads the slot as matched.
Since the match unit gives at most one result a cycle and an abort waits for a
cycle without one, at most one release is on the bus in any cycle.

The header is treated like any fragment. Its lookup is answered ``held``, and
the same lookup queues the match request with the match fields that it
carries. The release replays the header with the other held fragments, so
every placement answers a lookup of its own rail. The match operation neither
counts nor places a fragment.

Every fragment is counted exactly once at its bank, whether it is placed,
discarded or dropped. The outcomes are these:

* ``placed``: the slot is matched and the fragment is new.
* ``held``: the slot is not matched yet, and the fragment waits in the hold
  buffer for its release.
* ``retry``: the arbiter chose another row, the bank's queues are short of
  space, or a sweep runs. Nothing is counted.
* ``deferred``: an ordered header is ahead of its epoch and the wait list is
  full. The bank keeps the header and searches again later.
* ``dropped``: a fragment answered ``held`` finds its hold buffer full, or a
  rail reset flushes it. The message completes with ``dropped``.
* ``no_match``: the header finds no receive. Every fragment is counted and
  discarded, and none is placed.
* protocol error: a duplicate fragment or header, a differing ``frag_last``,
  or a stale ordered header. The message completes with ``protocol``, and
  fragments placed before the fault was seen stay placed.

A completion record carries the ``recv_id`` whenever the message was matched,
whatever its status.

Bank path
---------

A fragment of a matched message takes this path when nothing contends for
it. Cycle 0 is the cycle in which the lookup is in the rail's ``lkp`` output
register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Clock
   * - 0
     - lookup register at the partition's north edge
     - partition
   * - 1
     - crossbar lane register at the edge of the bank cluster
     - ungated
   * - 2
     - arbiter result in the bank input register
     - ungated
   * - 3
     - SRAM read of the state and bitmap words
     - bank gate
   * - 4
     - update, forwarding and write back
     - bank gate
   * - 5
     - bank output register (response, release, completion request)
     - bank gate
   * - 6
     - response return register, first completion merge stage
     - ungated
   * - 7
     - rail's ``rsp`` input register, second completion merge stage
     - partition, ungated
   * - 8
     - completion queue at the east end
     - ungated
   * - 9
     - completion output register
     - ungated

A fragment that completes its message is therefore visible on ``cmpl_valid``
in cycle 9, within the 10 core cycles that the unit must meet. Because the lane
registers, the arbiters and the bank input registers run on the ungated clock
and the bank gate covers cycle 3 onward, the gate opens in time for the first
lookup after an idle period.

First-pass latency
------------------

The first pass of a message runs from its header lookup to the replay of its
held fragments. The budget below assumes that the posted receive is already
stored, that nothing contends for the bank, the match unit or the release
bus, and that the header is unordered or equal to its epoch.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Ends in cycle
   * - Header lookup through the bank update (slot to ``SEARCH``, request
       queued)
     - 4
     - 4
   * - Match request from the bank queue to the match unit's input register
     - 3
     - 7
   * - Search (SRAM read with tag compare, oldest-hit and epoch decision,
       result register)
     - 3
     - 10
   * - Result to the bank input register, across the cluster
     - 2
     - 12
   * - Match operation (read, update, output register with the release)
     - 3
     - 15
   * - Release to the rail's ``rel`` input register
     - 2
     - 17
   * - Hold-buffer compare and replayed lookup
     - 2
     - 19
   * - Replayed header through the bank path to the completion output
     - 9
     - 28

The budget is 28 cycles. The specification's bound is 32 core cycles from the
header lookup to the completion of a one-fragment message, and is to be
confirmed by the latency run (``test=latency``). The bound also holds when the
bank and match gates are closed at the start.

The bench sees only the ports. From the ``rx_clk`` edge that samples a
descriptor at the port, the lookup leaves the partition within 12 core cycles
when the descriptor FIFO is empty (two ``rx_clk`` cycles to the FIFO write,
two synchroniser cycles and up to one of phase, then FIFO read, sequence check
and lookup output). At the ports the bounds are therefore these:

* the last fragment of a matched message: ``cmpl_valid`` high at most 22 core
  cycles after the ``rx_clk`` edge that samples its descriptor,
* a one-fragment message: at most 44 core cycles.

Throughput
----------

At line rate the eight rails deliver 8 x 390.625 MHz = 3.125 fragments per
core cycle, which the workload run measures as at least 3,100 placements per
1,000 core cycles (``FIGURE placements_per_kcycle``).

Every message needs one search, which reads all four ways, and one posted
receive, which writes one way. Both use the single port of the way SRAMs, so
the match unit sustains at most 0.5 messages a core cycle. At 3.125 fragments
a cycle a message must therefore have at least 3.125 / 0.5 = 6.25, that is 7
fragments, for the unit to run at line rate. Shorter messages are throttled
through ``retry`` and the senders' credits. Deferred headers sent again take
search cycles as well.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Organisation
     - Clock
   * - Message state
     - 8
     - ``fakeregfile_128x64``
     - two-port, one per bank, 128 slots
     - bank gate
   * - Completion bitmap
     - 8
     - ``fakeregfile_128x64``
     - two-port, one per bank, 64 fragments a message
     - bank gate
   * - Posted receives
     - 4
     - ``fakeram_256x64``
     - single-port, one per way, 256 sets
     - match gate
   * - Epoch counters
     - 1
     - ``fakeregfile_64x64``
     - two-port, four 16-bit counters a word
     - match gate

Every macro sits behind a wrapper in ``rtl/mem``. The project writes each
macro's simulation model from its LEF and Liberty pins, because the kit's
models do not match them. Read data is registered and arrives about 0.22 ns
after the clock edge, which leaves about 0.7 ns of logic in the read cycle.
Note that the kit's SRAM views are typical only, so every timing and power
figure that rests on them is an estimate.

The SRAM clock pins are planned about 30 ps ahead of the registers that drive
them, inside the skew window, so that the macros' hold time costs at most one
buffer an input. The tag compare follows the posted-receive read in the same
cycle. The four way macros therefore stand as two mirrored pairs with their
pins facing the compare logic between them.

Floorplan
---------

The outline is a wide rectangle with every pin on the south edge. Sizes
below start from 0.15 um2 a placed cell and are recomputed from the first
synthesis.

.. list-table::
   :header-rows: 1

   * - Region
     - Position
     - Contents
   * - South strip, about 10 um tall
     - along the south edge
     - pin buffers, clock multiplexers, the ``core_clk`` trunk, the port
       registers at the east end
   * - Partition row
     - above the strip
     - eight partitions of 72 x 99 um, 8 um channels, partition r under
       rail r's pins
   * - Bank cluster
     - above partitions 2 to 5
     - eight bank tiles, each two regfiles mirrored to face the bank logic
       between them
   * - Match unit
     - above partitions 6 and 7
     - four posted-receive macros as two facing pairs, the epoch regfile,
       the wait list
   * - East region, about 60 um wide
     - east of partition 7
     - posted-receive input, completion output, configuration unit,
       ``cfg_clk`` tree

Partition
~~~~~~~~~

Utilization is the standard-cell area in the routed layout (taps included,
fill and decap not) over the core area. Scan flops, the clock tree, repair
and hold buffers add about 25% to the synthesized area, so the outline is
sized from 1.25 times that area at 58%:

* synthesized area: 22,000 x 0.15 um2 = 3,300 um2,
* expected routed area: 3,300 x 1.25 = 4,125 um2,
* core area: 4,125 / 0.58 = 7,112 um2.

With the width set by the row below, that is 72 x 99 um (7,128 um2).

Top
~~~

The row is eight partitions and seven channels, 8 x 72 + 7 x 8 = 632 um.
With the east region of 60 um and about 8 um of edge margin the die is 700 um
wide. The channels are 8 um, under the 10 um allowed, and the one between
partitions 3 and 4 carries the clock spine.

Top utilization counts the partitions' outlines, the SRAMs and the top's
standard cells over the top's core area, and is 52%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Eight partitions, 8 x 7,128
     - 57,024
   * - 16 ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 4,494
   * - 1 ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 234
   * - 4 ``fakeram_256x64`` (16.72 x 42.0 um)
     - 2,809
   * - Top's own cells, 18,000 x 0.15 x 1.25
     - 3,375
   * - Hold buffers, one on each of 2,742 SRAM inputs, x 0.15
     - 411
   * - Total
     - 68,347

The core is then 68,347 / 0.52 = 131,400 um2, which at 700 um wide is about
188 um tall. The die of about 700 x 188 um leaves about 79 um above the
partitions for the bank band, enough for the 42 um posted-receive macros and
the lanes. Without the early SRAM clock, about five hold buffers an input
would add 1,650 um2 and 3 um of height.

About 1,743 pins share the 700 um edge. The east region's 413 pins (posted
receives, completions, AXI4-Lite, ``cfg_clk``, ``cfg_rst_n`` and scan) fit
in 60 um at three M5 tracks a pin.

Crossbar wiring
~~~~~~~~~~~~~~~

Rail lanes rise from each partition's north edge into the band and run
east or west to the bank cluster. The top has no horizontal layer over the
partitions, because they use M1 to M6 and M7 is vertical. A lane is 85 wires,
a response lane 16 and the release bus 12. Rails 0 and 1, with their counters,
cross the cluster's west edge on about 350 wires. Rails 6 and 7, the match and
completion streams, and the counters of the banks and of rails 0 to 5 cross
its east edge on about 1,650 wires, 900 of them bank counters. Inside the
cluster the lanes run side by side on M2, M4 and M6 beside the macros and on
M6 over them, about 3,400 horizontal tracks in a 79 um band. Check this at
the first global route, and widen the cluster over partitions 1 to 6 if it
overflows.

Macros keep their north or mirrored orientation, with their pins (left edge,
M4) facing their logic, and stand flush to a row edge or at least 14 um from
rows.

Clock plan and trunk
--------------------

``core_clk`` enters at the center of the south edge and is distributed as a
trunk. It runs east and west along the south strip with one tap at each
partition's ``core_clk`` pin, and a spine runs north through the channel
between partitions 3 and 4 to the bank band. Every core sink is planned at
500 ps from the pin: about 200 ps of trunk to the tap and about 300 ps of
local tree below it.

.. list-table::
   :header-rows: 1

   * - Tap
     - Planned latency from the ``core_clk`` pin (SS)
   * - Partition ``core_clk`` pins, eight taps
     - 200 ps each
   * - Message-bank gate and match gate
     - 200 ps each
   * - Band ungated tap (lane registers, arbiters, bank input registers,
       enable registers)
     - 200 ps
   * - East ungated tap (port registers, configuration unit's core side)
     - 200 ps

The limits are 600 ps of insertion, 100 ps of skew across the domain, 80 ps
inside a partition, and 20 ps between a tap's planned and measured latency.
They are divided as follows:

* every tap is within 10 ps of its plan,
* every local tree spreads its sinks over at most 60 ps, centred on its
  planned 300 ps (within 270 ps to 330 ps of its tap).

Every core sink then lies between 460 ps and 540 ps, which gives at most
80 ps of skew across the domain and 60 ps inside a partition, and 60 ps of
margin on insertion. The spread alone does not bound the skew, because two
trees of 60 ps spread with different means can differ by far more
(``doc/design_review.rst``, F1). A tap's plan may be moved to make up for its
tree's measured mean, as long as every sink stays in the 460 ps to 540 ps
window.

There are ten regional clock gates: one inside each partition next to its
clock pin, one over the message banks and one over the match unit. Each gate
enable comes from a register on the ungated clock, one cycle after the
registered idle state, and has no timing exception. The enable registers are
balanced with the other sinks at 500 ps, and a gate sees the clock about
300 ps (at most 350 ps) before the flops that it feeds. An enable launched at
500 ps must reach its gate by the gate's next edge at 1,200 ps, so it has
about 700 ps at SS (650 ps at the 350 ps limit), less the clock-to-output,
the gate's setup and 30 ps of uncertainty. On hold the enable is launched
about 300 ps after the gate's edge, which covers the hold time at FF. Every
enable is timed at SS and FF. The gates pass the clock in ``shift`` (enable
ORed with ``scan_en`` in the gate's test pin).

* A partition wakes when its descriptor FIFO is not empty, as seen by the
  ungated synchroniser, and stays awake while its in-flight or hold buffer is
  not empty, a response or release is in its input registers, or a flush
  runs.
* The banks wake on any valid lane register and stay awake while an
  operation is in stages 2 to 5, a match request is outstanding, a row is
  deferred, an abort is pending, a sweep runs or completions are queued.
* The match unit wakes on a match request or ``post_valid`` registered on
  the ungated clock, a pending epoch access, or a wait-list entry.

If an enable closes at one corner and fails at the other, compare the slack
of a sample of endpoints at both corners. A loss proportional to path delay
points to the libraries or derates, and a constant offset to the constraints
(the reference note on slack loss between hot and cold corners, its worked
example of four endpoints). Note that at low voltage a cold library can be
the slower one (temperature inversion, same note, its library check at
0.72 V). The kit has no cold SS library, so that case is not timed.

``rx_clk<r>`` enters under its partition and reaches only that partition,
with at most 600 ps of insertion and 80 ps of skew. ``cfg_clk`` serves the
configuration unit at the east end and is balanced with the east tap's
``core_clk`` sinks at 500 ps.

Wide registers with enables (FIFO entries, hold-buffer entries, pipeline
stages with valids) also get synthesis clock gates, so that an idle design
draws little beyond the trunk, the ``rx_clk`` roots and leakage. Standard-cell
power with all rails idle must stay at most 15% of the full-load figure.

Power grid and IR drop
----------------------

The static IR limit of 3% on each supply net is divided into 0.5% inside a
partition and 2.5% at the top, because the two drops add. At the TT supply of
0.7 V that is 3.5 mV and 17.5 mV.

The partition grid uses M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps. The top adds M5 straps over the SRAMs to reach their
M4 supply pins, M7 straps that join the partitions' M6 straps, and an M8 and
M9 mesh. Power enters from flip-chip bumps, VDD and VSS each on its own 40 um
grid, offset from each other by half a pitch. The top's sign-off
configuration gives the points on the straps under each bump as
``power.sources``.

For IR analysis each two-port macro draws 4 mW and each single-port macro
5 mW at 1 GHz, 88 mW for all 21. The 16 bank regfiles put 64 mW on a cluster
of about 312 x 70 um, about 3 W/mm2, so an early IR run of the top with these
powers comes before the bump map is fixed.

Test
----

Every register except the reset synchronisers' flops is a scan flop. There
are 18 chains. Each partition has two, one for its ``rx_clk`` registers and
one for its ``core_clk`` registers, on ``scan_in[2r+1:2r]`` and
``scan_out[2r+1:2r]``, so that each chain stays inside one clock tree. The top
has chains 16 and 17. No chain ends on a synchroniser's first stage.

In ``shift`` (``test_mode`` and ``scan_en`` high) the clock multiplexers
select ``scan_clk`` at every root, the regional gates pass it, and the reset
synchronisers pass their reset input straight through. A shift simulation
through every chain runs on the netlist.

Protocol models
---------------

The ordering and replay rules are the unit's main job, so they are
model-checked in Murphi. ``make model`` runs both models, each at the
smallest size at which requests collide.

``model/messages.m`` covers messages striped over two rails, headers, a small
hold buffer that fills, releases, drops, deferral, epochs and a small wait
list, match and no match, ordered and unordered messages, and a rail reset.
Any message that a state does not expect is an error. It checks that every
fragment is counted exactly once, that a message completes exactly once with
the right status, that no placement is made without a lookup or for a message
without a match, that ordered messages of a peer match in order, and that
every message completes once the senders stop.

``model/pipeline.m`` covers the bank pipeline cycle by cycle (arbiter, input
register, SRAM read, update with forwarding, write back, output) with the
state and bitmap words of a few rows, the match operation's priority, and the
match unit's epoch read-modify-write with forwarding and the wait list. It
has only the stalls and bypasses stated here. It checks counts and bitmaps
against a golden count, the order of grants and ordered headers, and deadlock.

Each model also runs with its protecting rule removed (``make -C model
faults``) and must then report an error.

Model results
~~~~~~~~~~~~~

This section records, for each model, its size, state count, run time, what
it leaves out, and each counterexample with the bench case that replays it
(``test=model_traces``). The models had not been run when this version was
written.
