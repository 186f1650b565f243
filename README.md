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

*The placed top level (run top-08): eight partitions along the south edge,
the bank cluster's sixteen regfiles above partitions 2 to 5 and the match
unit's five macros above partitions 6 and 7. The routed partition is in
`runs/rmu_rail_routed.png` (rail-06, flops in green).*

## Targets and results

Each figure comes from the run that its row names (records in `runs/`).
The partition's figures come from its routed database of rail-06 and its
whole sign-off run; the top's from its placement and clock stage (top-07,
top-08), since the top is not routed yet. Timing is at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty. SRAM and partition-view
figures at the top are estimates, because the kit's SRAM views are typical
only and the top was built on the partition's early views.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/rmu_rail.toml`) | SIGNOFF PASS, 27 checks | rail-06 |
| Top sign-off | not run: the top's global route did not converge and was stopped | top-08 |
| core_clk 1.0 GHz, partition, setup and hold after extraction (sign-off) | setup +1.6 ps (SS); hold +7.1 ps (func FF), +1.95 ps (shift FF) | rail-06 |
| core_clk 1.0 GHz, top | -214.3 ps after the tree and a bounded repair (placement parasitics), 447 endpoints, mostly clock-gate enables | top-08 |
| Partition detailed route, DRC, LVS | 0 router violations after 7 passes, and again after the hold ECO; signoff drc, lvs and routing pass | rail-06 |
| Top routing with no overflow | not reached: the global route ran 100 minutes without converging | top-08 |
| Placements per 1,000 core cycles, all rails at line rate (goal at least 3,100) | 3,121 | rail-06 (bench) |
| 7-fragment messages at line rate (at least 3,100 placements a kcycle) | 2,676, not met | bench-rate |
| Bank path, matched fragment to completion, at most 10 core cycles | 9 cycles in the cluster; 18 from the descriptor's rx edge, crossing included | rail-04 (bench) |
| Coverage of lines and branches, at least 90% | 99.87% and 99.57% over the whole RTL; sign-off coverage passes in CI | coverage-01, rail-06 |
| Mutants caught, all modules and control (at least 26 of 30, 14 of 20) | 28 of 30, 18 of 20 (top draw); 29 of 30, 19 of 20 (partition draw) | bench-mutants-02 |
| Cells: partition about 22,000, top's own about 18,000, total about 194,000 | 12,200 per partition without fill and taps (routed); 92,105 at the top after the tree, 15,865 of them hold buffers | rail-06, top-08 |
| Utilization: partition 58%, top 52% (within 2 points) | 57.6% routed; 52.0% planned at the top | rail-06, top-08 |
| Channels between partitions at most 10 um | 7.72 to 8.15 um | top-08 |
| SLVT at most 28% of cells | 2.61% (routed partition), 1.8% at the top after the tree | rail-06, top-08 |
| core_clk insertion at most 600 ps, skew 100 ps (80 ps in a partition) | partition: 337.6 ps, 38.5 ps of skew at SS (routed); top: 551.1 to 656.0 ps at SS, 104.9 ps of skew, not met (placement parasitics) | rail-06, top-08 |
| Every trunk tap within 20 ps of its plan (200 ps at SS) | 11 of 12 taps miss, by up to 81 ps | top-08 |
| rx_clk insertion at most 600 ps, skew 80 ps | 313.2 ps, 26.5 ps of skew at SS (routed partition) | rail-06 |
| Idle standard-cell power at most 15% of full load | 7.84% at TT (estimate: routed partition, top placed without its tree); not run again | rail-04, top-06 |
| Static IR drop: partition 0.5%, top 2.5% | 0.20% (partition, signoff ir); early top run 1.73% (VDD) and 2.41% (VSS) on the new grid | rail-06, top-07 |
| Scan shift simulation through every chain | both partition chains shift with no mismatch on rail-06's netlist; the top's chains 16 and 17 on top-07's scan netlist; each self-test catches a broken link | rail-06, top-07, top-08 |
| Four-state simulation: no control output unknown after reset | 0 of 31 control outputs unknown over 1,001 cycles | this landing |
| Flat timing across the hierarchy | not run on routed levels: the top has no routed netlist | |

## Status

The partition is signed off: rail-06's whole sign-off run ends SIGNOFF
PASS (runs/rail-06-hold-eco.rst). Hold is repaired with 10 ps in hand at
global route and 15 ps in shift, and a hold ECO stage on the routed
database buffers the three synchroniser inputs that sign-off times in
shift through the scan flop's unconditional hold arc, then routes the
partition again.

The top is not routed, so it has no GDS and no sign-off run, and flat timing
has not run. It is now built against the partition's early views (the
stub's outline and pins, the timing of the partition's global route), so it
no longer waits for the partition's detailed route. top-07 placed it on the
new power grid (early IR 1.73% and 2.41% against the 2.5% share) and built
the new trunk, then stopped at global routing on pins without an access
point: the partitions stood half an M5 pitch off the top's tracks
(runs/top-07-early-views-and-trunk.rst). top-08 put them on the grid; its
global route then ran 100 minutes without converging and was stopped
(runs/top-08-grid-aligned-partitions.rst). The causes found and not yet
fixed:

- 15,865 hold buffers at the top, 12,474 of them in the partition row and
  the south strip, on the descriptor inputs: the specification's minimum
  input delay of 0 at the top's pins meets capture registers about 310 ps
  down the partition's rx_clk tree, while the partition's constraints count
  that 0 from its registers. The delay belongs in the partition, next to its
  capture registers, or those registers need a shallow branch of the tree.
- Setup at the top misses by 214 ps after the tree, mostly on clock-gate
  enables whose gates' clocks stand 170 to 200 ps ahead of their registers,
  and on a gate enable from the `cmpl_ready` port through five gates that
  sizing cannot mend. Setup repair is bounded, since unbounded it timed the
  whole design again on every pass.
- The trunk's far taps are 43 to 81 ps later than the plan's 200 ps at SS,
  and the top's core sinks reach 656 ps at SS against 600.

A rail reset while `cmpl_ready` holds every in-flight entry on `retry`
delays the banks' sweeps until completions are taken, and four records of
messages live at the reset were then offered ok; the interface now states
the longer window, and whether those records are right under it is not
settled (runs/bench-mutants-02.rst).

Open items and their figures are listed in `signoff/pending`.

### RTL freeze

RTL freeze was declared at commit 8466ef0, and the RTL has not changed since
then. After freeze an RTL change needs a reason from a report, a review
or a failing test, recorded in `runs/`. The outlines that follow from the
specification's utilization are:

| Level | Core (um) | Die (um) | Die area (um2) | Derivation |
| --- | --- | --- | --- | --- |
| `rmu_rail` | 56.646 x 77.220 | 58.806 x 79.380 | 4,668.0 | 1.30 times the synthesized 1,946.6 um2 at 58%, aspect 1.36, 1.08 um margin |
| `rmu_top` | 586.49 x 187.11 | 588.65 x 189.27 | 111,414 | eight partitions on the M5 grid with 7.7 to 8.2 um channels, a 10 um south strip and a 60 um east region; height for 52% over partitions, SRAMs, 1.25 times the top's cells and one hold buffer per SRAM input |

## Using the repository

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: sign-off of lock, design, bench, mutants and coverage, the partition flow through global placement with its checks, early sign-off of both levels, and the floorplan check and its self-test |
| `make model` | the two Murphi protocol models and their fault runs (needs `rumur`) |
| `make rail-final` | the partition to GDS and its LEF and Liberty views (SS, TT, FF, each in a session of its own) |
| `make top-place`, `make top-cts`, `make top-gds` | the top level through placement, its clock trunk and trees, and GDS |
| `make rail-layout-checks`, `make top-layout-checks`, `make flat-timing` | clock insertion and skew, trunk taps, utilization, channels and SLVT share of each level, and flat timing over both |
| `make fourstate`, `make idle-power` | the four-state simulation and the idle-power ratio |
| `make rail-scan-test`, `make top-scan-test`, `make layout-checks-selftest`, `make sim-checks-selftest`, `make rail-scan-selftest`, `make top-scan-selftest` | the bad cases that each of those checks must fail |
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
