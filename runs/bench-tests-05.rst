bench-tests-05: bank completion counter after a core reset, and a header with another frag_last
===============================================================================================

Two tests were added to the bench from ``doc/interface.rst`` and
``doc/spec.rst``. Both fit into existing runs, so the bench still has twelve
runs and ``designs/rmu_top.json`` is unchanged. The RTL was not changed.
Each test was seen to fail on a scratch copy of ``rtl/top/rmu_bank.sv``
outside the repository, built with the same bench sources.

Completion counter after a core reset
-------------------------------------

A core reset clears every counter (interface, Resets), and the bank
completion counter at ``0x208 + 0x10 b`` counts the records of bank b. A
mutant that sets the bank's registered completion event to 1 in reset passed
every run. The counter is cleared while the bank is in reset, so the mutant
adds one completion at the first edge after the release. The existing runs
missed it, because each run that reads a bank counter writes
``COUNTER_CLEAR`` first, takes the difference of two reads, or reads it after
a ``cfg_rst_n`` reset.

``reset_core_ready`` now does two more steps in each of its eight rounds.
After the core reset and the sweep, a one-fragment message without a receive
is sent into every bank, and it must complete ``no_match``. Then every bank's
completion counter is read with no counter clear from the host, and it must
equal the records of that bank's messages delivered since the reset. The
comparison is done before the round's aborts, which would add records.

Header whose frag_last differs from its slot's
----------------------------------------------

``header_mismatch`` runs at the end of ``faults``, and can also run alone
(``+test=header_mismatch``). Each case sends fragment k of an unordered
message M with ``frag_last`` F, so that k opens M's slot and is held. After
100 cycles M's header follows on another rail with ``frag_last`` G, and after
200 more cycles the other fragments follow with F. The eight cases are these:

.. list-table::
   :header-rows: 1

   * - F
     - G
     - k
     - Receive posted
   * - 2
     - 5
     - 1
     - no
   * - 2
     - 1
     - 2
     - yes
   * - 3
     - 0
     - 3
     - no
   * - 3
     - 6
     - 1
     - yes
   * - 4
     - 63
     - 2
     - no
   * - 5
     - 1
     - 5
     - yes
   * - 6
     - 2
     - 3
     - no
   * - 6
     - 7
     - 6
     - yes

M must complete ``protocol`` within 600 cycles of the last fragments being
queued, with no abort. With a receive posted the record must carry its
``recv_id``, and fragments 1 to F must be placed and the header must not be
placed. Without one, ``recv_id`` must be zero and nothing placed. The
record must report no drops, and the model checks ``frag_last`` and the
header's ``peer`` and ``msg_seq``. Over each case the bank's completion and
protocol-error counters must rise by one, and the match unit's match counter
(with a receive) or no-match counter (without) by one.

The model now also applies its ``no_match`` rule to a ``protocol`` message
that is not stale and has not matched. Such a message was searched, so it
must not leave a receive of its tag and peer that was posted before its
header.

Results
-------

Pre-repair bank (``a9238ec``), ``test=faults +then=deferred_stream``:

.. code-block:: text

   header_mismatch 0: key 9 in bank 0, fragment 1 of frag_last 2 held on rail 0, header with frag_last 5 on rail 4, no receive
   ERROR bench @6843: header_mismatch 0: bank 0 counts 0 completions and 1 protocol errors, the match unit 0 matches and 0 no-matches; expected 1, 1, 0 and 1
   ERROR bench @6843: header_mismatch 0: key 9 never completes, 823 cycles after its header with frag_last 5 differing from the slot's 2

Every case fails in the same way, and M is then aborted so that the run can
go on.

Mutant of the completion event's reset value,
``test=reset_core +then=reset_core_ready``:

.. code-block:: text

   ERROR bench @4563: round 0: bank 0 counts 2 completions since core reset, 1 records delivered
   reset_core_ready round 0: core_rst_n at 3856.025 ns, 8 descriptors lost as desc_ready fell, 0 taken, 16 completions counted

Every bank fails in every round.

The record, placement and counter checks of ``header_mismatch`` cannot
fail on the pre-repair bank, since M never completes there. They were seen
to fail on a second scratch copy of the repaired bank, in which a header
with a differing ``frag_last`` sends its search with tag bit 0 inverted and
is not counted as a protocol error. That copy was run with the test chained
after ``config``, before the test was moved into ``faults``, with the same
checks.

.. code-block:: text

   ERROR bench @18019: header_mismatch 1: bank 2 counts 1 completions and 0 protocol errors, the match unit 0 matches and 1 no-matches; expected 1, 1, 1 and 0
   ERROR bench @18019: header_mismatch 1: key 229 completes with status 3, recv_id 0 and 0 drops, fragment mask 0000000000000000 placed; expected protocol, recv_id 790, no drops, mask 0000000000000006
   ERROR model: key 229 completes protocol without a match while recv_id 790 (tag 6dd5f2f6 peer 120) was posted

.. list-table::
   :header-rows: 1

   * - Bank RTL
     - ``reset_core_ready``
     - ``header_mismatch``
   * - current (``a8d7b8c``)
     - pass, 8 completions counted in each round
     - pass, each case completes 21 or 22 cycles after its last fragment is sent
   * - completion event reset to 1
     - fail, every bank one over in every round
     - not run
   * - pre-repair (``a9238ec``)
     - not run
     - fail, no case completes
   * - tag inverted, error not counted
     - not run
     - fail, counters in every case, record and placements in the four
       cases with a receive

``make bench BENCH_BUILD=build/bench_helper BENCH_THREADS=3`` passes all
twelve runs on the current RTL. The bench build took 353 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``workload``
     - 6 s, 52,392 cycles
     - 5 s, 52,392 cycles
   * - ``idle``, ``gate_wake``
     - 2 s, 14,670 cycles
     - 1 s, 14,670 cycles
   * - ``latency``
     - 8 s, 58,851 cycles
     - 7 s, 58,851 cycles
   * - ``reset_rx``, ``reset_rx_record``
     - 2 s, 21,482 cycles
     - 2 s, 21,482 cycles
   * - ``reset_core``, ``reset_core_ready``
     - 1 s, 13,077 cycles
     - 1 s, 16,641 cycles
   * - ``reset_cfg``
     - 1 s, 2,838 cycles
     - 0 s, 2,838 cycles
   * - ``ordering``, ``post_stream``
     - 2 s, 16,270 cycles
     - 2 s, 16,270 cycles
   * - ``bank_hazards``, ``deferred_resend``
     - 1 s, 10,616 cycles
     - 1 s, 10,616 cycles
   * - ``backpressure``, ``placement_order``
     - 2 s, 18,350 cycles
     - 1 s, 18,350 cycles
   * - ``config``
     - 1 s, 16,792 cycles
     - 1 s, 16,792 cycles
   * - ``faults``, ``deferred_stream``
     - 1 s, 10,958 cycles
     - 1 s, 16,414 cycles
   * - ``model_traces``, ``hold_replay``
     - 2 s, 38,393 cycles
     - 2 s, 38,393 cycles

The times are wall-clock seconds on a shared machine, against the budget
of 40 s a run.

Sign-off on the new RTL and bench
---------------------------------

Sign-off's bench, coverage and mutants checks of the top then ran on the
RTL of a8d7b8c and this bench (``signoff run signoff/rmu_top.toml --only
lock,design,bench,mutants,coverage --record``, ``build/signoff_fn41_top``,
four cores), and the partition's whole run was repeated, since its bench is
the top's (``signoff run signoff/rmu_rail.toml --record``,
``build/signoff/rmu_rail``, four cores, 4,182 s):

.. code-block:: text

   rmu_top   PASS  bench      25 of 25 items passed
             PASS  coverage   lines 99.869 %, branches 99.58 %
             PASS  mutants    29 of 30 (24 left), 18 of 20 (106 and 109 left)
   rmu_rail  SIGNOFF PASS rmu_rail: 27 passed
             PASS  mutants    survivors 11, 23 and 102, as before

The rate figures are unchanged (2,992 and 2,607 placements a kcycle), and
so is every recorded figure of the partition. The top's survivors are those
of runs/bench-mutants-03.rst and the partition's those of
runs/bench-mutants-04.rst. ``make bench-selftest`` passed in a run of
``.ci/run`` on a clean clone of ff1ddce.

Open
----

Only seed 1 of ``make bench`` was run. In every round of
``reset_core_ready`` the eight descriptors queued at the reset were lost as
``desc_ready`` fell, so the counter is compared over the eight no-match
messages alone. Whether a header reaches its bank in a given case is not
seen at the ports, but a completion of M needs fragment k's replay, so a
completion also shows that k left its rail's hold buffer.
