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

![Routed top level](runs/rmu_top_routed.png)

*The routed top level (run top-12, with 2,552 router violations left):
eight partitions along the south edge, the bank cluster's sixteen regfiles
above partitions 2 to 5 and the match unit's five macros above partitions 6
and 7. The placed top is in `runs/rmu_top_placed.png` (top-08) and the
routed partition in `runs/rmu_rail_routed.png` (rail-06, flops in green).*

## Targets and results

Each figure comes from the run that its row names (records in `runs/`).
The partition's figures come from its routed database of rail-09 and its
whole sign-off run; the top's from top-12: its clock stage, its global
route, its routed database, which still holds 2,552 router violations,
and its whole sign-off run, built on the partition's signed-off views.
Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. SRAM figures at the top are estimates, because the kit's SRAM
views are typical only.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/rmu_rail.toml`) | SIGNOFF PASS, 26 checks | rail-09 |
| Top sign-off (`signoff run signoff/rmu_top.toml`) | SIGNOFF FAIL, 20 checks pass, a whole run in both modes; macros and record failed only on their pending rows, since removed; routing, ir, drc, lvs, slack, clocks, electrical and goals stay open (see Status) | top-12 |
| core_clk 1.0 GHz, partition, setup and hold after extraction (sign-off) | setup +19.9 ps (SS); hold +6.7 ps (func FF), +3.2 ps (shift SS) | rail-09 |
| core_clk 1.0 GHz, top | setup -333.6 ps at SS in sign-off (905 endpoints; the worst is the clock-gate enable from `cmpl_ready`), -121.5 ps at TT and -0.4 ps at FF on that one gate; hold -30.5 ps (func SS), -22.4 ps (func FF), -39.6 ps (shift SS), -35.1 ps (shift FF) | top-12 |
| Partition detailed route, DRC, LVS | 0 router violations; signoff drc, lvs and routing pass | rail-09 |
| Top routing with no overflow | placement: 0; after the clock tree, 35 overflows of one track in the first global route (top-10: 42); 2,552 violations after the router's four passes (top-10: 13,402), in the band's middle under the bank cluster | top-12 |
| Placements per 1,000 core cycles, all rails at line rate (goal at least 3,100) | 3,121 | rail-09 (bench) |
| 7-fragment messages at line rate (at least 3,100 placements a kcycle) | 2,676, not met | bench-rate |
| Bank path, matched fragment to completion, at most 10 core cycles | 9 cycles from the partition's lookup register (`make bench`, `FIGURE bank_path_cycles`); in sign-off, 16.6 to 17.5 from the descriptor's rx edge, crossing included, against 22 | bench-probes-01 |
| First pass, header lookup to completion of a one-fragment message, budget 29 and at most 32 core cycles | 29 cycles (`make bench`, `FIGURE first_pass_lookup_cycles`); in sign-off, 36.7 to 37.4 from the descriptor's rx edge, against 44 | bench-probes-01 |
| Coverage of lines and branches, at least 90% | 99.87% and 99.57% over the whole RTL; sign-off coverage passes in CI | coverage-01, rail-09 |
| Mutants caught, all modules and control (at least 26 of 30, 14 of 20) | 28 of 30, 18 of 20 (top draw); 29 of 30, 19 of 20 (partition draw) | bench-mutants-02 |
| Cells: partition about 22,000, top's own about 18,000, total about 194,000 | 12,452 per partition without fill and taps (routed); 79,335 at the top after global routing | rail-09, top-12 |
| Utilization: partition 58%, top 52% (within 2 points) | 58.5% routed; 51.6% at the top, routed | rail-09, top-12 |
| Channels between partitions at most 10 um | 7.72 to 8.15 um | top-12 |
| SLVT at most 28% of cells | 2.59% (routed partition), 3.44% at the top, routed | rail-09, top-12 |
| core_clk insertion at most 600 ps, skew 100 ps (80 ps in a partition) | partition: 339.8 ps, 38.2 ps of skew at SS (routed); top: 685.5 ps and 194.0 ps of skew at SS on the extracted routes (673.7 ps and 141.5 ps after the tree), not met | rail-09, top-12 |
| Every trunk tap within 20 ps of its plan (200 ps at SS) | extracted: partitions 0 to 3 within 10.0 ps at SS and 13.5 ps at FF; the other 8 taps miss by 23.0 to 36.7 ps at SS | top-12 |
| Each regional clock gate at most 350 ps (about 300 ps) ahead of its flops | partition gate 242.7 ps at SS, 134.9 ps at FF, quoted for every copy at the top; bank gate 385.6 ps and match gate 352.8 ps at SS, not met (215.8 and 200.2 ps at FF) | rail-09, top-12 |
| rx_clk insertion at most 600 ps, skew 80 ps | 309.8 ps, 22.5 ps of skew at SS (routed partition); 343.7 to 345.6 ps at the top | rail-09, top-12 |
| Idle standard-cell power at most 15% of full load | 7.84% at TT (estimate: routed partition, top placed without its tree); not run again | rail-04, top-06 |
| Static IR drop: partition 0.5%, top 2.5% | 0.20% (partition, signoff ir); top 3.74% (VDD) and 5.22% (VSS) in sign-off, at the bank regfile row, not met | rail-09, top-12 |
| Scan shift simulation through every chain | both partition chains shift with no mismatch on rail-09's routed netlist; the top's chains 16 and 17 (13,152 and 141 flops) on top-12's routed netlist; each self-test catches a broken link (partition: rail-07's scan database; top: top-12's) | rail-09, rail-07, top-12 |
| Four-state simulation: no control output unknown after reset | 0 of 31 control outputs unknown over 1,001 cycles | checks-01 |
| Flat timing across the hierarchy | ran on the routed levels (both netlists, each copy's SPEF), and fails: func SS setup -289.9 ps, hold -30.5 ps; func FF hold -22.4 ps; shift SS hold -57.6 ps, shift FF -31.6 ps | top-12, rail-09 |

## Status

The partition (rail-08) is routed, with GDS and views, and its whole
sign-off run passes every check but `sdc`
(runs/rail-08-buffers-in-shift.rst). Its constraints now count the
descriptor inputs' hold of 0 from `rx_clk` at the partition pin, so that
the partition, not the top, pays for its own tree's 300 ps on those 129
bits, once for all eight copies (runs/rail-07-descriptor-hold.rst). Hold
repair may use the kit's HB delay cells. In rail-08 OpenSTA moved the
`-max` of those inputs to the pin along with the `-min`, 295 ps looser than
the budget, which sign-off's `sdc` check caught; the constraints now add
the registers' mean arrival to the `-max`, and rail-09 with it ends
SIGNOFF PASS (runs/rail-09-descriptor-max.rst).

The first full pass is complete: both levels are routed, with GDS, and
have had whole sign-off runs in both modes, flat timing and the project's
own checks. The partition is signed off; the top is not, and every miss
stands in `signoff/pending` with its figure and cause. The top's first
global route after the tree still overflows (35 tracks), against the rule
of no overflow before detailed routing.

The top (top-12) is built against the partition's signed-off views and
carries the fixes that top-10's whole sign-off run and top-11's global
route called for (runs/top-12-final-views-and-clearances.rst):

- SRAM origins on the M4 pitch and pin columns between M5 tracks, set in
  the floorplan before the rows and the grid: the regfiles' pin edges,
  where most of top-10's 13,402 router violations stood, are clean.
- Rows stop seven sites short of every macro (top-10: 1,488 supply shorts
  into macro obstructions), and the grid's stacks to the M7 straps and the
  SRAM grid's stacks have an 80 nm cut pitch (top-10: 46,241 V6 spacing
  errors). The bank tiles' edges are rounded once (two regfiles overlapped
  by 1 nm). Sign-off's macros check now finds nothing.
- The bump source points lie on the drawn M9 straps, two under each bump.
- `test_mode` is buffered, the trunk taps are `BUFx12f`, and setup repair
  removes no buffers: in top-11's global route stage it removed five, and
  setup fell from -253.4 to -683.7 ps on a scan wire left with one driver.
- The clock stage splits leaf nets wider than 100 um, and pads port
  registers that stand early (none did, at that stage).
- The top's GDS merges the partition without its standard cells and with
  its own vias renamed, which the partition's GDS shares by name with the
  top's. The second fix came after top-12's run: its whole sign-off read
  the GDS without it, and a run of lvs alone on the GDS streamed again
  then passes the cell comparison and traces the connections.

top-12 is routed with 2,552 router violations left, all in the band's
middle under the bank cluster, where the spine's horizontal cut also
overflowed by 35 tracks in the global route. Its whole sign-off run ends
SIGNOFF FAIL with 20 checks passing; macros and record failed only because
their pending rows had nothing left to cover, and the rows are removed.
The drop analysis now runs and reads 3.74% (VDD) and 5.22% (VSS) at the
bank cluster's regfile row, against 2.5%. Setup misses by 333.6 ps at SS (905 endpoints), worst on
the completion output registers' clock gate, whose enable comes from the
`cmpl_ready` port with half the period as budget while the gate is clocked
188 ps before the core clock's mean; the bank pipeline follows. Hold
misses by up to 39.6 ps. core_clk insertion and skew (685.5 ps, 194.0 ps)
and 8 of 12 trunk taps still miss.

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
| `make top-place`, `make top-cts`, `make top-gds`, `make top-abstract` | the top level through placement, its clock trunk and trees, GDS, and its LEF and Liberty views (SS, TT, FF, each in a session of its own) |
| `make scan-chains` | the scan chains of both routed levels: ports, clock, length, order and lockup latches |
| `make rail-layout-checks`, `make top-layout-checks`, `make flat-timing` | clock insertion and skew, trunk taps, regional clock gate advance, utilization, channels and SLVT share of each level, and flat timing over both |
| `make fourstate`, `make idle-power` | the four-state simulation and the idle-power ratio |
| `make bench`, `make bench BENCH_RUN=test=config` | the bench built with Verilator and the probes of `tb/rmu_probes.sv` bound into the RTL, which sign-off leaves out; every run of `designs/rmu_top.json`, or one run, with each verdict (`BENCH_BUILD` sets the folder) |
| `make bench-selftest` | the bench with the cases of `tests/cases/bench` bound in (gate enables, an abort beside a match result, completions held back), each of which must fail |
| `make rail-scan-test`, `make top-scan-test`, `make layout-checks-selftest`, `make sim-checks-selftest`, `make rail-scan-selftest`, `make top-scan-selftest`, `make scan-chains-selftest` | the bad cases that each of those checks must fail |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's scripts (hours) |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of both modes, scan chains and supply grid of both levels in `build/handoff`, each with a MANIFEST (`doc/handoff.rst`) |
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
| `doc/` | specification, interface, design review, integration and hand-off notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |
