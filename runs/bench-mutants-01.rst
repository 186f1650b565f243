bench-mutants-01: first mutant run of the top-level bench
=========================================================

``signoff run signoff/rmu_top.toml --only lock,design,bench,mutants`` on the
RTL and bench of commit "Raise the message rate: headers picked among banks
with room...". All twelve bench runs passed (307 s on a loaded machine,
about 16 s unloaded), and both mutant bars were met (694 s).

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught (failed or hung)
     - Survived
     - Bar
   * - all modules
     - 27 of 30
     - 3
     - 26 of 30
   * - control logic
     - 17 of 20
     - 3
     - 14 of 20

Earlier runs, with the latency run left out while it failed, had left
survivors in the sequence-check enable, the epoch regfile's upper bits, a
bitmap bit, the abort refusal and the AXI read path; each got a directed test
(sequence gaps with the check on and off on every rail, every bit of an epoch
word written and read back, a copy of every fragment of a 64-fragment message
in every bank, aborts refused in every bank, a read and a write outstanding
together), and none of those survived here.

The six survivors, and what is known of each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Assessment
   * - 16
     - ``rmu_cmpl.sv:78``, a constant bit of the queue index
     - not yet explained; completions queued behind a low ``cmpl_ready``
       across a rail reset were added and did not catch it
   * - 17
     - ``rmu_rail_gate.sv:28``, rail 7's idle state stuck at 0
     - power only: the partition's gate never closes, which no port shows
   * - 24
     - ``rmu_rail_crossing.sv:105``, ``rx_cause`` never cleared
     - believed equivalent: a core reset clears it and every new flush sets it
   * - 97
     - ``rmu_rail_drain.sv:48``, TAINT-pending clear inverted
     - survived a live message in every bank across each rail reset; open
   * - 105
     - ``rmu_rail_lookup.sv:214``, ``held_valid`` stuck at 1 in ``held_valid & held_drop``
     - equivalent: ``held_drop`` already contains ``held_valid``
   * - 107
     - ``rmu_rail_hold.sv:74``, ``held_hit`` stuck at 0
     - needs a held response and the release of its key on one rail in one
       cycle, which the ordering rule should exclude; the guard may be
       unreachable and is open for the rail's review

Not run: coverage, gate-level simulation.

The same check ran again in a clean-clone CI run on commit 8466ef0 (the
partition's input buses loaded without enables): all twelve runs passed,
mutants 2 of 2 items, with the same six survivors and the same figures
(3,121 placements a kcycle in the workload, 2,676 at 7 fragments).
