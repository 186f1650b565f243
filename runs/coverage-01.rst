coverage-01: line and branch coverage of the bench
==================================================

``signoff run signoff/rmu_top.toml --only coverage`` measured the twelve
bench runs at 99.2% of lines (1,488 of 1,500) and 98.58% of branches (694
of 704) before any change, above the 90% bar. Each remaining gap was read
against the specification, and four runs were extended with checks of the
behaviour that the missed lines carry.

.. list-table::
   :header-rows: 1

   * - Run
     - Added case and its check
   * - ``test=faults``
     - Both fragments of an ordered message are dropped at rail 0's full
       hold buffer while its header waits, and the previous message then
       matches with the bank's completion queue full. Rail 0 must count
       exactly two drops, and the message must complete once, later, as
       ``dropped`` with two drops and its own ``recv_id``.
   * - ``test=backpressure``
     - Three posts beyond a full set arrive while completions wait behind
       ``cmpl_ready`` low. Exactly three ``post_full`` records must come
       out, every message must complete once, and the four stored
       receives must then match.
   * - ``test=config``
     - An ``EPOCH_VALUE`` write and read go out together, or with either
       channel up to three ``cfg_clk`` cycles ahead. The read must return
       the old or the new value, and a later read the new one.
   * - ``test=reset_rx``
     - Rail 6's reset makes every bank sweep and answer retry, and rail 2
       is reset while its eight in-flight fragments are retried. Rail 2's
       drop counter must equal the drops that its messages' completions
       report, over three reset times.

Each new check was seen to fail on a damaged copy of the RTL outside the
repository (a completion that cannot be owed, a queue popped while a
``post_full`` record leaves, an epoch access started while the port is
busy, an in-flight entry that keeps its kind after a DROP). A first damaged
copy for ``test=reset_rx`` was not caught, because the bank retries that
lookup during its sweep and the entry then goes out correctly, so the
check sees only faults that change what the rail counts.

Two items are excluded in ``signoff/rmu_top.toml`` because no input reaches
them: the ``default`` arm of the bank's stage-4 operation case, which takes
only the six named codes from stage 2, and the rail's ``held`` response
arriving in the cycle of the release for its key, which the bank's single
output path rules out. The second is defensive logic; mutant 107 survives
for the same reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.2% (1,488 of 1,500)
     - 99.87% (1,495 of 1,497)
   * - Branches
     - 98.58% (694 of 704)
     - 99.57% (698 of 701)
   * - Mutants, all modules and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Three gaps stay open. The upper half of the rail's descriptor counter needs
65,536 descriptors on one rail, about 168,000 core cycles, too long for CI.
The ``test_mode`` arm of the reset synchroniser is reached only in shift,
which the functional bench does not run. A match result for a bank row that
is not in SEARCH is believed unreachable, since one request gives one
result, but that rests on the match unit's internals and is not proved, so
it is not excluded. The whole check (bench, mutants and coverage) took
15.6 minutes on a loaded machine. The six mutant survivors (16, 17, 24, 97,
105, 107) are unchanged.
