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

*The placed top level (run top-06): eight partitions along the south edge,
the bank cluster's sixteen regfiles above partitions 2 to 5 and the match
unit's five macros above partitions 6 and 7. The routed partition is in
`runs/rmu_rail_routed.png` (rail-04, flops in green).*

## Targets and results

Each figure comes from the run that its row names (records in `runs/`).
The partition's figures come from its routed databases (rail-04 and
rail-05, each with a whole sign-off run, from this landing's flow), the top's from its placement and clock trials. Timing
is at SS (0.63 V, 100 C) with 5% OCV and the specification's uncertainty. SRAM and partition-view figures at the top are estimates,
because the kit's SRAM views are typical only.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/rmu_rail.toml`) | SIGNOFF OPEN on rail-05: 26 checks pass, `slack` is open with hold misses of 0.6 ps (func FF) and 5.8 ps (shift SS) | rail-05 |
| Top sign-off | not run: the top has no routed database yet | |
| core_clk 1.0 GHz, partition, setup and hold after extraction | setup +0.3 ps (SS), hold -0.6 ps (func FF), -5.8 ps (shift SS) | rail-05 |
| core_clk 1.0 GHz, top | +6.6 ps at placement and -35.8 ps at global route on top-04; -2,034 ps after the tree on top-06, before repair, from a clock arrival about 2 ns wrong | top-04, top-06 |
| Partition detailed route, DRC, LVS, antennas | 0 router violations after 5 passes (55 min on 8 threads); signoff drc, lvs and routing pass | rail-04 |
| Placements per 1,000 core cycles, all rails at line rate (goal at least 3,100) | 3,121 | rail-04 (bench) |
| 7-fragment messages at line rate (at least 3,100 placements a kcycle) | 2,676, not met | bench-rate |
| Bank path, matched fragment to completion, at most 10 core cycles | 9 cycles in the cluster; 18 from the descriptor's rx edge, crossing included | rail-04 (bench) |
| Coverage of lines and branches, at least 90% | 99.87% and 99.57% over the whole RTL; 98.9% and 98.1% of the partition | coverage-01, rail-04 |
| Mutants caught, all modules and control (at least 26 of 30, 14 of 20) | 28 of 30, 18 of 20 (top draw); 29 of 30, 19 of 20 (partition draw) | bench-mutants-02 |
| Cells: partition about 22,000, top's own about 18,000, total about 194,000 | 13,052 per partition (routed), 72,439 placed at the top (58,295 synthesized), about 177,000 in all | rail-04, top-06 |
| Utilization: partition 58%, top 52% (within 2 points) | 57.5% routed; 52.0% planned at the top, 50.2% placed (top-04) | rail-04, checks-01 |
| Channels between partitions at most 10 um | 7.99 um | top-06 |
| SLVT at most 28% of cells | 2.58% (routed partition), 0.3% of the placed top's cells | rail-04, top-06 |
| core_clk insertion at most 600 ps, skew 100 ps (80 ps in a partition) | partition: 338.7 ps, 37.9 ps of skew at SS (routed); top: 572.6 to 737.0 ps at SS, 164.4 ps of skew, not met | rail-04, top-06 |
| Every trunk tap within 20 ps of its plan (200 ps at SS) | seven of twelve taps miss, by up to 86 ps | top-05 |
| rx_clk insertion at most 600 ps, skew 80 ps | 310.6 ps, 22.7 ps of skew at SS (routed partition) | rail-04 |
| Idle standard-cell power at most 15% of full load | 7.84% at TT: 3.450 mW idle against 44.020 mW (estimate: routed partition, top placed without its tree) | rail-04, top-06 |
| Static IR drop: partition 0.5%, top 2.5% | 0.21% (partition, signoff ir); 9.8% in the early top run, not met | rail-04, top-05 |
| Scan shift simulation through every chain | both partition chains shift with no mismatch on the routed netlist; the top's chains 16 and 17 not simulated | rail-05 |
| Four-state simulation: no control output unknown after reset | 0 of 31 control outputs unknown over 1,001 cycles | checks-01 |
| Flat timing across the hierarchy | not run on routed levels; the script ran on top-04 with estimated parasitics | checks-01 |

## Status

Neither level is signed off. RTL freeze is declared at this landing (see
below).

The partition is routed, with GDS, hand-off views for SS, TT and FF, and a
whole sign-off run in both modes in which every check but `slack` passes
(runs/rail-04-ports-and-routing.rst). The flow then gained a hold repair in
`shift` after global routing, for the crossings between the two clock trees
that share `scan_clk` in that mode, and double-drive output registers.
Its run (rail-05) routed clean, and its whole sign-off run ends SIGNOFF
OPEN: every check passes but `slack`, with hold misses of 0.6 ps in `func`
and 5.8 ps in `shift` on five endpoints (runs/rail-05-shift-hold.rst). The shift simulation passed on rail-05's
netlist.

The top is placed with the routed partition's outline and timing views
from its global route (top-06). Its clock stage on that placement put the
core sinks between 573 and 737 ps at SS, and the first timing after the
tree read -2.03 ns of setup and -2.03 ns of hold, which points at a clock
arrival about 2 ns wrong (the SRAM clock hang is the first suspect); the
run was stopped before repair. Its clock trunk was built in trials
only (top-05): seven of twelve taps miss the plan's 200 ps by up to 86 ps,
and the last trial measured core sinks from 550 to 808 ps against the
600 ps limit. The early IR run gives 9.8% against the top's 2.5% share, and
even sources along every M9 strap leave 3.6%, so the grid over the bank
cluster needs more metal. The top has no routed database, GDS or sign-off
run yet, and flat timing has not run on routed levels.

A rail reset while `cmpl_ready` holds every in-flight entry on `retry`
delays the banks' sweeps until completions are taken, and four records of
messages live at the reset were then offered ok; the interface now states
the longer window, and whether those records are right under it is not
settled (runs/bench-mutants-02.rst).

Open items and their figures are listed in `signoff/pending`.

### RTL freeze

The RTL is frozen as of this landing; it has not changed since commit
8466ef0. After freeze an RTL change needs a reason from a report, a review
or a failing test, recorded in `runs/`. The outlines that follow from the
specification's utilization are:

| Level | Core (um) | Die (um) | Die area (um2) | Derivation |
| --- | --- | --- | --- | --- |
| `rmu_rail` | 56.646 x 77.220 | 58.806 x 79.380 | 4,668.0 | 1.30 times the synthesized 1,946.6 um2 at 58%, aspect 1.36, 1.08 um margin |
| `rmu_top` | 586.49 x 187.11 | 588.65 x 189.27 | 111,414 | eight partitions with 8 um channels, a 10 um south strip and a 60 um east region; height for 52% over partitions, SRAMs, 1.25 times the top's cells and one hold buffer per SRAM input |

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: sign-off of lock, design, bench, mutants and coverage, the partition flow through global placement with its checks, early sign-off of both levels, and the floorplan check and its self-test |
| `make model` | the two Murphi protocol models and their fault runs (needs `rumur`) |
| `make rail-final` | the partition to GDS and its LEF and Liberty views (SS, TT, FF, each in a session of its own) |
| `make top-place`, `make top-cts`, `make top-gds` | the top level through placement, its clock trunk and trees, and GDS |
| `make rail-layout-checks`, `make top-layout-checks`, `make flat-timing` | clock insertion and skew, trunk taps, utilization, channels and SLVT share of each level, and flat timing over both |
| `make fourstate`, `make idle-power` | the four-state simulation and the idle-power ratio |
| `make layout-checks-selftest`, `make sim-checks-selftest`, `make rail-scan-selftest` | the bad cases that each of those checks must fail |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's scripts (hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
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
