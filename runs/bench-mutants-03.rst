bench-mutants-03: tests for the surviving mutants
=================================================

The top's draw on the RTL of commit 859d636 left six survivors (18, 24, 105,
106, 108, 109). Each was planted by hand in a copy of the RTL, in the one
instance that the draw names, behind a plusarg that switches it on, and the
whole bench was run with it. That build also bound in a trace that folds
every change of the top's 469 output bits, with its time, into one hash, so
that each run's ports could be compared with the unmutated design's. Three
of the six change the ports and now have a test that fails with them. The
other three change nothing at the ports, and the argument is given below.
The design was not changed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Test
   * - 18 (``rmu_rail_gate.sv:28``, rail 7)
     - ``idle_state`` stuck at 0 keeps rail 7's partition gate open. A
       descriptor that reaches the idle partition is taken two core cycles
       sooner, so its last fragment completes in 14.9 instead of 16.9
       cycles in ``test=latency``, which checks only an upper bound.
     - ``gate_wake``, after ``test=idle``: on every rail, six last
       fragments that find the partition idle and six that find it held
       open by a fragment in its hold buffer. The two means must differ by
       1 to 3 cycles. They differ by 1.71 to 2.36 cycles, and by -0.09 on
       rail 7 with the mutant.
   * - 105 (``rmu_bank.sv:277``, bank 2)
     - ``header_taken`` stuck at 1, so probes never wait for a header
       answered ``retry``. With a deferred row the bank probes a row every
       four cycles while no lane targets it, and a header for the bank is
       refused at every return until the probe resends the deferred row.
     - ``deferred_resend`` now also defers a header in every bank, then
       sends two new one-fragment messages into each bank. Each must
       complete within 60 cycles of its descriptor (at most 44.5). With
       the mutant the two in bank 2 take 304.7 and 530.1.
   * - 108 (``rmu_bank.sv:278``, bank 7)
     - The inverted term sets ``header_waiting`` in nearly every cycle, so
       the bank probes once after each header that it takes and then
       stops. A deferred header is never sent again unless more headers
       reach the bank.
     - The same phase sends header E into every bank, and each deferred
       header E+1 must complete within 3,000 cycles of E (57 to 517). With
       the mutant bank 7's is still open after 3,000.

The three other survivors are equivalent mutants.

* 24 (``rmu_rail_crossing.sv:107``, rail 2) no longer clears ``rx_cause``
  when the crossing returns to RUN. The two designs then differ only while
  the crossing is in RUN. There ``core_flush`` is low whatever ``rx_cause``
  holds, and the only way out of RUN, to FLUSH, sets ``rx_cause_next`` in
  both. The CLEAR condition reads ``rx_cause`` only in CLEAR, and a core
  reset clears it in both.
* 106 (``rmu_rail_lookup.sv:236``, rail 6) forces the first operand of
  ``held_valid & held_drop``. The hold buffer drives ``held_drop`` as
  ``held_valid & ~held_discard & ~held_replay & (full | draining)`` from
  the same net, so the term equals ``held_drop`` in every state.
* 109 (``rmu_rail_hold.sv:78``, rail 4) lets ``held_stored`` ignore
  ``held_hit``. That matters only in a cycle with a held response and a
  release for the same bank and row. Both leave the bank's stage 5
  register and pass one register in the cluster and one in the partition,
  and a stage 5 operation either answers lookups or sends a release, never
  both, because ``grant_enable`` is low in the cycle of a match result or
  an abort. This is the case that the coverage exclusion of
  ``rmu_rail_lookup`` describes.

The port traces of all three match the unmutated design's in all twelve
runs (448,879 output changes in all). ``test=reset_rx`` resets rail 2 five
times, so 24's stale ``rx_cause`` was reached. Sign-off's own proof does
not try them on a design this size, and they stay survivors there.

Results
-------

``make bench`` passes all twelve runs. ``signoff run signoff/rmu_top.toml
--only design,bench,mutants`` passes all three checks:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1178 s
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - top, all modules
     - 28 of 30
     - 29 of 30 (24 left)
   * - top, control
     - 16 of 20
     - 18 of 20 (106 and 109 left)

The longest sign-off runs are still ``test=latency`` (5.3 s) and
``test=workload`` (4.7 s), whose traffic and figures did not change.
``test=idle`` with ``gate_wake`` grew from 3,615 to 14,670 cycles (0.8 s)
and ``test=bank_hazards`` with ``deferred_resend`` from 7,753 to 10,616
(0.6 s).

Open
----

The partition's draw (``signoff/rmu_rail.toml``) was not run again. The
bounds of ``gate_wake`` rest on means of six samples, and the closest rail
clears the lower bound by 0.71 cycles with the run's fixed seed. The
specification gives 16.6 to 17.5 cycles for the last fragment "with the
gates open and closed", but every probe of ``test=latency`` finds its
partition's gate closed. With that gate open the same path takes about 15
cycles (``gate_wake``).
