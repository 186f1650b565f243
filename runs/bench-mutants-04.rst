bench-mutants-04: tests for the partition draw's survivors
==========================================================

The partition's draw (``signoff/rmu_rail.toml``, rail-13) left four
survivors: 4, 11 and 23 in the all-modules draw and 102 in the control
draw. Each was planted by hand in a copy of the RTL, behind a plusarg, in
all eight partitions as the draw's netlist stands in for all eight, and the
whole bench was run with it. That build also folded every change of the
top's 469 output bits, and of each partition's 184, with its time, into one
hash per run. The design was not changed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Test
   * - 4 (``rmu_rail_hold.sv:135``)
     - Hold entry 8 drops out of a replay batch as soon as the batch's first
       entry is offered, and is replayed after every other entry of the
       batch. The ports change in eleven of the twelve runs, but no check
       reads the order of a rail's placements.
     - ``placement_burst``, four rounds at the end of
       ``test=placement_order``. Rail 0 holds fragments 1 to 15 of message L
       in entries 0 to 14, backs up behind bank X while ``cmpl_ready`` is
       low, and is then answered ``placed`` nearly every cycle, so that L's
       replays wait in their in-flight entries (up to three at once). L's
       fragments must leave rail 0 in index order. With the mutant every
       round reports ``1 2 3 4 5 6 7 8 10 11 12 13 14 15 9``.
   * - 11 (``rmu_rail_gate.sv:24``)
     - The partition gate ignores ``draining``, which stays high for the
       first cycle after the crossing returns to ``RUN``, so the gate closes
       one cycle earlier after every rail reset.
     - none (see below)
   * - 23 (``rmu_rail_lookup.sv``, write address of ``wait_queue``)
     - A shift of the wait queue writes entry 7 into position 4 instead of
       position 6. It matters only with 5 placements waiting and a write and
       an answer in the same cycle, or with 6 waiting.
     - none, unreachable (see below)
   * - 102 (``rmu_rail_lookup.sv:220``)
     - A new answer overwrites position 5 whenever a write and an answer
       coincide. It matters only with 7 placements waiting.
     - none, unreachable (see below)

Mutants 23 and 102 cannot act with the specified clocks. Once the placement
FIFO has filled, a waiting placement is written only when an rx read frees a
slot, which is every 2 or 3 core cycles at the ratio of 2.56 and never three
3-cycle gaps in a row, so every 8 consecutive core cycles hold at least 3
writes. An entry written in cycle s can be answered again in cycle s + 9 at
the earliest (a cycle to issue and 8 to return). In a cycle t with an
answer, the entries written in the 8 cycles before t are neither waiting nor
answered, which leaves at most 4 waiting, and at most 5 in a cycle without
an answer. The cycles just after the FIFO fills give no more, because every
placement before them was written in the cycle of its answer. The probes
agree: every partition reaches 5 waiting in ``test=workload``, and rail 0
also in ``placement_burst``, never with a write and an answer in that
cycle. The port traces of both mutants match the unmutated design's in all
twelve runs (449,618 output changes at the top and 1,419,343 at the
partitions). With ``rx_clk`` 1.5 times slower than specified the count
reaches 6 and mutant 23 places fragments with no descriptor, which the
model reports. Note that a synchroniser that resolves a cycle late in silicon stretches a
write gap to 4 cycles, so the RTL must still handle 6 waiting.

Mutant 11 is not equivalent, and it is left as a survivor. Its traces match
in eleven runs. In ``test=reset_rx`` a release reached rail 0 in the cycle
in which only the unmutated gate was still open. That gate took it and
stayed open for a few cycles, so the first lookup after the reset left at
750 ns, against 751 ns with the mutant in rail 0 alone, and the rest of the
run's traffic shifted in time. Every check passes on both. A descriptor
cannot reach the core in that cycle (the first one after a reset arrives
about ten cycles later), so a port sees the mutant only through a release
or a second rail reset that lands in one or two particular core cycles.
Catching it would need the exact wake cycle after a reset, which neither the
specification nor the model gives.

Results
-------

``make bench`` passes all twelve runs, and ``make bench-selftest`` catches
all six cases, among them the new ``hold_batch_order``, which holds rail 0's
entry 8 back in the same way as mutant 4. ``signoff run
signoff/rmu_rail.toml --only design,bench,mutants`` passes all three checks:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 906 s
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The top's draw (``signoff run signoff/rmu_top.toml --only
design,bench,mutants``) also passes, with the same three survivors as
before (24, 106 and 109, shown equivalent in bench-mutants-03):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1209 s
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - partition, all modules
     - 27 of 30
     - 28 of 30 (11 and 23 left)
   * - partition, control
     - 19 of 20
     - 19 of 20 (102 left)
   * - top, all modules
     - 29 of 30
     - 29 of 30 (24 left)
   * - top, control
     - 18 of 20
     - 18 of 20 (106 and 109 left)

``test=backpressure`` with ``placement_order`` grew from 15,509 to 18,350
cycles (1.2 s in the sign-off run). The generator settings that
``reset_core`` and ``reset_cfg`` repeated are now one function,
``reset_traffic``.

Open
----

Mutant 11 has no test. Mutants 23 and 102 stay survivors in sign-off,
whose proof finds no difference within its limit of 8 frames but cannot
see the clock ratio that rules them out. In ``placement_burst`` a replay of L finds at
most two placements waiting ahead of it, so the order check does not see a
queue of 4 or 5.

Mutant 11 was looked at again with a bench of the partition alone, outside
the repository, with the mutant behind a plusarg. Call R the first core
cycle after an rx reset in which the crossing is back in ``RUN``; only in R
is ``draining`` high in that state. The design's gate passes the edges at
the end of R, R + 1 and R + 2 and then closes while the partition is idle,
and the mutant's gate loses the edge at the end of R + 2. The ports differ only
by a cycle: a release in R + 1 gives the mutant's first lookup a cycle
earlier (297.5 against 298.5 ns), a release in R + 2 a cycle later, a
statistics clear in R - 2 to R + 1 reaches zero a cycle later, and a second
rx reset seen during ``RELEASE`` delays the second flush's ``TAINT``
lookups by a cycle. ``desc_ready`` was the same in every case. R itself is
set by the two-flop acknowledge synchroniser from rx back to core: over rx
phases from 0 to 2,560 ps it began 0.06 to 0.54 ns before ``desc_ready``
rose, and a synchroniser that resolves a cycle late moves it by a whole
cycle. A check of that exact cycle would test the simulator's resolution of
the crossing, and the specification gives no such bound, so the mutant
stays a survivor with no test.
