Calaisa-RMU specification
=========================

Calaisa-RMU reassembles the messages that the network adapter stripes over
its eight 200G ports (rails) and matches each message to a receive that the
host has posted. Eight copies of one hardened rail partition take fragment
descriptors from the ports. The top routes every fragment over a crossbar to
the message bank that owns its message. The bank counts the fragment, tells
the rail where to place it, and reports a completion when the message is
whole. The unit is built in ASAP7 with a 1.0 GHz core clock and 21 SRAMs.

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

Data flow and pipeline
----------------------

Rail partition
~~~~~~~~~~~~~~

A rail partition contains these units, in data-flow order from its south
edge to its north edge:

#. Descriptor input register and credit return on ``rx_clk``, one credit for
   each descriptor FIFO entry freed.
#. Descriptor FIFO, 16 entries, asynchronous with Gray-coded pointers. Its
   storage is written on ``rx_clk`` and keeps only the 111 descriptor bits
   that are used.
#. Sequence check of ``rail_seq`` and the key hash. The hash maps the 10-bit
   key to bank ``key[2:0] ^ key[5:3] ^ key[8:6]`` and row ``key[9:3]``. It
   is a bijection, so two live messages never share a slot.
#. In-flight buffer of 8 entries and the lookup output, one lookup a core
   cycle. The entry number travels in the lookup as its ``id``, so a response
   carries only the outcome and the ``recv_id``.
#. Hold buffer, ``HOLD_DEPTH`` entries (15). It keeps the bank, row,
   ``frag_idx``, ``frag_last`` and ``payload_ref`` of every fragment answered
   ``held``. A release that names its key marks the entries for replay, and a
   release with its ``flush`` bit set discards them.
#. Placement FIFO, 16 x 32 bits, from ``core_clk`` to ``rx_clk``, and the
   placement output register.

Each cycle the rail sends at most one lookup, chosen in this order:

#. an in-flight entry waiting to be sent again (a retry, or a ``DROP``
   notice), lowest entry number first,
#. a ``TAINT`` lookup of a flush (see Resets),
#. a hold-buffer entry marked for replay, sent as ``LKP_REPLAY``,
#. a new descriptor, sent as ``LKP_FRAG``.

Hold-buffer entries marked for replay are sent in batches. A batch takes
every entry marked when it starts, lowest entry number first, and an entry
marked later waits for the next batch.

A new lookup needs a free in-flight entry. Since a response arrives 7
cycles after its lookup left, an entry can be sent again 8 cycles after it
was last sent at the earliest.

A replay is marked as such so that the bank never takes it for a header.
Fragment 0 sent again after its release therefore starts no second search,
and every message is offered to the match unit once.

The rail handles each response in the cycle it arrives:

* ``placed`` writes the placement command into the placement FIFO. When the
  FIFO is full, or an older placement is waiting, the in-flight entry keeps
  the placement and writes it as soon as the FIFO has room. Waiting
  placements are written in the order of their responses, from a queue of
  in-flight entry numbers. Lookups are not held back for FIFO space.
* ``held`` moves the fragment to the hold buffer. When the release for its
  key arrives in the same cycle the entry stays in flight and is sent again
  as a replay. When the hold buffer is full the entry turns into a ``DROP``
  lookup.
* ``retry`` makes the entry eligible to be sent again.
* ``discard`` frees the entry.

The placement FIFO is 16 entries deep because a release replays a burst of
held fragments at up to one lookup a core cycle, while the rx side drains
one placement every 2.56 ns. A placement that finds the FIFO full waits in
its in-flight entry and keeps that entry from new lookups. With 8 entries
and every fragment held and replayed, a rail reached 382 placements per
1,000 core cycles against a line rate of 390.6. With 16 it reaches 390.3.

Every partition port is registered inside the partition next to its pin,
and the flow holds those registers at their pins through global placement.
``desc_ready`` and ``desc_credit`` also pass a gate with the core reset (see
Resets).
A north-edge output is valid at most 150 ps after the partition's clock
edge, and an input must arrive 150 ps plus the register's setup time (25 ps
at SS) before the next one. That leaves the top about 650 ps for a crossbar
wire. The top must also hold every north-edge input for 60 ps after the
partition's clock edge. Each of the two checks at a port register loses
about 33 ps to the 5% derates on the partition's 330 ps clock tree, which
the timer does not credit back when a port budget counts from the mean
clock arrival, so with no hold budget the 150 ps window cannot hold both
setup and hold. The crossbar's response and release wires, which are the
top's shortest paths into a partition, run from the bank cluster through
the band, and flat timing checks that they meet the budget.

The rail counts descriptors (32 bits), sequence errors and drops (16 bits
each). The descriptor counter is two 16-bit halves with a registered carry,
so every count reaches the ``stat_*`` port one cycle after its event.

Crossbar and message banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rail's lookup goes into a lane register at the edge of the bank
cluster, where all eight banks see it. Headers and other lookups are taken
by two mechanisms.

At most one header is taken in a cycle across the cluster, because the
match unit takes one request a cycle. A header is a ``LKP_FRAG`` or
``DROP`` lookup of fragment 0. The header pick chooses one header among the
lane registers, round robin, with a rail whose lookup has lost four times in
a row first. Only headers whose bank can take one are offered. Each bank
registers that flag a cycle ahead and clears it for anything that could put
a match request in flight, so a bank may look full one cycle longer than it
is. The cycle's header, with every other lane of its message, goes first at
its bank, so the match fields (57 bits) of only one header travel down the
pipeline stages that the banks share. Every other header is answered
``retry``.

For the remaining lookups each bank's arbiter picks one message (row) among
the lane registers that target the bank, round robin over rails, with the
same priority for a rail that has lost four times. Every lookup for the
chosen row with the same ``frag_last`` is accepted, at most one from each
rail, and the bank applies them in one read-modify-write. A lookup of that
row with a different ``frag_last`` is answered ``retry`` and is counted as a
mismatch when it wins. The other lookups are answered ``retry``. Their
responses are delayed so that they reach the rail 7 cycles after the lookup
left, like every other response, and the crossbar needs no credits.

Each bank owns 128 slots, with a message-state word and a bitmap word per
slot in two regfiles. The state word holds the state, the count,
``frag_last``, the status bits, ``drop_count``, ``recv_id``, ``peer``,
``msg_seq`` and a revisit bit. The update stage forwards the state word from
every older operation whose write has not landed, matched by row. The bitmap
is written through the macro's write mask (bits set or cleared), so it needs
no forwarding.

Each bank's input register takes, in this order of priority:

#. a match result (it has no backpressure),
#. a row of the clearing sweep after ``core_rst_n``,
#. a row of a ``TAINT`` sweep,
#. a slot abort, taken only in a cycle with no match result registered for
   any bank, because both send a release and the bus carries one a cycle,
#. a revisit probe,
#. the cycle's header with its message, then the arbiter's row.

Each bank has a completion queue of 4 entries and a match-request register.
A lookup is accepted only while the completion queue has room for every
operation already in the bank pipeline plus the new one, and is answered
``retry`` otherwise. Backpressure therefore reaches the rails' in-flight
buffers, their descriptor FIFOs and finally the senders' credits.

The outcome of a lookup depends on its kind and on the state of its slot.
A ``LKP_REPLAY`` is treated as a fragment lookup that is never a header.

.. list-table::
   :header-rows: 1

   * - State
     - Fragment or replay lookup
     - ``DROP`` lookup
   * - ``FREE``
     - Allocate the slot (``OPEN``) and answer ``held``. A header also
       stores its match fields in the bitmap word and queues its match
       request, and the slot goes to ``SEARCH``.
     - Allocate the slot and count the fragment as dropped. A drop of
       fragment 0 also starts the search, like a header.
   * - ``OPEN``
     - Answer ``held``. A header starts the search (``SEARCH``).
     - Count the fragment as dropped. A drop of fragment 0 starts the
       search.
   * - ``SEARCH``
     - Answer ``held``. A second header is discarded uncounted and sets
       status ``protocol``.
     - Count the fragment as dropped.
   * - ``MATCHED``
     - Set the fragment's bit, count it and answer ``placed``. A duplicate
       is discarded uncounted and sets status ``protocol``.
     - Set the fragment's bit and count it as dropped. A drop of a
       fragment already counted only sets status ``dropped``.
   * - ``NOMATCH``
     - Count the fragment and answer ``discard``.
     - Count the fragment as dropped.

``DROP`` and ``TAINT`` lookups are answered ``discard``. Counting a fragment
as dropped raises the count and ``drop_count`` and sets status ``dropped``.
Before the match a ``DROP`` changes only the state word, because the bitmap
word holds the header's match fields until the match operation clears it.
Duplicates are never counted, whether they arrive in one cycle or after the
match. A second header in the same cycle as the first is answered
``retry``. A fragment whose ``frag_last`` differs from the slot's is counted,
discarded and sets status ``protocol``. Such a header, or such a ``DROP`` of
fragment 0, still starts the search of an ``OPEN`` slot with its match fields,
as any header does, so the key is released, the held fragments are replayed
and the message completes with ``protocol``. When the count reaches
``frag_last + 1`` the bank queues a completion and frees the slot.

A match result enters the owning bank as an operation of its own, and is
ignored when its row is not in ``SEARCH``. ``MATCHED`` stores the
``recv_id``, clears the bitmap word and sets the slot ``MATCHED``.
``NO_MATCH`` sets ``NOMATCH``, and ``STALE`` sets ``NOMATCH`` with status
``protocol``. Each of the three sends a release for the key to all eight
rails, from the same output stage as the lookup responses. When the count is
already at the total (every fragment dropped), the match operation completes
the message. If the completion queue is full at that moment, the completion
is owed and the row's revisit bit is set.

``DEFERRED`` sets the row's revisit bit, and the match fields stay in the
bitmap word. Each bank counts its rows with the bit set and runs a probe
that steps through the rows, one row a probe, when no lane targets the bank,
and ahead of lookups once every 16 cycles. A probe that finds a deferred row
loads the fields from the bitmap word and sends the match request again. The
next probe waits until 16 cycles have passed since that resend, so every
deferred row that a probe finds is sent again, at most one resend every 16
cycles a bank. A probe that finds an owed completion makes it. Probes wait
while a header for the bank is being answered ``retry``, so that a probe
cannot take the match-request register each time just before the header
returns, and once a header is taken the next probe goes ahead of the next
header. Every row with its bit set is thus visited once in each pass of 128
probes. Probes follow each other within 16 cycles, or 19 cycles after a
resend, so a pass takes at most 2,432 cycles plus the cycles in which a probe
waits for room in the completion queue, for the match-request register to
empty, for one header, or for a sweep or an abort.

Match unit
~~~~~~~~~~

The match unit holds the posted-receive table, the per-peer epoch counters
and the wait list. Requests and posts enter through two-entry input buffers
on the ungated clock. The unit gives at most one result a cycle, and
``mreq_ready`` and ``post_ready`` come from the buffers.

The posted-receive table has 256 sets of 4 ways, one single-port SRAM per
way. A receive is stored in the set of its tag, in the lowest free way, with
its tag, peer and ``recv_id``. The way valid bits are registers, so a match
frees its way without an SRAM write and a post finds a free way without a
read. A post whose set is full is returned on the completion output as
``post_full``. Each set also has six age bits in registers, one per pair of
ways, written when a receive is stored (every valid way of the set is older
than the new one). The age bits order the valid ways strictly, so the
receive posted first wins however long it has waited.

The pipeline has these stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - pick
     - chooses the operation (a woken wait-list entry, a header, a post or
       an epoch access) and reads the set's valid and age bits
   * - access
     - drives the SRAM enables, and for a post the free way and the new age
       bits
   * - read
     - compares the four ways in the read cycle, and forwards epoch
       increments still in flight
   * - decide
     - picks the oldest hit by the age bits, decides the epoch action,
       writes the epoch and wakes wait-list entries
   * - output
     - result register toward the banks

A result leaves 4 cycles after its request is picked. Headers and posts take
turns at the pick, and a woken wait-list entry goes ahead of new requests. A
post keeps its turn until it is picked, since a header of its set picked
while the set is closed would close it again.
An epoch access waits at most one cycle. A search closes its set until its
match is written, at most 4 cycles, because the way that it frees is known
only then. A post in flight passes its new valid and age bits to the next
operation of its set instead. ``post_ready`` can therefore be low for up to
about 8 cycles. A woken header passes a relaunch register before the pick,
so woken headers advance one every 5 cycles (16 take 80 cycles).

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

Software epoch accesses go through the same pipeline. A written value stands
over a search of the same peer in the same cycle, and a write also wakes
waiting headers at the written value.

Completion and configuration units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The completion merge takes the eight banks' queues round robin through two
register stages across the cluster to the completion unit at the east end.
There a 2-entry queue also takes the match unit's ``post_full`` records and
feeds the ``cmpl_valid``/``cmpl_data`` output register. A completion record
carries the ``recv_id`` whenever the message was matched, whatever its
status.

The configuration unit is an AXI4-Lite slave on ``cfg_clk``. It passes
requests to the core-clock units as levels held until the unit acknowledges
them, so a ``cfg_clk`` level seen on two ``core_clk`` edges acts once.
An epoch access or a slot abort wakes the clock gate of the unit it reaches,
and the AXI ready or response waits until the access is done. A slot abort
of a message whose header search is pending is refused with ``SLVERR``.

The counters stay in their units and are collected by a chain along the
partition row, one register stage at each partition pitch. Stages 2 to 5
also take the two banks above them and stage 6 the match unit, so no hop is
longer than a partition pitch. The select travels west and the counter word
east, one stage a cycle, so a counter read waits 8 ``cfg_clk`` cycles for
the chain. The counter clear is held for 3 ``cfg_clk`` cycles, and for the
whole of a ``cfg_rst_n`` reset.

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
* ``retry``: the bank took another row, another header or an operation of
  its own, its completion queue is short of space, or a sweep runs. Nothing
  is counted.
* ``deferred``: an ordered header is ahead of its epoch and the wait list is
  full. The bank keeps the header and searches again later.
* ``dropped``: a fragment answered ``held`` finds its hold buffer full, or a
  rail reset flushes it. The message completes with ``dropped``.
* ``no_match``: the header finds no receive. Every fragment is counted and
  discarded, and none is placed.
* protocol error: a duplicate fragment or header, a differing ``frag_last``,
  or a stale ordered header. The message completes with ``protocol``, and
  fragments placed before the fault was seen stay placed.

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
     - crossbar lane register at the edge of the bank cluster, header pick
       and arbiter
     - ungated
   * - 2
     - bank input register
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

The first pass of a message runs from its header lookup through the match to
the replay of its held fragments. The budget below assumes that the posted
receive is already stored, that nothing contends for the bank, the match
unit or the release bus, and that the header is unordered or equal to its
epoch. Each row ends in the cycle in which its result is registered.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Ends in cycle
   * - Header lookup through the bank update (slot to ``SEARCH``, request in
       the bank's match-request register)
     - 5
     - 5
   * - Cluster's request register toward the match unit
     - 1
     - 6
   * - Match unit input buffer, pick
     - 1
     - 7
   * - Access, read with the tag compare, decide
     - 3
     - 10
   * - Result register
     - 1
     - 11
   * - Result register at the cluster, then the bank's match operation
       (input register, read, update, output register with the release)
     - 5
     - 16
   * - Release to the rail's ``rel`` input register
     - 2
     - 18
   * - Hold-buffer entry marked for replay, replayed lookup in the ``lkp``
       register
     - 2
     - 20
   * - Replayed header through the bank path to the completion output
     - 9
     - 29

The budget is 29 core cycles from the header lookup to the completion of a
one-fragment message, against a bound of 32. It also holds when the bank and
match gates are closed at the start.

The bench sees only the ports. From the ``rx_clk`` edge that samples a
descriptor, the lookup leaves the partition within 12 core cycles when the
descriptor FIFO is empty. At the ports the bounds are therefore these:

* the last fragment of a matched message: ``cmpl_valid`` high at most 22 core
  cycles after the ``rx_clk`` edge that samples its descriptor,
* a one-fragment message: at most 44 core cycles.

The latency run (``test=latency``) measures 16.6 to 17.5 core cycles for the
last fragment of a matched message and 36.7 to 37.4 for a one-fragment
message, with the gates open and closed. The crossing therefore takes about
8 core cycles, and the first pass about 29, as budgeted.

Throughput
----------

At line rate the eight rails deliver 8 x 390.625 MHz = 3.125 fragments per
core cycle. The goal is at least 3,100 placements per 1,000 core cycles
(``bench_placements_per_kcycle``), and the same bar is set for messages of 7
fragments (``bench_seven_fragment_placements_per_kcycle``).

Every message needs one search, which reads all four ways, and one posted
receive, which writes one way. Both use the single port of the way SRAMs, so
the match unit sustains at most 0.5 messages a core cycle. At 3.125 fragments
a cycle a message must therefore have at least 3.125 / 0.5 = 6.25, that is 7
fragments, for the match unit to keep up. That is a necessary condition, not
a sufficient one.

The rates depend on the traffic, so each figure below comes with its own.
For the fragment rates every rail is driven at line rate, with its
``rx_clk`` within 100 ppm of 390.625 MHz, and its sender has a descriptor
ready whenever it holds a credit. Messages are unordered. Fragment i of a
message is sent on rail (s + i) mod 8, where s moves on by one for each
message. In index order each rail sends its fragments of a message in
ascending index, so the header leaves first. In random order every message
is sent in its own random permutation, each fragment still on its rail. Each window lasts 20,000 core cycles and follows 4,000
cycles of the same traffic. The workload run (``test=workload``) keeps 24
receives posted ahead of their messages, each accepted at least 20 cycles
before its message goes to the rails. The latency run (``test=latency``)
posts each receive just before its message, with at most two such posts
waiting.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Figure
     - Sign-off, seed 1
     - ``make bench``, seeds 1 to 6
   * - 8 to 64 fragments, index order (``test=workload``)
     - ``placements_per_kcycle_index_order``
     - 3,077
     - 3,050 to 3,102
   * - 8 to 64 fragments, random order (``test=workload``)
     - ``placements_per_kcycle_random_order``
     - 2,992
     - 3,004 to 3,017
   * - 7 fragments, index order (``test=latency``)
     - ``seven_fragment_placements_per_kcycle_index_order``
     - 2,607
     - 2,599 to 2,633
   * - 7 fragments, random order (``test=latency``)
     - ``seven_fragment_placements_per_kcycle_random_order``
     - 2,613
     - 2,609 to 2,627

``FIGURE placements_per_kcycle`` is the lower of the two workload windows,
and ``FIGURE seven_fragment_placements_per_kcycle`` the lower of the two
7-fragment windows, because a sender may use either order. In sign-off's
run they are 2,992 and 2,607, so neither goal is met. The bench that
``make bench`` builds has the probes bound in, and its random sequence
differs from sign-off's. With
``+seven_rails=7`` the latency run stripes its 7-fragment messages over rails
0 to 6 and leaves rail 7 idle. It then measures 2,413 to 2,438 placements
(seeds 1 to 3), against 2,734 offered.

The latency run also measures one-fragment messages, which show the match
unit's rate:

* 687 messages per 1,000 cycles (``messages_per_kcycle_posted_ahead``) with
  320 receives posted before any message is sent, counted over 400 cycles,
* 463 (``messages_per_kcycle``) with each receive posted just before its
  message, counted until all 320 messages complete.

With receives posted ahead the match unit only searches, and the rate is set
by the one header a cycle that the cluster takes and by the banks. With
receives alongside it stays under the 0.5 a cycle of the single port. Alone,
with posts and headers offered every cycle, the match unit sustains 0.496
searches and 0.495 posts a cycle (run bench-rate).

The fragment rates are limited by the rails, not by the match unit. The
release for a message reaches the rails 18 cycles after its header's lookup
(see First-pass latency), and by then a message of 36 fragments, the mean of
the workload, has arrived in full. Every fragment looked up before the
release is answered ``held`` and replayed, so it takes two lookups. Each
window of both runs prints the lookups taken and retried at the banks for
each descriptor, read from the bank and rail counters. Over seeds 1 to 6
they are these:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Lookups taken per descriptor
     - Retried per descriptor
     - Descriptors per 1,000 cycles
     - Fragments dropped in the window
   * - 8 to 64 fragments, index order
     - 1.67 to 1.69
     - 0.20 to 0.23
     - 3,116 to 3,120
     - 371 to 1,304
   * - 8 to 64 fragments, random order
     - 1.84 to 1.86
     - 0.20 to 0.21
     - 3,105 to 3,112
     - 1,807 to 2,086
   * - 7 fragments, 8 rails
     - 1.85 to 1.86
     - 0.85 to 0.88
     - 2,601 to 2,635
     - 16 to 63

Replays and retries go ahead of new descriptors on a rail's one lookup a
cycle, so the descriptor FIFOs fill and the senders wait for credits. With 7
fragments a rail needs about 2.7 lookups for each descriptor and takes 0.33
descriptors a cycle, which uses about 0.89 of its lookup slot. Over seven
rails it takes 0.35 descriptors a cycle at 2.56 lookups each, the same 0.89.
Most of the retries are row conflicts, because a bank takes one row a cycle.
Longer messages reach closer to line rate, because their later fragments
arrive after the release and are placed at once.

In the workload the larger loss is the hold buffer. A fragment answered
``held`` when its rail's 15 entries are full is dropped, and its message
completes ``dropped``. In random order the header comes on average halfway
through its message, so more fragments wait for it and more are dropped.
Together with the descriptors lost to credit waits, the drops account for
the 3,004 to 3,017 placements of random order.

Resets
------

Each reset can be asserted alone while traffic runs. The visible result of
each is listed in ``doc/interface.rst`` (Resets). The mechanisms are as
follows.

A reset that comes from another clock domain never reaches running logic
directly. It passes through ``rmu_sync_reset``, which synchronises both its
assertion and its release, and the receiving side uses it as a synchronous
flush. A port never accepts a transfer while the logic behind it is in reset.
This is why each rail has ``desc_ready``, which is low while any part of the
rail's crossing is in reset. After it rises the rail returns its 16 credits
in 16 consecutive ``rx_clk`` cycles.

The core side of each rail's crossing steps through four states:

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - ``RUN``
     - Normal operation. An rx reset, seen through the synchroniser, moves
       to ``FLUSH``.
   * - ``FLUSH``
     - Blocks FIFO reads, asks the rx side to flush, and waits for its
       acknowledge.
   * - ``CLEAR``
     - Clears the core-side pointers, and stays at least 8 core cycles so
       that the rx side sees settled pointers, and until the rx reset has
       ended. After an rx reset it also waits until the rail's flush has
       been answered at the banks and ``flush_hold`` is low.
   * - ``RELEASE``
     - Ends the rx side's flush, and returns to ``RUN`` once the rx side
       has left it.

``core_rst_n`` puts the sequence in ``FLUSH``, so a core reset runs the same
flush of the crossing. Resets close together merge into one flush. Both
clocks must run while either reset is asserted, because the flush needs
edges on both sides.

``rail<r>_rx_rst_n`` alone
   The rx side of both crossing FIFOs clears at once and ``desc_ready``
   falls. Descriptors in the descriptor FIFO and placements in the placement
   FIFO are discarded. Once the core side sees the reset it flushes its
   crossing and sends one ``TAINT`` lookup to each of the eight banks. While
   it flushes, a ``placed`` response is discarded (the fragment is already
   counted), while a ``held`` or ``retry`` response, a fragment waiting to be
   sent again and every hold-buffer entry become ``DROP`` lookups. A ``DROP``
   or ``TAINT`` frees its in-flight entry on any outcome other than
   ``retry``. A bank that accepts a ``TAINT`` sweeps its 128 rows, one per
   cycle through its normal read-modify-write pipeline, and sets status
   ``dropped`` on every live slot. It answers other lookups ``retry`` during
   the sweep. ``desc_ready`` rises again once every ``TAINT`` has been
   answered and the rail's in-flight and hold buffers are empty. The rail's
   sequence check restarts with the first descriptor after the reset.

``core_rst_n``
   Every rail's ``desc_ready`` and ``desc_credit`` fall at once. A reset
   synchroniser of ``core_rst_n`` on each ``rx_clk`` gates these two outputs
   and nothing else, and the rx side's registers are cleared two to three
   ``rx_clk`` cycles later by the crossing's flush. The gate opens two
   ``rx_clk`` edges after the release, long after that flush has begun,
   because ``core_rst_n`` is held for at least 16 core cycles.
   Every bank, the match unit, the completion unit and the core side of
   every rail reset, and every rail's crossing is flushed with them. No
   ``TAINT`` is sent, since nothing is left to mark. In-flight and held
   fragments, live messages, posted receives and queued completions are
   lost, and none of them gives a completion. After the release the banks
   write every slot free, one row a cycle for 128 cycles, while the match
   unit clears the way valid bits, four sets a cycle, and zeroes its 64 epoch
   words one a cycle. Lookups are answered ``retry`` and ``post_ready`` stays
   low until the banks' sweep is done (``STATUS`` bit 0).

``cfg_rst_n`` alone
   Only the configuration unit resets. ``CONTROL`` returns to its reset
   value and every counter clears. The datapath keeps running.

Every regional clock gate is open while its domain is in reset.

A header that becomes a ``DROP`` before its lookup was answered still
carries its match fields. Its ``DROP`` on an open slot starts the search, so
the rest of the message can complete and its peer's epoch moves on.

A rail reset also affects completions that are already on their way out.
While any bank runs a ``TAINT`` sweep, every record with status ``ok``
waiting in the bank completion queues, the merge stages and the east-end
queue is changed to ``dropped``, and so is a record that leaves the queue
for the output register in a cycle of the sweep. The record in the output
register is left as it is, since its data must stay stable while it is
offered. If it is ``ok`` and not taken in a cycle of the sweep, the completion
unit raises ``flush_hold`` to every partition until the host takes it. While
``flush_hold`` is high a flush that began with an rx reset does not end, so
the record is delivered before that rail's ``desc_ready`` rises. A completion
made just before the core side saw the reset can still report ``ok`` while
the rail flushes one of its placements, so ``doc/interface.rst`` states the
interval around the reset in which the host must not rely on an ``ok``
completion.

Messages whose fragments were discarded in the descriptor FIFO, or that were
sent while ``desc_ready`` fell, can never reach their fragment total. They are
marked ``dropped`` by the sweep but stay live until the host aborts their
keys (``ABORT_KEY``) after the rail's ``desc_ready`` has risen again. A
fragment of an aborted message that is still in the unit opens its slot
again, like any fragment that arrives after an abort.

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
The macro does not define a read and a write of one row at the same edge,
so the bank forwards the write that lands at its read edge and never uses
that read's data for that row. Note that the kit's SRAM views are typical
only, so every timing and power figure that rests on them is an estimate.

The SRAM clock pins are planned about 30 ps ahead of the registers that drive
them, inside the skew window, so that the macros' hold time costs at most one
buffer an input. The tag compare follows the posted-receive read in the same
cycle. The four way macros therefore stand as two mirrored pairs with their
pins facing the compare logic between them.

Floorplan
---------

The outline is a wide rectangle with every pin on the south edge. The sizes
below are derived from the synthesized and placed designs (runs rail-02 and
top-02).

.. list-table::
   :header-rows: 1

   * - Region
     - Position
     - Contents
   * - South strip, 10 um tall
     - along the south edge
     - pin buffers, clock multiplexers, the ``core_clk`` trunk, the port
       registers at the east end
   * - Partition row
     - above the strip
     - eight partitions of about 58 x 78 um, 8 um channels, partition r
       under rail r's pins
   * - Bank cluster
     - above partitions 1 to 6 (x 67.9 to 442.3 um)
     - eight bank tiles, each two regfiles mirrored to face the bank logic
       between them; the placer keeps its cells out of the column between
       a tile's regfiles, so that nets reach the regfile pins from below
       rather than across the regfile row (review row C37)
   * - Match unit
     - above partitions 6 and 7
     - four posted-receive macros as two facing pairs, the epoch regfile,
       the wait list
   * - East region, 60 um wide
     - east of partition 7
     - posted-receive input, completion output, configuration unit,
       ``cfg_clk`` tree

Partition
~~~~~~~~~

Utilization is the standard-cell area in the routed layout (taps included,
fill and decap not) over the core area, 58%. Scan flops, the clock tree,
repair and hold buffers add about 25% to the synthesized area, so the
outline is sized from 1.25 times that area:

* synthesized: 11,223 cells, about 1,970 um2 (0.175 um2 a cell),
* expected routed area: 1,970 x 1.25 = 2,460 um2,
* core area: 2,460 / 0.58 = 4,250 um2.

At a height of 1.36 times the width that is a core of 55.8 x 76.1 um, and
with a margin of 1.08 um on each side an outline of about 58 x 78 um. The
placed partition has 11,644 cells with its taps and a utilization of 54%.
The outline was fixed at RTL freeze at a core of 56.646 x 77.220 um (die
58.806 x 79.380 um, 4,668 um2), and the flow builds that outline whatever a
later synthesis gives. The partition's RTL as it stands fills it to 59%
after routing (rail-13).

The plan sized the partition for 22,000 cells at 0.15 um2 (72 x 99 um). The
partition as built has about half that number of cells, each about 17%
larger. ``HOLD_DEPTH`` is the only size parameter, and each entry adds about
107 cells (9,306 cells at depth 8, 10,055 at 15 on the first RTL). Depth 15,
the top of the accepted range of 8 to 15, is therefore the nearest to
22,000, and no logic is added to make up the difference.

Top
~~~

The row is eight partitions, seven channels of 8 um and the east region of
60 um, 8 x 57.7 + 7 x 8 + 60 = 578 um of core. Top utilization counts the
partitions' outlines, the SRAMs and the top's standard cells over the top's
core area, 52%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Eight partitions, 8 x 57.7 x 77.8
     - 35,912
   * - 16 ``fakeregfile_128x64``, 1 ``fakeregfile_64x64``,
       4 ``fakeram_256x64``
     - 7,537
   * - Top's own cells, 58,073 cells (8,558 um2) x 1.25
     - 10,698
   * - Hold buffers, one on each of 2,742 SRAM inputs
     - 198
   * - Total
     - 54,345

The core is then 54,345 / 0.52 = 104,500 um2, which at 578 um wide is
181 um tall. With 1.08 um margins the die is 580 x 183 um. Above the strip
and the partitions that leaves a band of 93 um for the bank cluster, the
match unit and the lanes. Without the early SRAM clock, about five hold
buffers an input would add about 800 um2.

The plan's die was 700 x 188 um. It is narrower because the partitions are
58 um wide instead of 72. It is nearly as tall because the top's own logic
synthesizes to 58,073 cells (about 53,400 without buffers and ties) instead
of the planned 18,000. The plan did not count the registers that the design
as built keeps in flops: the way valid and age bits of 256 sets (2,560
flops), the wait list, eight banks' pipeline stages with their forwarding and
per-lane decode, the completion queues, the counters and their chain. About
13,300 of the top's placed cells are flops. The bank cluster synthesizes to
about 44,800 cells and the match and configuration units to about 14,800.

In all, the design places about 165,000 cells (8 x 11,644 in the partitions
and 71,971 at the top), against the planned 194,000.

The 1,743 pins share the 580 um edge. The east region's 413 pins (posted
receives, completions, AXI4-Lite, ``cfg_clk``, ``cfg_rst_n`` and scan) fit
in 60 um at three M5 tracks a pin.

Crossbar wiring
~~~~~~~~~~~~~~~

Rail lanes rise from each partition's north edge into the band and run
east or west to the bank cluster. The top has no horizontal layer over the
partitions, because they use M1 to M6 and M7 is vertical. A lane is 85 wires,
a response lane 16 and the release bus 12. The counters have no wires of
their own to the east end. The counter chain carries them on 39 wires
between neighbouring stages. The global routes of the placed top (top-01 and top-02) have no
overflow, with M2, M4 and M6 at 24%, 21% and 13% of their capacity in top-01.

Macros keep their north or mirrored orientation, with their pins (left edge,
M4) facing their logic, and stand flush to a row edge or at least 14 um from
rows.

Clock plan and trunk
--------------------

``core_clk`` enters at the center of the south edge and is distributed as a
trunk. It runs east and west along the south strip with one tap at each
partition's ``core_clk`` pin, and a spine runs north through the channel
between partitions 3 and 4 to the bank band. The trunk has twelve taps: the
eight partition ``core_clk`` pins, the message-bank gate, the match gate, the
band's ungated tree (lane registers, arbiters, bank input registers, enable
registers) and the east ungated tree (port registers, configuration unit's
core side). A local tree below each tap brings the clock to the registers.
The planned latency of every tap and sink, and how the flow builds the trunk
and the trees to it, are given in ``doc/trunk.rst``.

The limits are 600 ps of insertion, 100 ps of skew across the domain, 80 ps
inside a partition, and 20 ps between a tap's planned and measured latency.
Every local tree is built to a common sink latency, not only to a spread of
its own, because two trees of equal spread with different means can differ
by far more (``doc/design_review.rst``, F1).

There are ten regional clock gates: one inside each partition next to its
clock pin, one over the message banks and one over the match unit. Each gate
enable comes from a register on the ungated clock, one cycle after the
registered idle state, and has no timing exception. The enable registers are
balanced with the other sinks, and a gate sees the clock about 300 ps (at
most 350 ps) before the flops that it feeds. An enable must reach its gate by
the gate's next edge, one period less that advance after its launch, so it
has about 700 ps at SS (650 ps at the 350 ps limit), less the
clock-to-output, the gate's setup and 30 ps of uncertainty. On hold the
enable is launched about 300 ps after the gate's edge, which covers the hold
time at FF. Every enable is timed at SS and FF. The gates pass the clock in
``shift`` (enable ORed with ``scan_en`` in the gate's test pin).

* A partition wakes when its descriptor FIFO is not empty, as seen by the
  ungated synchroniser, or a descriptor arrives, and stays awake while its
  in-flight or hold buffer is not empty, a response or release is in its
  input registers, a flush runs or the counters are being cleared.
* The banks wake on any valid lane register or a match result in the
  cluster's result register, and stay awake while an operation is in stages
  2 to 4, an abort is pending, a sweep runs or a row has its revisit bit set.
  The gate may close while the match unit searches or completions wait,
  because the lane and result registers and the completion queues are on the
  ungated clock.
* The match unit wakes on a match request or ``post_valid`` at its input,
  an entry in either input buffer, a pending epoch access or a counter
  clear, and stays awake while the wait list holds an entry, any stage
  holds an operation or a ``post_full`` record waits.

If an enable closes at one corner and fails at the other, compare the slack
of a sample of endpoints at both corners. A loss proportional to path delay
points to the libraries or derates, and a constant offset to the constraints
(the reference note on slack loss between hot and cold corners, its worked
example of four endpoints). Note that at low voltage a cold library can be
the slower one (temperature inversion, same note, its library check at
0.72 V). The kit has no cold SS library, so that case is not timed.

``rx_clk<r>`` enters under its partition and reaches only that partition,
with at most 600 ps of insertion and 80 ps of skew. ``cfg_clk`` serves the
configuration unit at the east end, and its registers are balanced to the
planned mean of the ``core_clk`` sinks (``doc/trunk.rst``).

Wide registers with enables (FIFO entries, hold-buffer entries, pipeline
stages with valids, counters) also get synthesis clock gates, so that an idle
design draws little beyond the trunk, the ``rx_clk`` roots and leakage.
Standard-cell power with all rails idle must stay at most 15% of the
full-load figure.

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
about 255 um wide in the 93 um band, 2.7 W/mm2 on average and several times
that over the macros, so an early IR run of the top with these powers comes
before the bump map is fixed.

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
model-checked in Murphi with rumur. ``make model`` runs both models and then
each fault run, in which one protecting rule is switched off and the model
must report an error. rumur's C output is compiled with ``-O2 -mcx16`` and
runs on 4 threads, and a run is stopped after five minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``messages``
     - 5,734,755
     - 211 s
     - no error, all 8 reachability checks reached
   * - ``pipeline``
     - 2,562,921
     - 78 s
     - no error, all 7 reachability checks reached
   * - ``messages.FAULT_DROP_BITMAP``
     - 220,057
     - 1 s
     - error: match fields corrupted
   * - ``messages.FAULT_SILENT_HEADER_DROP``
     - 474,097
     - 2 s
     - error: deadlock
   * - ``pipeline.FAULT_NO_FORWARD``
     - 12,435
     - 0 s
     - error: count differs from the golden count
   * - ``pipeline.FAULT_NEAR_FORWARD``
     - 18,956
     - 1 s
     - error
   * - ``pipeline.FAULT_NO_EPOCH_FORWARD``
     - 128,551
     - 3 s
     - error: waiting header never woken
   * - ``pipeline.FAULT_NO_WAIT_CHECK``
     - 13,233
     - 1 s
     - error

Message model
~~~~~~~~~~~~~

``model/messages.m`` works at the level of events. One bank holds every
slot, with two rails, a one-entry hold buffer and a one-entry wait list. It
starts from three scenarios: three ordered messages of one peer that fill the
wait list and defer a header, two peers with an ordered and two same-tag
unordered messages competing for one receive, and two ordered messages with
one rail reset at any moment. The reset scenario models the descriptor FIFO,
the in-flight buffer, the response and release lane and the placement FIFO.

It checks that every fragment is counted exactly once, that each message
completes exactly once with the right status and receive, that no placement
is made without a lookup, for a ``no_match`` message or twice, that no
``held`` arrives after the release, that the search uses the header's own
fields, and that ordered searches follow sequence order. A message that a
state does not expect is an error. It also checks for deadlock. Messages that
lost a descriptor in a flushed FIFO, and ordered messages behind them, are
exempt, because they need a software abort or an epoch write.

It leaves out retries (a later send is modelled instead), aborts and AXI
epoch writes, senders that break the protocol, core and ``cfg`` resets,
credits, FIFO depths, completion backpressure, more than one bank,
``post_full``, messages of three fragments, more than one reset a run, the
rate limit on resent requests, and a ``TAINT`` sweep that is not atomic.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` steps one bank cycle by cycle: the arbiter, the bank
input register, the SRAM read, the update with write-back, the output stage
and a stage after it that holds the written value. It has the state and
bitmap words of three rows (S with 2 fragments on rails 0 and 1, T and U with
one each, and S, T and U ordered headers 0, 1 and 2 of one peer), match
operations with priority, deferral and resending, and a match-request queue of
3 with reservation. The match unit is modelled with its select and epoch
read, the compare with forwarding, the increment and wake, and the result or
wait-list insert with the same-cycle check, with a one-entry wait list.

It checks the count and bitmap against a golden record after every update,
that ``held`` comes before the release, the match order, that wait-list
entries wake at their epoch, and that no state is stuck. The deadlock check
is the stuck-state check with the wake-up check, not a full liveness proof,
because rumur's liveness proof ran past five minutes.

It leaves out the lane register, the response and release latency, the
``TAINT`` sweep, the clearing sweep, aborts, the completion queue, posts
(the search result is a free choice), the rate limit on resent requests
and the round-robin arbiter (the choice is free).

Findings
~~~~~~~~

Each fault that the models found is a row of ``doc/design_review.rst`` (M1
to M6), and each counterexample is replayed by the bench
(``test=model_traces``).

.. list-table::
   :header-rows: 1

   * - Row
     - Finding
     - Decision
   * - M1
     - A message completed ``ok`` after a rail reset although a placement
       was lost. It matched, a fragment was placed, and the held header was
       replayed and placed before the rail's core side saw the reset.
     - The host's window runs from 96 core cycles before the reset until
       ``desc_ready`` rises again. ``desc_ready`` rises only after the flush
       is counted, and queued ``ok`` records turn ``dropped`` on a ``TAINT``.
       An ``ok`` record offered at the output then keeps ``desc_ready`` low
       until it is taken.
   * - M2
     - A header flushed before its lookup was answered left its message
       hanging, because no match request was ever sent.
     - A ``DROP`` of fragment 0 on an open slot starts the search, since it
       keeps the match fields.
   * - M3
     - The plan's drop update of the bitmap word corrupted a deferred
       header's match fields.
     - Before the match a drop changes only the state word.
   * - M4
     - A drop granted one or two cycles before the header's grant was lost
       without forwarding from the output stage and the stage after it.
     - The update forwards from every older operation whose write has not
       landed.
   * - M5
     - Consecutive ordered headers of one peer: without epoch forwarding the
       second waited for good.
     - Increments in flight are forwarded to the compare.
   * - M6
     - Header n+1 entered the wait list in the cycle in which header n
       raised the epoch, and was never woken.
     - A header entering the wait list is checked against the increment of
       the same cycle.

Writing the models forced these decisions, which the RTL follows:

* A ``DEFERRED`` result cannot carry the match fields, so the header's
  lookup stores them in the bitmap word when the slot goes to ``SEARCH``.
* A deferred mark is cleared when its resent request is granted, or a row
  is searched twice.
* A match-request reservation that counts every operation in flight blocks
  three consecutive grants with a short queue, so the bank reserves for
  header lookups only.
* ``placed`` answers during a rail's flush are not turned into drops, since
  they are already counted.
* A drop after the match sets the fragment's bitmap bit, and a drop on a
  free slot allocates it.
* A count reached by drops while the slot is in ``SEARCH`` completes the
  message at the match operation.
* The epoch is written at the end of the compare cycle, and woken wait-list
  entries go ahead of new requests.
* The model's SRAM returns the old data on a read and a write of one row at
  one edge. The RTL does not rely on this, because the bank forwards the
  write that lands at its read edge.
