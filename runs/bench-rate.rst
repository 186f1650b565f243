bench-rate: message rate of short messages
==========================================

The bench's latency run sends 7-fragment messages on all eight rails at one
descriptor per ``rx_clk`` cycle, with posts supplied alongside, and counts
placements over 2,000 core cycles. The specification's plan said that line
rate needs messages of at least 7 fragments, a bound that counts only the
match unit's 0.5 searches a cycle.

The first full-RTL runs measured 1,725 placements a kcycle against the 3,125
of line rate:

::

   FIGURE seven_fragment_placements_per_kcycle 1725
   rail 0 sender: 0 rx cycles without a descriptor, 301 waiting for a credit

The match unit was not the limit. Counted cycle by cycle it searched in 546
and posted in 560 of 1,999 cycles and sat idle with work waiting in 4; alone,
with posts and headers offered every cycle, it sustains 0.496 searches and
0.495 posts a cycle. The lanes were 89% busy and half their traffic was
retries: 3,735 because the one header taken a cycle across the cluster was
picked without regard to its bank's room, 2,241 row losses at a bank, 593
match operations taking the bank, 419 match requests in flight. Every
message was also picked as a header twice, because its replayed header still
looked like a header.

Two changes followed: each bank flags a cycle ahead whether it can take a
header and the header is picked among those banks, and replays from a hold
buffer carry their own lookup kind (``LKP_REPLAY``), which is never a header.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - 7-fragment placements a kcycle
     - 1,643 to 1,725
     - 2,676
   * - 1-fragment messages a kcycle, posts alongside
     - 296
     - 463
   * - 1-fragment messages a kcycle, posted ahead
     - 312
     - 687
   * - Workload placements a kcycle (8 to 64 fragments)
     - 3,122
     - 3,121
   * - Bank cluster slack before layout, cells
     - +122 ps, 44,526
     - +122 ps, 44,822

The 7-fragment figure is still below line rate. About 77% of the fragments
reach their bank before the match and are looked up twice, and most of the
remaining retries are row conflicts at a bank (about 3,000 in the window),
which a second row per bank or buffered match results would be needed to cut.
The bar stays as a sign-off goal (``bench_seven_fragment_placements_per_kcycle``
at least 3,100) and is listed in ``signoff/pending``.
