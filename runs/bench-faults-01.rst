bench-faults-01: RTL faults at legal input
==========================================

Five faults of the RTL at 2a99da5 were shown by directed cases against the
specification and the interface, and two more cases of the same patterns
were found while they were mended (design review rows D1 to D7). Each has a
bench test written from the specification, which fails on the RTL before its
fix and passes after it. Sign-off takes at most twelve bench runs, so each
test goes on in the run of an earlier one (``+then=NAME``).

Before the fixes (seeds 1 to 6, each test alone and in its paired run):

::

   ERROR model: placement: rail 0 placement of key 249 fragment 61 left at cycle 14339,
     3488 cycles after its completion was offered (at most 96)
   post_ready low for 2185 consecutive cycles while headers of its set arrive, at most 8
   107 headers of tag 1a757f2c peer 95 sent more than 8 cycles after receive 260 was taken
     (cycle 584) completed no_match
   peer 93 msg_seq 4 (key 262, bank 2 row 32) still open 2000 cycles after header 0 was sent
   key 942 delivered ok at cycle 17909, after rail 2's desc_ready rose (by cycle 17808),
     with 10 of its 15 placement commands never out of the rail
   rail 5 desc_ready high at rx edge 1 after core_rst_n asserted, 0.077 ns after it;
     it must be low from the first

.. list-table::
   :header-rows: 1

   * - Test (run it follows)
     - Before the fix
     - After
   * - ``placement_order`` (``backpressure``)
     - latest placement 363 to 3,488 cycles after its completion's offer,
       2,229 placements overtaking an older waiting one
     - latest 41 to 44 cycles, none out of order
   * - ``post_stream`` (``ordering``)
     - ``post_ready`` low for 1,837 to 2,193 cycles, 74 to 340 headers
       completing ``no_match``; 9 cycles in 8 of 12 runs of the second part
     - at most 3 and 4 cycles, no header lost
   * - ``deferred_resend`` (``bank_hazards``)
     - E+4 and E+5 still open 2,000 cycles after E
     - all five complete 99 to 1,208 cycles after E
   * - ``reset_rx_record`` (``reset_rx``)
     - ``ok`` delivered 101 cycles after ``desc_ready`` rose, 10 of 15
       placements flushed
     - ``desc_ready`` stays low until the host takes the record
   * - ``reset_core_ready`` (``reset_core``)
     - ``desc_ready`` high at the first or second ``rx_clk`` edge after
       ``core_rst_n``, every rail, every round; a descriptor taken then never
       completes
     - low at every edge

Every run also checks two rules now: a placement leaves within 96 core
cycles of its completion's offer (the reference model), and ``desc_ready`` is
low at every ``rx_clk`` edge after ``core_rst_n`` asserts (it allowed three
edges before). Over the twelve runs on the fixed RTL the latest placement is
44 cycles after its offer.

The placement order itself is judged only with the probes of
``tb/rmu_probes.sv``, so sign-off's bench checks the 96-cycle rule and not
the order. ``reset_core_ready``'s check that a descriptor taken with
``desc_ready`` high completes never comes into play on the fixed RTL, since
every descriptor then falls in the cycle in which ``desc_ready`` falls.

The two further cases have tests of their own. ``hold_replay`` (after
``model_traces``) holds 14 fragments of one message and then one of a second
in rail 0's hold buffer and releases the second message first, while six
rails stream into the first message's bank; the second message must complete
within 100 core cycles of its header. Before the batch fix it took 130.6 to
166.3 cycles (seeds 1 to 4), after it 37.0 to 48.1. At the top the only
releases without a match come from ``ABORT_KEY`` writes, so the test shows a
bounded delay; the unbounded case (1,148 cycles from release to replay with
80% of cycles carrying an unrelated release, 177 after the fix) was shown on
the partition alone outside the bench. ``deferred_stream`` (after
``faults``) defers two headers of one bank while six rails stream headers
into it; each must complete within 5,000 cycles of the completion before it.
Before the fix neither did, after it they took 1,126 and 2,169 cycles.

Cells at synthesis in the flow: the partition 11,301 (rail-10: 10,986), the
top 59,604 (top-18: 58,295 in sign-off's count). The partition's die stays at
the 4,668 um2 fixed at RTL freeze (rail-12).
