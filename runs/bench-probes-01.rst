bench-probes-01: probes bound into the RTL
==========================================

The bench gained probes in ``tb/rmu_probes.sv``, bound into the RTL's own
modules, for what the ports cannot show. Sign-off's design check rejects a
bench that reaches inside the design (``bench/inside``, one item for each
bind), so ``designs/rmu_top.json`` names only the probes' results package,
``tb/rmu_probe_pkg.sv``, and sign-off's runs judge the ports alone, as
before, with a note where a probe is missing. ``make bench`` builds the
bench with Verilator and the probes bound in, and runs it; CI runs it as
its ``bench-probes`` step, with ``make bench-selftest`` after it. The
figures below come from ``make bench``.

Regional gate enables
---------------------

Each of the ten regional gates (``u_rail0.u_gate`` to ``u_rail7.u_gate``,
``u_bank_cluster`` and ``u_match``) has a check, in every run, that the
enable at its ``rmu_clock_gate`` equals what the enable register took at
the previous edge: open while the domain is in reset, else the registered
idle state. In a partition that state is the ``idle_state`` register. In
the bank cluster and the match unit the enable register samples the wake
terms of the specification directly: the lane, result and stage registers
in the cluster; the match unit's buffers, stages and wait list, but also its
``post_valid`` input, which comes from the port through no register.

All twelve runs pass with the check, with each gate closed for most of
``test=idle`` (3,376 to 3,485 of 3,614 cycles). ``make bench-selftest``
builds the bench with ``tests/cases/bench/gate_enable_force.sv``, which
inverts one gate's enable at the gate for one cycle during the idle
window, and each of its three cases fails at the first edge::

   case bank_enable_forced, expecting a failure at u_bank_cluster.u_enable_check
     case: rmu_tb.dut.u_bank_cluster.u_force enable forced to 1 at 1800500
     [1801000] %Error: rmu_probes.sv:61: Assertion failed in rmu_tb.dut.u_bank_cluster.u_enable_check: rmu_tb.dut.u_bank_cluster.u_enable_check: gate enable 1, but its register took 0 from the idle state at the previous edge
   case match_enable_forced, expecting a failure at u_match.u_enable_check
     case: rmu_tb.dut.u_match.u_force enable forced to 1 at 1800500
     [1801000] %Error: rmu_probes.sv:61: Assertion failed in rmu_tb.dut.u_match.u_enable_check: rmu_tb.dut.u_match.u_enable_check: gate enable 1, but its register took 0 from the idle state at the previous edge
   case rail3_enable_forced, expecting a failure at u_rail3.u_gate.u_enable_check
     case: rmu_tb.dut.u_rail3.u_gate.u_force enable forced to 1 at 1800500
     [1801000] %Error: rmu_probes.sv:61: Assertion failed in rmu_tb.dut.u_rail3.u_gate.u_enable_check: rmu_tb.dut.u_rail3.u_gate.u_enable_check: gate enable 1, but its register took 0 from the idle state at the previous edge
   3 caught, 0 missed

Slot aborts beside match results (F2)
-------------------------------------

``test=config`` now ends with 48 slot aborts issued through ``ABORT_KEY``
while one-fragment messages flow from every rail. Each aborted message has
two to four fragments held on other rails and no header, so each abort
sends a flush release. The reference model checks that every message
completes or is aborted, and now also that no fragment of a message aborted
before its match is ever placed. The 48 keys are then used again for whole
messages, which must complete ``ok``: a held copy left on a rail would be
replayed at their release. Last, every rail's hold buffer must take its
full depth again.

A probe in the bank cluster counts the aborts that were pending in a cycle
with a match result registered for some bank, the case of F2, and checks in
every run that no abort is taken in such a cycle::

   slot aborts: 48 in 1062 cycles of traffic with 523 match results registered; 16 aborts pending in a cycle with a match result
   FIGURE aborts_beside_match_results 16

A first version issued each abort 100 cycles after its fragments were sent,
with the traffic running. One fragment had waited in its rail's FIFO and was
still being retried when its abort was taken; its next lookup opened the
slot again, as the interface states for a fragment that arrives after an
abort, and the key's next message then completed ``protocol``. Each batch of
16 messages is now held while the rails are quiet, and aborted under
traffic.

The abort check fails on ``tests/cases/bench/abort_issue_force.sv``, which
forces bank 0's abort issue high in a cycle with a registered match result::

   case abort_beside_result, expecting a failure at u_abort_probe
     case: rmu_tb.dut.u_bank_cluster.u_abort_force abort issue forced beside a match result at 3180500
     [3181000] %Error: rmu_probes.sv:129: Assertion failed in rmu_tb.dut.u_bank_cluster.u_abort_probe: rmu_tb.dut.u_bank_cluster.u_abort_probe: slot abort taken in a cycle with a match result registered

The model's new rule is among the cases of ``tb/rmu_ref_tb.sv`` (44 of 44
judged as expected)::

   ERROR model: rail 1 placement of key 12 fragment 2, whose message was aborted unmatched at cycle 60
   ok   held copy of an aborted message placed at the key's next release (2 errors)

1,500 posts between two equal receives (F3)
-------------------------------------------

``test=ordering`` now posts receive A (tag T, peer 16), then posts and
matches 1,500 other receives with one-fragment messages, every fourth in
A's set while it has a way to spare beside the one kept for B, and only then
posts receive B (T, 16). The first header for (T, 16) must take A and the
next B, and the model checks the posting order of every equal pair::

   cycle 4811: 500 receives posted, 22 of them in set 97
   cycle 5831: 1000 receives posted, 41 of them in set 97
   cycle 6833: 1500 receives posted, 58 of them in set 97
   ordering: A (recv_id 592) and B (recv_id 577) in set 97 with 1500 receives between them; headers took 592, then 577

The run grew from 3,949 to 7,541 cycles.

Latency from the lookup register
--------------------------------

The specification counts the bank path and the first pass from the cycle
in which the lookup is in the partition's ``lkp`` output register, which the
ports do not show. A probe on each partition's north edge keeps the edge
that loaded each lookup, and ``test=latency`` now prints both figures and
holds them to their bounds, beside the port figures that it already
printed. ``test=bank_hazards`` holds its gate probes to the same bank path
bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - ``bank_path_cycles``, last fragment's lookup register to
       ``cmpl_valid``, 16 probes with the gates open and closed
     - 9
     - 10
   * - ``first_pass_lookup_cycles``, header's first lookup register to
       ``cmpl_valid`` of a one-fragment message, 8 probes
     - 29
     - 32 (budget 29)
   * - ``last_fragment_cycles``, at the ports from the sampling rx edge
     - 16.6 to 17.5, printed as 18
     - 22
   * - ``first_pass_cycles``, at the ports from the sampling rx edge
     - 36.7 to 37.4, printed as 38
     - 44

In sign-off's runs, where no probe is bound, ``test=latency`` says so and
judges the ports alone.

The bound on the bank path fails on ``tests/cases/bench/completion_delay.sv``,
which holds every record two cycles in the completion unit's queue with its
data intact. The ports' bound of 22 cycles still passes at 19.5::

   case bank_path_delayed, expecting: bank path of 11 core cycles, bound 10
     case: rmu_tb.dut.u_cmpl.u_delay holds every completion back 2 cycles
     ERROR bench @4612: bank path of 11 core cycles, bound 10

``make bench-selftest`` catches all five cases.

Sign-off and run times
----------------------

``signoff run signoff/rmu_top.toml --only lock,design,bench,mutants,coverage``
(CI's function step) passes on the branch, and ``--only lock,design`` of
``rmu_rail`` passes. The runs of ``test=config`` and ``test=ordering`` in
sign-off keep every port check above; only the probes' checks and counts are
left out there.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ``test=config`` cycles
     - 12,530
     - 16,828
   * - ``test=ordering`` cycles
     - 3,949
     - 7,541
   * - Sign-off's RTL simulation of the twelve runs
     - 7.3 s
     - 8.5 s
   * - Mutants check, ``-j 3``
     - 965 s, 28 of 30 and 18 of 20 (42 caught, 4 hung)
     - 1,092 s, 28 of 30 and 18 of 20 (45 caught, 1 hung)
   * - Coverage, lines and branches
     - 99.87% and 99.57%
     - 99.87% and 99.57%

The check times come from two runs on a shared machine, and the bench
check alone took 323 s in the first and 593 s in the second, so the
mutants' 13% is an upper figure. CI gains two Verilator builds of about
three minutes each, for ``make bench`` and ``make bench-selftest``.
