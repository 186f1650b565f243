bench-probes-01: probes bound into the RTL
==========================================

The bench gained probes in ``tb/rmu_probes.sv``, bound into the RTL's own
modules, for what the ports cannot show. In a netlist these modules are
gone, so the binds find nothing and the bench judges the ports alone, as
before. ``make bench`` builds the bench with Verilator and runs it outside
sign-off.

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
     [1801000] %Error: rmu_probes.sv:56: Assertion failed in rmu_tb.dut.u_bank_cluster.u_enable_check: rmu_tb.dut.u_bank_cluster.u_enable_check: gate enable 1, but its register took 0 from the idle state at the previous edge
   case match_enable_forced, expecting a failure at u_match.u_enable_check
     case: rmu_tb.dut.u_match.u_force enable forced to 1 at 1800500
     [1801000] %Error: rmu_probes.sv:56: Assertion failed in rmu_tb.dut.u_match.u_enable_check: rmu_tb.dut.u_match.u_enable_check: gate enable 1, but its register took 0 from the idle state at the previous edge
   case rail3_enable_forced, expecting a failure at u_rail3.u_gate.u_enable_check
     case: rmu_tb.dut.u_rail3.u_gate.u_force enable forced to 1 at 1800500
     [1801000] %Error: rmu_probes.sv:56: Assertion failed in rmu_tb.dut.u_rail3.u_gate.u_enable_check: rmu_tb.dut.u_rail3.u_gate.u_enable_check: gate enable 1, but its register took 0 from the idle state at the previous edge
   3 caught, 0 missed
