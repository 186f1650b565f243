# Calaisa-RMU

Calaisa-RMU is the message reassembly and match unit of an HPC network
adapter. The adapter stripes each large message over its eight 200G ports
(rails). Each of eight hardened rail partitions (`rmu_rail`) takes 128-bit
fragment descriptors from its port over valid/credit, crosses them into the
1.0 GHz core clock, and looks each fragment up at the message bank that owns
its message. The top level (`rmu_top`) holds the crossbar, eight message
banks with their message-state and completion-bitmap regfiles, the
posted-receive matcher with its four-way tag compare and per-peer epoch
counters, the completion output and an AXI4-Lite register block. Each placed
fragment returns to its rail as a 32-bit placement command for the port's DMA
writer. The design is built in ASAP7 with 21 SRAM macros.

![Placed top level](runs/rmu_top_placed.png)

*The placed top level (run top-04): eight partitions along the south edge,
the bank cluster's sixteen regfiles above partitions 2 to 5 and the match
unit's five macros above partitions 6 and 7.*

## Targets and results

Each figure comes from the run that its row names (records in `runs/`); the
runs were made on commits up to 8466ef0, and the bench figures on 8466ef0's
RTL and bench. Timing is at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty; placement-stage figures use ideal clocks.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| core_clk 1.0 GHz at SS, partition, placed (within 50 ps at this stage) | -2.3 ps (global-route parasitics), 1 endpoint | rail-02 |
| core_clk 1.0 GHz at SS, top, placed with scan flops (within 50 ps at this stage) | +6.6 ps at placement, -35.8 ps at global route (143 endpoints) | top-04 |
| rx_clk 2.5597 ns and cfg_clk 2.0 ns at SS, placed | +1,229 ps (partition), +175 ps (top, cfg_clk) | rail-02, top-04 |
| Placements per 1,000 core cycles, all rails at line rate (goal at least 3,100) | 3,121 | bench-mutants-01 |
| 7-fragment messages at line rate (at least 3,100 placements a kcycle) | 2,676, not met | bench-rate |
| Bank path, matched fragment to completion, at most 10 core cycles | 9 cycles in the cluster; 16.6 to 17.5 from the descriptor's rx edge, crossing included | bench-mutants-01 |
| First-pass latency (specification: at most 32 core cycles from the header lookup) | 36.7 to 37.4 from the descriptor's rx edge, about 29 from the lookup | bench-mutants-01 |
| Mutants caught, all modules and control (at least 26 of 30, 14 of 20) | 27 of 30, 17 of 20 | bench-mutants-01 |
| Cells: partition about 22,000, top's own about 18,000, total about 194,000 | 11,644 placed per partition, 58,295 synthesized (top's own), about 165,000 in all | rail-02, top-04 |
| Utilization: partition 58%, top 52% | 54% (partition, before the clock tree), 57% after its tree; 51.9% planned at the top | rail-02, rail-03, top-04 |
| Channels between partitions at most 10 um | 7.99 um | top-04 |
| SLVT at most 28% of cells | 2.3% (partition after its tree), 0.3% (top) | rail-03, top-04 |
| core_clk insertion at most 600 ps, skew 100 ps (80 ps in a partition), taps within 20 ps of plan | partition: 333 ps mean, 38 ps skew at SS after global route; top tree and trunk not built yet | rail-03 |
| rx_clk insertion at most 600 ps, skew 80 ps | 308 ps mean, 17 ps skew at SS after global route | rail-03 |
| Partition setup and hold after the clock tree (SS, FF) | setup -95.9 ps at SS, +9.7 ps at FF; hold -50.2 ps at SS, -44.3 ps at FF (global route) | rail-03 |
| Idle standard-cell power at most 15% of full load | not measured yet | |
| Static IR drop at most 0.5% (partition) and 2.5% (top) | not run yet | |
| Setup, hold, DRC, LVS and every other sign-off check | not run yet at either level | |

## Status

Neither level is signed off. Both levels are synthesized and placed at full
size on their floorplans with scan flops, and both meet the placement-stage
aim of 50 ps (partition -2.3 ps, top -35.8 ps at global-route parasitics;
runs/rail-02, runs/top-04). The
self-checking bench passes all twelve runs and both mutant bars, the two
protocol models pass with every fault switch caught, and CI holds the
partition's flow through global placement, the early sign-off of both levels
and the floorplan and scan check.

Open, with the run or reason:

- The top's core_clk paths from the lane registers across the bank cluster
  miss by up to 36 ps at global route (top-04), before any clock tree.
- 7-fragment messages reach 2,676 placements a kcycle against 3,100; the
  goal is in `signoff/pending` (runs/bench-rate.rst).
- Size: the partition is about half its planned 22,000 cells at the largest
  accepted hold depth, and the top's own logic is 58,324 cells against
  18,000 planned, about 53,600 without the buffers and ties that the
  sign-off size check leaves out, just under its 54,000 ceiling (an
  estimate from the buffer count; the size check has not run).
- Six mutants survive (runs/bench-mutants-01.rst); two are believed
  equivalent and one shows only in power.
- The partition has scan chains, clock trees and a global route without
  overflow, but misses setup by 96 ps and hold by 50 ps at its ports after
  the tree (runs/rail-03-route.rst); its detailed route was stopped in the
  second pass with 4,728 violations, so it has no GDS, routed views or full
  sign-off run yet. The input-bus change that removes the worst setup miss
  is in the RTL and has not been through the flow.
- Clock trees, routing, GDS and the hand-off views of the top, IR, power,
  coverage, gate-level simulation, equivalence, DRC and LVS have not been
  run at either level, and flat timing and the project's own clock, power
  and four-state scripts do not exist yet.

RTL freeze has not been declared.

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: sign-off of lock, design, bench and mutants, the partition flow through global placement with its checks, early sign-off of both levels, and the floorplan check and its self-test |
| `make model` | the two Murphi protocol models and their fault runs (needs `rumur`) |
| `make rail-place`, `make rail-abstract` | the partition through detailed placement, and its LEF and Liberty views |
| `make top-synth`, `make top-place` | the top level through synthesis and through detailed placement |
| `python3 scripts/design_json.py` | rewrites `designs/*.json` from the RTL folders |

Tools: the machine's `signoff` command (the project's sign-off; only its
SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
read in place. `rumur` from Debian's packages runs the protocol models.
`build/` holds every generated file and starts empty.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `rmu_pkg.sv`, `common/` (clock gate, clock mux and synchronizer wrappers), `mem/` (SRAM wrappers and the project's simulation models of the macros), `rail/`, `top/` |
| `tb/` | the top-level testbench and its transaction-level reference model |
| `model/` | Murphi models of the messages and of the bank and match pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make rules |
| `signoff/` | sign-off configurations, the specification's locked limits, and `pending` |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |
