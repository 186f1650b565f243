Calaisa-RMU design review
=========================

The plan was checked against the requirements alone by working concrete
cases through it: ordinary traffic, limits, errors, resets and mode changes,
and its area, pin, timing, clock and power budgets. Rows R1 to R13 come from
that first reading. Rows S1 to S6 come from a second reading of the plan,
and rows F1 to F8 were found while the specification was written. Rows F9
and F10 come from measurements of the RTL as built, and rows M1 to M6 from
the protocol models (``make model``). Every fix is part of
``doc/spec.rst``.

Every row names what covers it: a bench run (``test=NAME``), a protocol
model or its fault run, a layout run in ``runs/``, or a ``signoff`` check.
A cover marked planned does not exist yet, and the row names the run that
will hold it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One 64-fragment message striped 8 per rail offers 3.125 lookups a
       core cycle to one bank, which took one lookup a cycle. The unit ran
       at 32% of line rate, and 7 of 8 lane slots came back as retries.
     - high
     - Each bank arbiter picks one message a cycle and accepts every lookup
       for it, one per rail, applied as one read-modify-write.
     - ``test=workload`` (``FIGURE placements_per_kcycle``, goal
       ``bench_placements_per_kcycle`` at least 3,100)
   * - R2
     - A one-fragment message, or one whose fragments all read the slot
       before the match, completed about 19 cycles after its header left
       the partition, past the 10-cycle bank path.
     - high
     - The 10-cycle bound applies to fragments of matched messages. The
       first pass has its own budget (29 cycles) and bound (32 cycles).
     - ``test=latency`` (16.6 to 17.5 cycles against 22 at the ports, and
       36.7 to 37.4 against 44; in ``make bench``, from the partition's
       lookup register, 9 cycles of bank path against 10 and 29 of first
       pass against 32)
   * - R3
     - Headers 5 and 6 of one peer reach the match unit in consecutive
       cycles. Header 6 reads the epoch before 5's increment is written,
       enters the wait list after the increment has passed, and the peer's
       ordered messages stop for good.
     - high
     - Increments in flight are forwarded to the compare, and a header
       entering the wait list is checked against the increment of the same
       cycle (M5, M6).
     - ``make model`` (``pipeline.m`` and its fault runs),
       ``test=ordering``, ``test=model_traces``
   * - R4
     - Lookups of messages S, T, S are granted in consecutive cycles in one
       bank. The second S reads the row before the first S is written, and
       one fragment is lost from the count.
     - medium
     - The update stage forwards the state word from every older operation
       whose write has not landed, matched by row (M4). The bitmap is
       written through the macro's write mask and needs none.
     - ``make model`` (``pipeline.FAULT_NO_FORWARD``,
       ``pipeline.FAULT_NEAR_FORWARD``), ``test=bank_hazards``,
       ``test=model_traces``
   * - R5
     - Each search reads all four single-port way macros and each post
       writes one, so the match unit sustains at most 0.5 messages a cycle,
       and one-fragment messages reach 16% of line rate.
     - medium
     - Way valid bits and age bits are registers, so a match needs no
       write. The limit is stated, and 7 fragments is stated as a necessary
       condition for line rate only (see F10).
     - ``test=latency`` (463 one-fragment messages a kcycle with posts
       alongside, at most 500), ``test=ordering`` (same-tag headers one
       cycle apart)
   * - R6
     - With the bank gate closed a lookup enters the ungated lane register,
       but the gated arbiter and input register get no edge until edge 3 or
       4, and the next lookup overwrites the lane register at edge 2.
     - high
     - Lane registers, arbiters and bank input registers run on the ungated
       clock and the gate covers the SRAM read onward, so the registered
       wake opens it at edge 3.
     - ``test=bank_hazards`` (lookups around the gate closing),
       ``test=latency`` (gates closed), and in every run of ``make bench``
       the check that each gate sees its enable register, one cycle after
       the registered idle state (``make bench-selftest``). Planned:
       ``signoff`` slack (gating at SS and FF) and exceptions on the routed
       top
   * - R7
     - With ``cmpl_ready`` low for 1 us, about 390 completions back up into
       the bank output stage, which also carries responses and releases,
       while lookups keep arriving without credits. One-fragment messages
       in eight banks also make 3 completions a cycle for one output.
     - high
     - Each bank has a 4-entry completion queue and a match-request
       register. A lookup is accepted only with room for every operation in
       flight, a header only at a bank that flags room, and the rest are
       answered ``retry``.
     - ``test=backpressure`` (``cmpl_ready`` low for 4,000 cycles,
       one-fragment messages with ``cmpl_ready`` high 30% of cycles)
   * - R8
     - An rx reset alone set the descriptor FIFO's write pointer to 0 with
       the read pointer at 19, so 13 stale entries were read again. A core
       reset alone replayed stale placements, and a sender with 16 credits
       sent into a register still in reset.
     - high
     - Both sides of both FIFOs flush together (``RUN``, ``FLUSH``,
       ``CLEAR``, ``RELEASE``). An rx reset flushes the rail's in-flight and
       held fragments as drops and restarts the sequence check. Credits
       return only after ``desc_ready`` rises.
     - ``test=reset_rx``, ``test=reset_core``, ``test=reset_cfg``, and
       ``signoff`` crossings on the routed partition (rail-04, 9 of 9)
   * - R9
     - Peer 5's message 100 is late and messages 101 to 116 fill the wait
       list. Header 117 can neither wait nor go back, so either matching
       stops for every peer or message 117 never completes.
     - high
     - The match unit never blocks its input. A header that finds the wait
       list full returns to its bank as ``DEFERRED``. The bank keeps its
       fields in the bitmap word, sets the row's revisit bit, and a probe
       sends it again, at most once every 16 cycles a bank.
     - ``make model`` (``messages.m``), ``test=ordering`` (wait list
       overflow), ``test=model_traces``
   * - R10
     - After the unit idles, an AXI epoch write or slot abort targets a
       regfile behind a closed gate that only traffic wakes, and the access
       hangs or is lost.
     - medium
     - A pending configuration access wakes its gate, and the AXI ready or
       response waits for it.
     - ``test=config`` (epoch access and slot abort with every gate closed)
   * - R11
     - The bank cluster draws about 3 W/mm2 from its SRAMs. Alternating
       bumps on a 40 um grid give 3% to 7% drop there against a top share
       of 2%, while the partition's own drop is near 0.2%.
     - high
     - 0.5% for the partition and 2.5% for the top. VDD and VSS each on
       its own 40 um bump grid, sources on the straps under each bump, and
       an early top IR run with the SRAM powers.
     - early IR run of the placed top (top-05: 9.8% on VDD against the
       2.5% share, still open), ``signoff`` ir on the routed partition
       (rail-04: 0.21%). Planned: ``signoff`` ir on the routed top
   * - R12
     - Taps at 180 ps and 220 ps, each within 20 ps of plan, with 80 ps of
       spread inside a partition give 120 ps of domain skew. An idle-state
       register clocked at the gate also sits 300 ps from the registers
       that it samples.
     - medium
     - Taps within 10 ps of plan, at most 60 ps of spread in any local
       tree, and enable registers balanced with the other sinks (about
       700 ps for an enable). See also F1.
     - ``rail-layout-checks`` on the routed partition (rail-04: 37.9 ps
       of ``core_clk`` skew) and ``signoff`` clocks there. The top's trunk
       misses seven taps by up to 86 ps (top-05, open). Planned:
       ``top-layout-checks`` and flat timing on the routed top
   * - R13
     - 22,000 cells at 0.15 um2 in 65 x 88 um is already 57.7% before scan
       flops, the clock tree, repair and hold buffers, which add 15% to 35%.
       The top's estimate also left out about five hold buffers an SRAM
       input.
     - medium
     - Outlines are sized from 1.25 times the synthesized area (partition
       about 58 x 78 um). SRAM clocks are planned about 30 ps early, and the
       top counts one hold buffer an SRAM input (580 x 183 um).
     - rail-02 (54% after detailed placement), top-02, ``make
       check-floorplan`` in CI, and the routed partition at 57.5%
       (rail-04)
   * - S1
     - A sender holds 10 credits when ``core_rst_n`` alone resets the
       rail's crossing. After the release the rail returns 16 fresh
       credits, and the sender sends 26 descriptors into a 16-entry FIFO.
     - high
     - Each rail drives ``desc_ready``, low while any part of its crossing
       is in reset. The sender clears its credits while it is low and gets
       16 after it rises.
     - ``test=reset_core`` (credit case), ``test=reset_rx``
   * - S2
     - The match operation placed the header, so its placement reached the
       rail without a lookup. The placement FIFO reserved room only for
       lookups in flight, and with 8 placements reserved the header's had
       no slot.
     - high
     - The header's lookup is answered ``held`` and the release replays it
       like every held fragment, as ``LKP_REPLAY``, so every placement
       answers a lookup and no replay starts a second search.
     - ``test=faults`` (header held and replayed), ``make model``
       (``messages.m``)
   * - S3
     - A ``DROP`` of fragment 3 before the match set bit 3 of the bitmap
       word while the word held a deferred header's match fields. The
       header, when sent again, searched a corrupted tag.
     - high
     - Before the match a ``DROP`` changes only the state word. The match
       operation clears the bitmap word before any fragment bit is set (M3).
     - ``test=bank_hazards`` (drop while deferred), ``make model``
       (``messages.FAULT_DROP_BITMAP``), ``test=model_traces``
   * - S4
     - Rail 2's rx reset discards the placement of a fragment already
       counted as placed. The last fragment arrives on rail 5 and the
       message completes ``ok`` with a fragment never placed.
     - high
     - The rail sends a ``TAINT`` to every bank, whose sweep marks every
       live message ``dropped``. ``doc/interface.rst`` (Resets) states the
       interval around the reset (see F7 and M1).
     - ``test=reset_rx``, ``test=model_traces``
   * - S5
     - Receive A is stored in way 2 of a set, and receive B, with the same
       tag and peer, later in way 0. With hits picked by way number, the
       header matched B although A was posted first.
     - medium
     - The receive posted first wins (see F3 for how the age is kept).
     - ``test=ordering`` (equal-tag receives)
   * - S6
     - A rail reset reached running core logic as an asynchronous signal
       into synchronous-reset flops. Released near a core edge, it cleared
       some bits of the Gray read pointer and not others, and a stale entry
       was read.
     - high
     - A foreign reset passes through ``rmu_sync_reset`` for assertion and
       release, and acts as a synchronous flush that blocks FIFO reads
       before it clears the pointers.
     - ``test=reset_rx``, ``test=reset_core``. Planned: ``signoff``
       crossings on the routed partition
   * - F1
     - Tap A at 190 ps with its tree from 240 ps to 300 ps, tap B at 210 ps
       with its tree from 300 ps to 360 ps. Every share is met (10 ps and
       60 ps), yet the sinks span 430 ps to 570 ps, 140 ps of skew against
       100 ps.
     - medium
     - Every local tree is centred on its planned 300 ps, so every core sink
       lies between 460 ps and 540 ps.
     - planned: the project's tap-latency and skew script on the routed
       levels, ``signoff`` clocks
   * - F2
     - A slot abort enters bank 3 in the cycle in which a match result
       enters bank 0. Both send a release from stage 5, and the bus carries
       one, so either the rails never replay bank 0's message (it never
       completes) or they keep the aborted key's held copies.
     - high
     - A slot abort is taken only in a cycle with no match result
       registered for any bank.
     - ``test=config`` (48 aborts of held messages during one-fragment
       traffic, 16 of them pending beside a registered match result; every
       message completes or is aborted, the aborted keys are used again
       with no stale copy placed, and every hold buffer takes its full
       depth), and in every run of ``make bench`` the check that no abort
       is taken beside a match result
   * - F3
     - Receive A (tag T, peer P) waits in set s while 1,500 other receives
       are posted and matched. Receive B (T, P) then lands in set s. The
       11-bit stamps differ by 1,500, which a wrap-safe compare reads as B
       older, and the header matches B. The limit of 1,024 live receives
       bounds their number, not the spread of their stamps.
     - high
     - Six age bits a set in registers, one per pair of ways, written when
       a receive is stored, pick the oldest hit. No stamp is stored.
     - ``test=ordering`` (equal-tag receives; 1,500 receives posted and
       matched between two equal receives, 58 of them in the same set, and
       the header takes the older)
   * - F4
     - Message K matches receive 5, two of its four fragments are placed,
       and K is aborted. Its completion says ``aborted`` with ``recv_id``
       0. The way is free, but no completion names receive 5, so the host
       can never reuse it. A ``protocol`` completion after the match has
       the same fault.
     - medium
     - A completion carries the ``recv_id`` whenever the message was
       matched, whatever its status (``doc/interface.rst``, Completion
       record).
     - ``test=faults`` (duplicate after the match). Planned:
       ``test=config`` (abort of a matched message)
   * - F5
     - Fragments 0 to 2 of a matched message are placed, then a duplicate
       of fragment 1 arrives and the message completes ``protocol``.
       ``doc/interface.rst`` said that fragments of such a message are
       never placed, so a model built from it predicts no placements.
     - medium
     - Fragments placed before the fault was seen stay placed, and the
       interface says so (Placement command).
     - ``test=faults`` (duplicates)
   * - F6
     - Rail 1's rx reset empties a descriptor FIFO that holds fragments 2
       and 3 of message K, whose fragments 0 and 1 were counted. The sweep
       marks K ``dropped``, but its count stays at 2 of 4, so K never
       completes and its key stays in use.
     - high
     - None in hardware, since the rail never read those fragments.
       ``desc_ready`` rises only after the flush's ``DROP`` and ``TAINT``
       lookups are answered, and the host then aborts the keys left open.
     - ``test=reset_rx`` (keys left open aborted after each reset),
       ``test=model_traces``
   * - F7
     - ``cmpl_ready`` is low. Rail 2's lookup of the last fragment of K,
       sent just before its core side sees rail 2's reset, is counted
       placed and completes K ``ok`` before the ``TAINT`` sweep reaches it,
       while rail 2 discards the placement. ``cmpl_ready`` rises 1,000
       cycles later and K is delivered ``ok``, outside the interval of 64
       cycles before the reset that ``doc/interface.rst`` allowed.
     - high
     - While a bank runs a ``TAINT`` sweep, every queued ``ok`` record
       behind the output register is changed to ``dropped``. The interval
       runs from 96 core cycles before the reset until ``desc_ready`` rises
       again (M1).
     - ``test=reset_rx`` (completions queued behind a low ``cmpl_ready``
       across a rail reset)
   * - F8
     - A two-fragment message has its header sent twice before the match.
       The second header is counted in ``SEARCH``, so after the release the
       first replayed fragment completes the message and the other opens a
       new slot. A replayed header there searches again and takes a second
       receive, and neither slot ever completes.
     - medium
     - A second header in ``SEARCH`` is discarded uncounted, like every
       other duplicate, and one in the same cycle is answered ``retry``. A
       replay is never a header.
     - ``test=faults`` (duplicates). Planned: ``test=faults`` (a second
       header while the first waits in ``SEARCH``)
   * - F9
     - Every fragment is held and then replayed at line rate. A release
       replays a burst at up to one lookup a core cycle, and placements
       that find the 8-entry placement FIFO full wait in their in-flight
       entries and hold back new lookups. The rail reached 382 of 390.6
       placements per 1,000 core cycles.
     - medium
     - The placement FIFO has 16 entries, and a placed response waits in
       its in-flight entry without a reservation. The rail then reaches
       390.3.
     - rail-02 (the partition's measurement), ``test=workload``
   * - F10
     - Messages of 7 fragments over every rail, with receives posted
       alongside, were said to run at line rate because the match unit
       keeps up (0.5 messages a cycle). The latency run measures about
       2,600 of 3,125 placements a kcycle (see Throughput in the
       specification). Most fragments reach their bank before the match and
       are looked up twice, and row conflicts at the banks retry many of the
       rest.
     - medium
     - Not met. The 7-fragment figure is stated as a necessary condition
       only, with the measured rate and its cause. Picking headers only at
       banks with room and marking replays raised it from 1,643
       (bench-rate).
     - ``test=latency`` (``FIGURE seven_fragment_placements_per_kcycle``),
       goal ``bench_seven_fragment_placements_per_kcycle`` at least 3,100,
       listed in ``signoff/pending``
   * - M1
     - A message matched, a fragment was placed and its held header was
       replayed and placed before the rail's core side saw its rx reset.
       The message completed ``ok`` although the flush discarded a
       placement.
     - high
     - The host's window runs from 96 core cycles before the reset until
       ``desc_ready`` rises again. ``desc_ready`` rises only after the
       flush is counted, and queued ``ok`` records turn ``dropped`` during
       a ``TAINT`` sweep.
     - ``make model`` (``messages.m``), ``test=model_traces`` (trace a),
       ``test=reset_rx``
   * - M2
     - A header flushed by a rail reset before its lookup was answered left
       its message hanging. No match request was ever sent, its held
       fragments stayed held and its peer's epoch never moved on.
     - high
     - The ``DROP`` keeps the match fields, and a ``DROP`` of fragment 0 on
       an open slot starts the search like a header.
     - ``make model`` (``messages.FAULT_SILENT_HEADER_DROP``),
       ``test=model_traces`` (trace b)
   * - M3
     - The plan's drop update of the bitmap word overwrote a deferred
       header's match fields (as S3).
     - high
     - Before the match a drop changes only the state word.
     - ``make model`` (``messages.FAULT_DROP_BITMAP``),
       ``test=model_traces`` (trace c), ``test=bank_hazards``
   * - M4
     - A drop granted one or two cycles before the header's grant in the
       same bank was lost from the count without forwarding from the output
       stage and the stage after it.
     - high
     - The update forwards from every older operation whose write has not
       landed, not only the next one.
     - ``make model`` (``pipeline.FAULT_NO_FORWARD``,
       ``pipeline.FAULT_NEAR_FORWARD``), ``test=model_traces`` (trace d)
   * - M5
     - Consecutive ordered headers of one peer: without epoch forwarding
       the second read the old epoch and waited for good.
     - high
     - Increments in flight are forwarded to the compare.
     - ``make model`` (``pipeline.FAULT_NO_EPOCH_FORWARD``),
       ``test=model_traces`` (traces e and f), ``test=ordering``
   * - M6
     - Header n+1 entered the wait list in the cycle in which header n
       raised the epoch to n+1, and was never woken.
     - high
     - A header entering the wait list is checked against the increment of
       the same cycle.
     - ``make model`` (``pipeline.FAULT_NO_WAIT_CHECK``),
       ``test=model_traces`` (traces e and f)

Two points were kept as they are. The design has 1,743 pins, 5.6% over the
requirement's approximate 1,650, eight of them the ``desc_ready`` outputs.
The south edge holds them, at three M5 tracks a pin in the crowded east
region. A sender that reuses a live message key is outside the contract.
Where the unit can see it, it is counted as a protocol error.

RTL faults at legal input
-------------------------

Rows D1 to D5 are faults of the RTL at legal input, found by directed cases
against the specification and the interface after the first layouts. Rows D6
and D7 are further cases of the same patterns, found while D1 and D3 were
mended, and row D8 was found after top-20 was routed. Each test named fails
on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With the placement FIFO full, placements wait in their in-flight
       entries. The rail wrote the lowest-numbered waiting entry first and
       allocated the lowest free entry, so low entries kept taking new
       ``placed`` answers while a higher one waited: at the top a
       placement left its rail 7,800 to 8,600 core cycles after its
       message's completion was offered.
     - high
     - Waiting placements are written in the order of their ``placed``
       answers, from a queue of in-flight entry numbers
       (``rtl/rail/rmu_rail_lookup.sv``).
     - ``test=placement_order``, and in every run the model's check that a
       placement leaves within 96 core cycles of its completion's offer
   * - D2
     - A post whose set was closed by a search passed its turn to the
       headers, and a header of the same set was picked as soon as the set
       reopened, closing it again. With one tag streaming in from every
       rail, ``post_ready`` stayed low for over 2,000 cycles and the headers
       that arrived meanwhile completed ``no_match``.
     - high
     - The post keeps its turn at the pick until it is picked
       (``rtl/top/rmu_match.sv``).
     - ``test=post_stream``
   * - D3
     - A bank's probe advanced on every probe and passed a deferred row
       while the 16-cycle resend gap ran. With rows 31 and 32 deferred, row
       32 met the gap on every pass, was never searched again and hung its
       peer.
     - high
     - Probes wait until the resend gap has run, so every deferred row
       that a probe finds is sent again (``rtl/top/rmu_bank.sv``).
     - ``test=deferred_resend``
   * - D4
     - An ``ok`` record standing in the completion output register across a
       rail reset stayed ``ok``, since an offered record must stay stable,
       and the rail's flush ended regardless: the record was delivered after
       ``desc_ready`` rose with 11 of its 15 placements flushed.
     - high
     - The completion output holds ``flush_hold`` high while such a record
       waits, and the partition's crossing does not end a flush after an rx
       reset while it is high, so the record is delivered before
       ``desc_ready`` rises. A record loaded into the output register in a
       mark cycle is marked on the way in.
     - ``test=reset_rx_record``
   * - D5
     - ``desc_ready`` fell only at the third ``rx_clk`` edge after
       ``core_rst_n`` asserted, so a descriptor taken with ``desc_ready``
       high was written and then flushed, and its message never completed.
     - medium
     - A reset synchroniser of ``core_rst_n`` on ``rx_clk`` gates
       ``desc_ready`` and ``desc_credit`` low at once, while the rx flops
       still clear through the synchronised flush.
     - ``test=reset_core_ready``, and in every run the bench's check that
       ``desc_ready`` is low at every ``rx_clk`` edge after ``core_rst_n``
       asserts
   * - D6
     - New held fragments fill the lowest free hold entries, and the replay
       pick took the lowest released entry first, so a fragment released
       early in a high entry could be overtaken by later releases: 1,148
       core cycles from release to replay with 80% of cycles carrying an
       unrelated release.
     - medium
     - Released entries are replayed in batches. A batch takes every entry
       released when it starts (``rtl/rail/rmu_rail_hold.sv``); the same
       case then takes 177 cycles.
     - ``test=hold_replay``
   * - D7
     - A bank's probe also waited while any header for the bank was
       answered ``retry``, so a steady stream of headers into one bank
       stopped the scan: no deferred header was resent in 30,000 cycles.
     - high
     - Once a header is taken, the next probe goes ahead of the next
       header, so probes and headers take turns; every deferred row is
       resent within one pass of 128 probes (``rtl/top/rmu_bank.sv``).
     - ``test=deferred_stream``
   * - D8
     - A header whose ``frag_last`` differed from its slot's was counted as
       a protocol error but sent no match request, so the slot stayed
       ``OPEN``, its key was never released and the fragments held before
       it were never replayed: the message never completed, and its
       fragments kept their hold-buffer entries.
     - high
     - Such a header, or such a ``DROP`` of fragment 0, starts the search
       as any header does (``rtl/top/rmu_bank.sv``); the message completes
       with ``protocol`` and its record carries the header's ``peer`` and
       ``msg_seq``.
     - ``test=faults`` (``header_mismatch``)

Closure findings
----------------

Rows C1 to C9 come from reading the first full pass's layout (top-12) and its
sign-off run, rows C10 to C12 from top-13's. Each fix is in the flow, and each row names the run that
measures it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trunk's two halves were unmatched. One root beside the clock
       multiplexer drove both runs, the east hub stood 161 um away against
       106 um in the west, and the plan of 200 ps counted none of the
       trunk's own stages. 8 of 12 taps missed the plan by 23 to 37 ps.
     - high
     - Each half has its own root, and every tap is planned from the trunk
       as laid, measured with its tap loads alone before the trees are
       built (``doc/trunk.rst``). The earlier taps reach the plan through
       delay buffers.
     - top-13's clock stage (``reports/cts_taps.txt``) and
       ``make top-layout-checks`` on its extracted routes
   * - C2
     - Ungated branches were padded to gated depth. The tree builder
       lengthens a tree's free branches to its gated ones, and a gate left
       by its enable logic drove its registers over a long net. top-12's band
       sectors came out up to 407 ps below their tap against 340.
     - high
     - Every inferred gate is moved to the centre of its registers before
       the trees are built, and wide leaves are split by copies of their
       driver instead of a new stage.
     - top-13's clock stage (branch depths in ``logs/4_1_cts.log``); the
       deepest sectors still reach 467 ps below their tap, listed as a miss
   * - C3
     - The regional gates' clock advance was not measured. The
       specification allows 350 ps between a gate's clock pin and its flops.
     - medium
     - ``scripts/layout/gate_advance.tcl`` reports each of the ten gates at
       SS and FF and fails past 350 ps.
     - ``make rail-layout-checks``, ``make top-layout-checks``; its
       damage cases in ``tests/cases/layout/gate_advance``
   * - C4
     - A port fed an inferred clock gate. The completion output registers'
       gate took its enable from ``cmpl_ready``, a port with a 500 ps
       budget, and lost the gate's clock advance as well: -333.6 ps at SS in
       top-12's sign-off. ``post_valid`` did the same to the posted-receive
       buffer (-173.7 ps).
     - high
     - Synthesis leaves those registers ungated, with their enables as
       multiplexers (``SYNTH_UNGATED``).
     - top-13's sign-off ``slack``
   * - C5
     - Hold buffers stood on a port's shared net. In top-12 three buffers
       (183.6 ps) on ``cmpl_ready``'s net delayed every load, the setup-critical
       gate enable among them.
     - medium
     - Not yet fixed. The hold repair at the global route is shared with the
       partition's flow.
     - open
   * - C6
     - The cluster was not widened when its middle overflowed. top-12's
       bank logic packed x 180 to 280 um, the first global route after the
       tree overflowed on that cut, and every router violation stood there.
     - high
     - The bank cluster spans partitions 1 to 6 as far as the match unit
       leaves room (x 67.8 to 442.3 um).
     - top-13's global route (``reports/grt_congestion.rpt``)
   * - C7
     - The router was capped at four passes and saved its routes with 2,552
       violations.
     - high
     - The top's detailed route runs until no violation is left, as the
       partition's does.
     - top-13's detailed route (``logs/5_3_route.log``)
   * - C8
     - The bump counts were unequal. The two offset 40 um grids give 75 VDD
       and 56 VSS bumps on this die, and VSS, with fewer, had the larger
       drop (5.22% against 3.74%).
     - high
     - The bumps are kept. The path from the mesh into the SRAMs' supply
       pins is strengthened instead, which carried about half of a
       regfile's drop: SRAM M5 straps of 0.216 um every 1.08 um a net (two
       cut columns a stack, twice the stacks), and M8 and M9 at 2 um. A
       balanced 66/65 bump pattern brought VSS down but VDD up, and is not
       used.
     - the early IR run on top-13's placement with that grid: 1.61% (VDD)
       and 2.20% (VSS), against 3.57% and 4.70% with top-13's own grid
       (``runs/top-13-closure-first-build.rst``); not yet routed
   * - C9
     - The early IR run under-read sign-off: 1.73% and 2.41% against 3.74%
       and 5.22%.
     - medium
     - The early run takes sign-off's method. Each SRAM draws its own
       Liberty power on top of the specification's figure, each partition
       its signed-off 3.4 mW (the run had 4 to 5 mW and 6.5 mW), M8 and M9
       take M7's resistance, and the drop is solved without the kit's
       Liberty loaded, which read 4.60% where sign-off reads 3.74% on the
       same database.
     - the early IR run on top-12's placement: 3.73% and 5.34%, against
       sign-off's 3.74% and 5.22% (``runs/top-13-closure-first-build.rst``)
   * - C10
     - The clock stage overstated the trunk. It estimates clock wires with
       M5's capacitance, 0.172 fF a micrometre, while top-13's extracted
       trunk (M4 and M5, 804 um in its seven long nets) holds 0.13; every
       tap that the stage had put within 14.1 ps of its plan came out 31.9
       to 76.4 ps early on the extracted routes.
     - high
     - The clock stage estimates clock wires at 19.3 ohm and 0.13 fF a
       micrometre (``CTS_CLOCK_RC``), and the plan (210 ps at SS, 145 ps at
       FF, sinks at 550 ps) comes from top-13's extracted trunk
       (``doc/trunk.rst``).
     - top-14's clock stage (``reports/cts_taps.txt``) and its extracted
       taps (``make top-layout-checks``)
   * - C11
     - The regional gates left their taps. The tree builder moves the gate
       at a tree's root to the middle of its registers: a probe of top-13's
       clock stage found the bank gate at (260.0, 94.5) um before
       ``clock_tree_synthesis`` and at (249.0, 135.2) um after it, and the
       match gate 207 um east.
     - medium
     - The gate's position is kept as the tree builder leaves it, and the
       tap's run to the gate counts in the tap's latency; the gate's advance
       is the depth of its tree (``doc/trunk.rst``).
     - ``make top-layout-checks`` (``gate_advance``) on top-14
   * - C12
     - The shift hold repair lengthened functional paths. ``repair_timing
       -hold`` in the shift session put six buffers (about 200 ps) behind
       ``u_cfg.clear_hold[0]``, ahead of a fan-out that also feeds 742
       functional ``cfg_clk`` to ``core_clk`` endpoints with 238 ps of shift
       hold in hand; sign-off read -272.6 ps of functional setup there.
     - high
     - The top's shift repair (``flow/top/hold_shift.tcl``) buffers each
       failing endpoint pin, round by round, and an output port on its own
       net: on top-13's database 320 buffers in four rounds against 471.
     - top-14's shift stage (``logs/5_2_hold_shift.log``) and sign-off
       ``slack``
   * - C13
     - The SRAM grid's stacks broke a width rule. At a cut pitch of 80 nm
       the 0.216 um M5 strap took three columns of cuts, and each M5-to-M8
       stack's M7 pad came out 0.192 um wide, six times M7's 32 nm minimum,
       which the kit's deck forbids (M7.W.3: an M7 width may not be an even
       multiple of the minimum). top-14's sign-off drc found 472 markers
       over the regfile row.
     - high
     - The stacks take a cut pitch of 92 nm in two columns and four rows
       (``flow/top/pdn.tcl``): the M7 pad is 0.124 um wide and the M6 pad
       0.308 um high, neither a multiple that the deck forbids.
     - a probe layout of one bank regfile under the top's grid, streamed
       and run through the kit's deck: 132 M7.W.3 markers at 80 nm, none at
       92 nm and no rule broken that the 80 nm layout did not break; top-15's
       sign-off drc: no marker in the 225 windows that it drew
   * - C14
     - The M2-to-M7 stacks took M3 from the signals. Each stack spanned the
       0.544 um M7 strap with seven columns of cuts, and its M3 pad (0.498
       um) covered fourteen M3 tracks every 0.54 um along each strap column.
       Every one of top-13's 84 and top-14's 98 router violations was an M3
       short or spacing to the supply within 0.4 um of a strap column.
     - high
     - The stacks keep four columns (``-max_columns 4``); the M3 pad is
       0.258 um. The single V5 cut of each stack, unchanged, stays its
       largest resistance.
     - top-15's placement: the early IR run reads 1.64% and 2.19% (top-14's
       grid on top-13's placement: 1.61% and 2.20%), and the placement's
       congestion route ends with no overflow and no wrapped counter;
       top-15's detailed route ends with 13 violations after pass 13
       (top-14: 98)
   * - C15
     - ``cfg_clk`` was balanced to the wrong target. The clock stage
       brought its registers to the east tap's sinks, the domain's deepest
       branch (597.5 ps), and they stood at 615.2 ps against core_clk's
       mean of 550.6 ps in top-14.
     - medium
     - Its registers are brought to the planned sink mean
       (``CTS_SINK_TARGET``, 550 ps).
     - top-15's clock stage: cfg_clk 553.8 to 566.2 ps (mean 560.4) against
       core_clk's mean of 558.2 ps
   * - C16
     - The top's shift hold repair timed its rounds on placement
       parasitics only. top-14's rounds ended with every endpoint met there
       and read -25.6 ps at FF on the global routes that followed.
     - medium
     - Further rounds are timed on the global routes, each after an
       incremental route (``SHIFT_HOLD_ROUTED_ROUNDS``).
     - top-15's shift stage (``logs/5_2_hold_shift.log``): 983 buffers, FF
       shift hold -0.1 ps on the global routes (top-14: -25.6 ps)
   * - C17
     - The clock stage's setup repair swapped clock-tree cells to a faster
       flavour. In top-15 eight cells that drive clock nets went to SLVT,
       among them three branch-root delay buffers of the match unit, and
       core_clk's skew rose from 102.7 ps before the repair to 130.3 ps.
     - high
     - Every buffer and inverter in a clock network is held through each
       ``repair_timing`` in the top's clock and global-route stages and
       released after it (``flow/top/clock_keep.tcl``); clock gates are left
       free, since their enables take data paths.
     - top-16's clock stage with the cells held: 2,755 held, none changed,
       skew 105.9 ps after the repair (102.7 before it)
   * - C18
     - The top's global-route and shift stages set the port budgets from
       trees without wires. The SDC's ``at_mean_arrival`` picks the register
       nearest a clock's mean when the SDC is read, and those stages read it
       before estimating any wire: top-15's core_clk ports counted from a
       register at 779.5 ps on the global routes against a mean of 606.0
       ps, and its worst path at that stage (-198.4 ps, ``scan_in[1]`` into
       ``u_rail0``) came from it.
     - high
     - The stages read the SDC again after the first estimate on the global
       routes (``flow/top/global_route.tcl``, ``hold_shift.tcl``,
       ``scan_clock.tcl``); the shared stage that the partition signed off
       with is unchanged.
     - top-16's global route: SS setup -176.1 ps before repair (top-15:
       -199.3), its ports counted from a register at the routed mean
   * - C19
     - Branch-root delay buffers overshot their target. The clock stage put
       them after each branch root, so the last drove the tree's first net:
       top-15's band sectors ended 16.8 to 30.4 ps deeper than their target
       of 340 ps below the tap, and the match unit's registers stood about
       40 ps before the band's.
     - high
     - The buffers go in front of the root's input
       (``flow/top/cts.tcl``).
     - top-16's clock stage: every branch 339.7 to 347.5 ps below its tap
       but the east tap's (359.3), skew 88.4 ps (105.9 without the change)
   * - C20
     - The clock stage under-read the trees below the branch roots. Its
       clock wire figures come from the extracted trunk, and the local
       trees route lower: top-15's extracted trees stood 4 to 40 ps deeper
       than the stage had read them, unevenly, while the global routes read
       them within 0 to 17 ps (band sector 5: 28).
     - high
     - The clock stage measures each branch's tree once on a global route
       of the whole level and takes its excess over the estimate off the
       branch's target (``flow/top/cts.tcl``).
     - top-17's clock stage: excess 14.1 to 28.8 ps a branch; core_clk skew
       115.1 ps on its global routes (top-15: 170.6). Not yet measured on
       an extraction.
   * - C21
     - Hold repair at the top's global route was unbounded in time and put
       its buffers on shared nets: 63 minutes for nine buffers in top-15,
       more than 90 minutes on top-16's 1,440 endpoints, and a 131.8 ps
       delay cell on ``relaunch_valid``'s output ahead of 88 loads.
     - high
     - One buffer at each failing endpoint a round, where setup keeps 30
       ps, for at most four rounds on incremental routes
       (``flow/top/global_route.tcl``, ``flow/top/hold_endpoints.tcl``).
     - top-17's global route: 1,517 buffers in four rounds, hold +10.1 ps
       at SS and -32.0 ps at FF (75 endpoints without setup room), stage
       68 minutes
   * - C22
     - Setup repair at the top's clock stage and global route was bounded to
       the worst 5% of the violating endpoints and ten iterations, so most
       endpoints were never repaired: top-17's global route ended at -144.8
       ps and TNS -15.2 ns at SS, while the same database on placement
       estimates read -117.0 ps and 324 endpoints.
     - high
     - The global route repairs every violating endpoint, at most 30 moves
       each (``ROUTE_SETUP_OPTIONS`` in ``flow/top.mk``); the clock stage
       keeps its bound.
     - top-18's global route: -117.5 ps and TNS -1.7 ns at SS, 152 failing
       endpoints (top-17: -144.8 ps, -15.2 ns, 539); a trial repair of
       top-17's global-route database took 21 minutes
   * - C23
     - Every Test pin sits at the east end of the south edge, in the plan's
       order, so partition r's chain ports stand up to 580 um from its
       ``scan_in`` and ``scan_out`` pins. In ``func`` their budget is half a
       core_clk period, and partition 0's ``scan_in[1]`` missed setup by
       38.6 ps in top-15's sign-off (-140.1 ps for partition 1's on
       top-17's global routes), with 241 ps of setup inside the partition.
     - medium
     - None yet. The pin order is the plan's, and the specification gives
       the Test interface no ``func`` budget, since it runs on ``scan_clk``
       in ``shift`` only. The row stays open under ``rmu_top:slack``.
     - top-15's sign-off (``slack``), top-17's global route
   * - C24
     - The top's global-route stage repaired slew and capacitance without
       the margins that the clock stage uses, so pins that the extraction
       reads over 320 ps were left: top-15's sign-off read 223 pins over at
       SS (worst 425 ps).
     - medium
     - The stage repairs with the clock stage's 20% margins
       (``flow/top/global_route.tcl``).
     - top-18's global route: 228 slew and one capacitance violation
       repaired with 324 buffers (top-17: 64 with 96); its extraction and
       sign-off are not yet run
   * - C25
     - The top had no ECO on its routed database: the partition's hold ECO
       destroys every signal wire and routes the level again, a second
       three-hour route at the top, so the router's shorts, slew misses and
       hold misses went to sign-off as extraction found them (top-17: 2
       shorts, 232 slew pins, hold -32.6 ps at SS).
     - high
     - ECO stages between the route and fill (``flow/top/eco_*.tcl``): the
       routed top is timed on its own extraction in each mode, slew,
       setup and hold are repaired, only new and resized cells move, and
       only the changed nets and the nets in router violations are routed
       again.
     - top-18's ECO stages (``runs/top-18-route-and-eco.rst``): setup
       -120.9 to -16.3 ps and hold to +5.2 ps at SS in the functional
       stage's session; not yet extracted after the ECO's route, which had
       not ended
   * - C26
     - scan_clk's delay chains to the partitions' rx_clk muxes are set on
       placement parasitics at the scan clock stage, so on the extraction
       each partition's rx_clk pin reached it 10 to 49 ps after its core_clk
       pin (top-17), against the partition's shift constraints, which put
       scan_clk on both pins at once. Flat timing read shift SS hold -64.4
       ps inside partition 7, core_clk registers into its rx_clk flush
       synchroniser, and shift FF hold -26.2 ps the other way, rx_clk
       registers into a core_clk synchroniser of partition 4.
     - medium
     - None yet. The shift ECO measures each rx_clk pin against its
       core_clk pin on the extraction and reports it
       (``flow/top/eco_scan_clock.tcl``). Both directions fail in flat
       timing, at different corners, so moving one pin against the other
       mends one side by breaking the other: the partition itself needs
       hold margin on its shift crossings for the top's clock variation.
       A first shift ECO that cut the chains by database edits stopped
       with EST-0104 in the hold repair after it.
       The partition's own extraction gives the failing paths +66.9 ps
       (SS) and +20.1 ps (FF), so on top-17 the top took about 131 and 46
       ps from them.
     - top-18's shift ECO (``runs/top-18-route-and-eco.rst``); flat timing
       on top-18 stops on the open nets of row C30
       (``runs/top-18-eco-route.rst``); on top-19 with the clock gates
       timed (row C33), flat timing reads -102.9 ps (SS) and -37.0 ps (FF)
       inside the partitions, the worst in partitions 5 to 7, from a FIFO's gray pointer in the gated
       core_clk domain into its synchroniser (``runs/top-19-vt-eco.rst``)
   * - C27
     - Idle power is mostly the band's free clock trees: on top-17's routed
       top at TT the top's idle clock network draws 3.77 mW of 8.58, and a
       probe of each cell's idle power puts 1.92 mW of it in the band
       sectors' trees (204 buffers, nearly all BUFx12f) and 0.95 mW in the
       tree builder's 163 delay buffers, also BUFx12f. The tree builder
       picks the strongest buffer that ``CTS_BUFFERS`` offers.
     - medium
     - None yet. A trial clock stage on top-18's placement with
       ``CTS_BUFFERS`` cut to BUFx4 and BUFx8 (the root and taps kept at
       BUFx12f) built branches within 15 ps of top-18's, and then stopped
       at its own check: an SRAM clock pin hung 155.8 ps from its planned
       arrival (top-18: 64.0 ps at most), so its power was not measured.
     - top-17's idle power and the trial clock stage
       (``runs/top-18-route-and-eco.rst``)
   * - C28
     - The top's ECO opened its incremental global route before its
       repairs, and the global router takes every net of a cell whose
       master changes as changed, Vt swaps too, and removes its wires:
       top-18's first ECO route had 4,012 nets to lay again for some 500
       that the ECO changed, read 19,000 violations after its first pass,
       and stopped with DRT-1231 in its third.
     - medium
     - The repairs run with the incremental global route closed;
       ``eco_finish`` (``flow/top/eco_common.tcl``) opens it on the
       finished netlist and marks only the changed nets: a net that the
       stage loaded by taking one of its pins off and on again, a net that
       the stage made by making it again inside the incremental route,
       since the global router gives no guides to a net that it did not
       see made. A trial on the partition's route showed each of the
       three: a Vt swap before the route opens keeps its wires, a
       reconnected pin's net is routed again, and a net made before it
       opens gets no guides (one made inside gets seven).
     - top-18's second ECO (``runs/top-18-eco-route.rst``): 526 nets
       without wires at the ECO's route
   * - C29
     - The ECO's detailed route can stop at its very end with DRT-0206
       (its connectivity check) on nets that the ECO did not change: on
       top-18, after 47 minutes and three passes, six nets beside the grid
       stack at x 246.8 um, where the ECO routes the route's two shorted
       nets again, had been torn up and laid again without reaching a pin.
       The route's result is lost with the stop.
     - low
     - ``flow/top/eco_route.tcl`` reads the nets that the check names from
       the stage's log, destroys their wires and routes again, as for
       DRT-1231; ``ECO_ROUTE_CLEAR`` gives the nets that an earlier run on
       the same input named, so that the route starts where its retry
       would.
     - top-18's second ECO (``runs/top-18-eco-route.rst``)
   * - C30
     - The detailed router can end an ECO's route with no violation and
       still leave nets open that the ECO did not change: top-18's ECO
       route ended clean with two nets without any wire (beside nets that
       its first attempt had stopped on) and three that miss a pin of one
       cell. The router's own check did not report them; the flat timing
       check's annotation test did, on the final extraction (8 loaded
       pins without parasitics).
     - high
     - Two stages between the ECO's route and fill: ``eco_check``
       extracts the routed database and lists every net with a loaded pin
       that has no parasitics, or with no wires (``flow/top/eco_check.tcl``),
       and ``eco_open`` routes those nets again with their wires destroyed
       (``flow/top/eco_open.tcl``).
     - top-18's check and open stages (``runs/top-18-eco-route.rst``):
       the five nets routed again with no violation left, and flat
       timing's annotation test passes on the final extraction
   * - C31
     - The ECO's route lays only the changed nets among the kept wires. On
       top-19 the ECO changed 480 nets in the functional stage and 64 in
       shift, and the route rose from the first route's 23 violations to 3,649 after its first
       pass. Its third attempt ended after 64 passes at 350, unchanged over
       the last 40, 66 of them against VDD or VSS, nearly all between x 200
       and 300 um and y 80 and 160 um.
     - high
     - With ``ECO_ROUTE_FULL`` set (``flow/top.mk``), the ECO's route
       destroys the wires of every signal and clock net and lays them all
       again from their guides, bounded at ``DETAIL_ROUTE_ITERATIONS``
       passes as the first route is (``flow/top/eco_route.tcl``).
     - top-19's full ECO route: two violations after 13 passes, both M3
       shorts to the grid, which ``eco_open`` now routes again, with no
       violation left (``runs/top-19-repaired-rtl.rst``)
   * - C32
     - The ECO's full route lays every wire again, and the ECO's repairs
       were timed on the first route's extraction: top-19's ECO repaired
       setup to -6.1 ps, and its final extraction read -47.7 ps over 75
       endpoints. A further repair with buffers or sizing would need a
       further route.
     - high
     - The Vt stages (``flow/top/eco_vt.tcl``) time the routed ECO on its
       own extraction and change only Vt flavours, which keep every cell's
       outline, pins and wires: faster cells on failing setup paths where
       hold keeps 8 ps, slower cells on hold paths where setup keeps 20 ps.
     - top-19's Vt stages (``runs/top-19-vt-eco.rst``)
   * - C33
     - The flow's shift sessions read the kit's ICG arcs, whose condition
       ``(ENA) + (!ENA * SE)`` stops every clock edge in OpenSTA once the
       shift mode holds SE at 1. Every register behind a clock gate was
       untimed there and left out of the mean clock arrival that the port
       budgets use: top-19's shift sessions counted 1,336 registers and read
       hold at +5.7 ps (SS), where sign-off, which times through the gates,
       read -38.2 ps (SS), -8.9 ps (TT) and -10.9 ps (FF), from the AXI
       address ports into the configuration block's read registers and from
       its epoch registers into the match unit. The partition's flow reads
       the same arcs.
     - high
     - The Vt stages, the hold pass after them and flat timing read
       run-time copies of the kit's sequential libraries without that
       condition (``TOP_ICG_LIB_DIR`` in ``flow/top.mk``), and the shift
       repair sees one corner a session, as sign-off does, or all three
       together. From top-20 the scan clock balance, the shift hold repair
       before the route and the ECO's shift stage read them too.
     - top-19's Vt stages and hold pass (``runs/top-19-vt-eco.rst``)
   * - C34
     - After the Vt stages and the hold pass, two setup endpoints still
       failed at SS (top-19 in sign-off: -15.9 ps and -8.8 ps, ``post_valid``
       into the match unit's post buffer), each through an AO21 gate
       followed by six hold buffers of the shift mode, and 53 pins on seven
       nets were over the slew limit. The shift hold that the buffers serve
       runs through another input of the gate (``post_data``, 14.0 ps at
       FF), the setup path through the first; every cell on the setup path
       was already SLVT. ``repair_design`` judges the nets that it changes
       on placement estimates, which read these nets faster than their
       extraction does: in a trial it changed 12 nets and left all 53 pins
       over the limit. ``insert_buffer`` and ``remove_buffers`` stopped or
       refused in this session (EST-0104, RSZ-0097).
     - high
     - A closing pass after the hold pass (``flow/top/eco_close.tcl``,
       ``TOP_CLOSE_PASS`` in ``flow/top.mk``): stronger drivers of the same
       function for slew, and a buffer at the centre of the loads that a
       driver cannot reach; on each setup endpoint under 5 ps whose path
       carries a run of hold buffers, as many of them are taken out as its
       setup needs, where the gate's input on the path keeps 5 ps of hold in
       both modes at every corner (the shift mode's slack from
       ``flow/top/eco_slack.tcl``, one corner a session), and the gate's
       other inputs get SLVT buffers where their hold needs them and their
       setup keeps 5 ps; an endpoint with no hold buffer to take out gets a
       stronger driver on its worst path where hold keeps 5 ps. Buffers are
       made and taken out through the database. Only the changed nets are
       routed again.
     - top-19's closing pass (``runs/top-19-close.rst``): sign-off setup
       +4.4 ps at SS, every hold check met, no pin over the slew limit
       (``build/signoff_top19d``)
   * - C35
     - Sign-off read VSS drop at 2.55% against the top's 2.5% on top-19's
       routed top, at the die's top edge (VDD 2.22%). VSS's outermost bump
       rows lie 34.6 um from the top and bottom edges, VDD's 14.6 um, so
       the edge rows draw VSS current farther through the M8 and M9 mesh,
       which sign-off gives M7's resistance a square. The mesh had five
       straps of each net a bump pitch, 2 um wide, 2 um apart: half of each
       layer.
     - high
     - The bumps stay as planned (row C8). The mesh takes seven straps of
       each net a bump pitch, 1.84 um wide and 1.017 um apart, the deck's
       spacing for wide straps (M8.S.8, M9.S.8): 64% of each layer. Every
       bump still lands on a strap of its own net, and its 16 um pad now
       covers three such M9 straps, not two, each a source point.
     - the early IR run on a trial placement of the same netlist (early
       partition views): 1.64% (VDD) and 2.19% (VSS) with the old mesh,
       1.22% and 1.47% with the new (``runs/top-20-mesh-and-clock.rst``);
       sign-off ir on top-20 is planned
   * - C36
     - Sign-off read clock slew at TT up to 159.2 ps against 60 on 57 of
       top-19's 13,314 register clock pins. The tree builder puts the
       buffers of a gated subtree on the branch points of its own tree, far
       from registers that sit in a few distant groups (a BUFx12f drove 11
       registers within 20 um of each other from 73 um away), and it
       clusters clock gates with registers on the band's leaves, which the
       leaf split did not count. No flow stage loads the typical corner, and
       ``set_max_transition -clock_path`` flagged nothing at 159 ps.
     - high
     - A leaf's loads count its clock gates and buffers, and a leaf buffer
       more than 25 um from the middle of its loads moves there
       (``CTS_LEAF_REACH_UM``). Each SRAM's clock buffer is a BUFx16f. A
       report reads every clock pin at TT alone, on the clock stage's
       estimate and on the final extraction (``flow/top/clock_slew.tcl``,
       ``make top-clock-slew``), and counts the registers' pins apart.
     - a trial clock stage on the same netlist with early partition views:
       32 register clock pins over 60 ps at TT on the estimate (up to
       107.6 ps) before, none after (``runs/top-20-mesh-and-clock.rst``);
       sign-off clocks on top-20 is planned
   * - C37
     - top-21's first global route after the clock tree overflowed by
       9,818 horizontal tracks in the regfile row before its extra
       iterations (top-20: 6,358), nearly all over the three middle pairs
       of regfiles, where only M6 runs east and west. The placer had put
       bank logic in the tiles' columns beside the regfiles, on both sides
       of the back-to-back pairs, and pulled the banks toward the middle of
       the cluster. The router removed the overflow by detours of up to
       300 um, and its estimate read -991.2 ps before repair.
     - medium
     - A soft blockage over each tile's column, from the regfiles' lower
       edge to the core's top, keeps the global placer's cells below the
       regfile row (``flow/top/global_place.tcl``). Holding each bank's
       logic in its own tile was tried and dropped: wire grew 76% and
       slack with ideal clocks fell to -164.7 ps.
     - top-22's placement (``runs/top-22-bank-columns.rst``): 2,582 cells
       in the columns against 13,279, 5 overflow iterations against 11,
       and a global route estimate of -76.2 ps against -130.4 ps
