bench-rate-02: placement rates on a sender's traffic
====================================================

The workload run had measured 3,121 placements a kcycle with each message's
fragments in index order, header first, each on the rail with the shortest
queue and its receive posted just before it, over 8,000 cycles. A sender may
send every fragment once, on any rail and in any order, so the figure held
only for the friendliest order. The 7-fragment figure (2,676) came from a
2,000-cycle window after 600 cycles.

Both runs now drive every rail at line rate (each ``rx_clk`` within 100 ppm
of 390.625 MHz), send fragment i of a message on rail (s + i) mod 8 with s
moving on by one a message, and measure two windows of 20,000 core cycles,
each after 4,000 cycles of the same traffic: index order, then random order.
The workload keeps 24 receives posted ahead, each at least 20 cycles before
its message; the latency run posts each receive just before its message. Each
``FIGURE`` is the lower window, since a sender may use either order. The
reference model's post check was regrouped by tag, peer and set to keep the
longer runs inside sign-off's time-out; on 400 random cases it gives the same
errors as before.

.. list-table::
   :header-rows: 1

   * - Traffic
     - ``make bench``, seed 1
     - ``make bench``, seeds 1 to 6
     - Sign-off, seed 1
   * - 8 to 64 fragments, index order
     - 3,102
     - 3,050 to 3,102
     - 3,077
   * - 8 to 64 fragments, random order (``placements_per_kcycle``)
     - 3,005
     - 3,004 to 3,017
     - 2,992
   * - 7 fragments, index order
     - 2,613
     - 2,599 to 2,633
     - 2,607
   * - 7 fragments, random order
     - 2,618
     - 2,609 to 2,627
     - 2,613
   * - 7 fragments over rails 0 to 6 (``+seven_rails=7``, seeds 1 to 3)
     - 2,413
     - 2,413 to 2,438, of 2,734 offered
     - not run

The sign-off figures come from ``signoff run signoff/rmu_top.toml --only
lock,design,bench,mutants,coverage`` on this landing's bench; ``make bench``
binds the probes in, and its random sequence differs.

Counters read at each end of a window:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Lookups a descriptor
     - Retried a descriptor
     - Descriptors a kcycle
     - Fragments dropped
   * - workload, index order
     - 1.67 to 1.69
     - 0.20 to 0.23
     - 3,116 to 3,120
     - 371 to 1,304
   * - workload, random order
     - 1.84 to 1.86
     - 0.20 to 0.21
     - 3,105 to 3,112
     - 1,807 to 2,086
   * - 7 fragments
     - 1.85 to 1.86
     - 0.85 to 0.88
     - not read
     - 16 to 63

The release reaches the rails about 18 cycles after the header's lookup, and
a message of 36 fragments, the workload's mean, has arrived by then, so 67%
(index order) to 86% (random order) of the fragments are answered ``held``
and looked up twice. Replays and retries go ahead of new descriptors, the
descriptor FIFOs fill and the senders wait for credits, so the rails take
3,105 to 3,120 descriptors a kcycle instead of 3,125. The rest of the gap is
fragments dropped on hold-buffer overflow, whose messages complete
``dropped``. With 7 fragments a rail's one lookup a cycle is 0.89 used, and
that slot is the limit. Neither goal is met: ``bench_placements_per_kcycle``
(2,992) and ``bench_seven_fragment_placements_per_kcycle`` (2,607) stand in
``signoff/pending``.

The idle-power check reads the workload's index-order window (4,183 to
24,183 ns at seed 1, before 2,183 to 10,183 ns). Register toggles in that
window are 2.6% above the old window's; the power on the new window has not
been measured. Gate-level simulation, coverage and mutants repeat these
longer runs; their times are in the landing's sign-off runs. That most
retries are row conflicts at a bank was read in bench-rate and not measured
again.
