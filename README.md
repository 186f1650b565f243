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

*The routed top level (run top-14, with 98 router violations left):
eight partitions along the south edge, the bank cluster's sixteen regfiles
above partitions 1 to 6 and the match unit's five macros above partition 7
and the east region. The placed top is in `runs/rmu_top_placed.png` (top-08) and the
routed partition in `runs/rmu_rail_routed.png` (rail-06, flops in green).*

## Targets and results

Each figure comes from the run that its row names (records in `runs/`).
The partition's figures come from rail-10, the partition built again from
an empty build folder on the flow of this landing, whose whole sign-off run
passes with every figure of rail-09's (runs/top-15-grid-stacks-and-rebuild.rst).
The top's come from top-14 (runs/top-14-clock-estimate-and-shift-hold.rst)
where the row names it: its clock stage, global route, routed database (98
router violations left), final stage, layout checks and an unfinished
sign-off run. top-15, the top built again from synthesis on with the grid's
stacks changed, had reached its global route at this landing; rows that
name it give its placement, early IR and clock stage figures. Rows that name
top-13 or top-12 come from those runs' sign-off and were not measured
again.
Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty. SRAM figures at the top are estimates, because the kit's SRAM
views are typical only.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/rmu_rail.toml`) | SIGNOFF PASS, 27 checks, on the changed limits, on this landing's flow | rail-10 (`build/signoff_rail15`), rail-09 |
| Top sign-off (`signoff run signoff/rmu_top.toml`) | top-14's whole run (`--record`, started on the routed database) had, at this landing, 17 checks passing (lock, size, structure, design, equiv, bench, coverage, mutants, rtl, gatesim, crossings, grid, placement, macros, power, corners, parasitics); lvs (2 shorts), slack and electrical open; drc fails on 472 M7.W.3 markers at the regfiles, from the SRAM stacks' M7 pads, which top-15's grid makes 0.124 um wide (no sign-off run on top-15 yet); clocks, sdc, constrained, exceptions, routing and ir had not ended. top-12's whole run: SIGNOFF FAIL, 20 checks pass | top-14, top-15, top-12 |
| core_clk 1.0 GHz, partition, setup and hold after extraction (sign-off) | setup +0.2 ps at SS (the output `stat_drops[7]` against its port budget; worst register path +19.9 ps); hold +6.7 ps (func FF), +3.2 ps (shift SS) | rail-10, rail-09 |
| core_clk 1.0 GHz, top | sign-off: setup -221.7 ps at SS (723 endpoints, TNS -35.4 ns; top-13: -272.6 ps, 1,543); TT and FF setup pass; hold -29.9 ps (func SS), -22.6 ps (func FF), -51.7 ps (shift SS), -58.5 ps (shift FF) | top-14 |
| Partition detailed route, DRC, LVS | 0 router violations; signoff drc, lvs and routing pass | rail-09 |
| Top routing with no overflow | top-15's placement route (before the tree) ends with no overflow, with the M2-to-M7 stacks at four cut columns; its first global route after the tree had not ended at this landing. top-14: not met: the first global route after the tree ends its iterations with 527 edges over capacity and 139 edges whose usage counter wrapped (65,535 on a capacity of 0) in a column inside partition 6 (top-13: 3 and 5); 98 router violations after 14 passes, all M3 shorts and spacing to VDD and VSS at the grid's M2-to-M7 stacks (top-13: 84) | top-14 |
| Placements per 1,000 core cycles, all rails at line rate (goal at least 3,100) | 3,121 | rail-09 (bench) |
| 7-fragment messages at line rate (at least 3,100 placements a kcycle) | 2,676, not met | bench-rate |
| Bank path, matched fragment to completion, at most 10 core cycles | 9 cycles from the partition's lookup register (`make bench`, `FIGURE bank_path_cycles`); in sign-off, 16.6 to 17.5 from the descriptor's rx edge, crossing included, against 22 | bench-probes-01 |
| First pass, header lookup to completion of a one-fragment message, budget 29 and at most 32 core cycles | 29 cycles (`make bench`, `FIGURE first_pass_lookup_cycles`); in sign-off, 36.7 to 37.4 from the descriptor's rx edge, against 44 | bench-probes-01 |
| Coverage of lines and branches, at least 90% | 99.87% and 99.57% over the whole RTL; sign-off coverage passes in CI | coverage-01, rail-09 |
| Mutants caught, all modules and control (at least 26 of 30, 14 of 20) | 28 of 30, 18 of 20 (top draw); 29 of 30, 19 of 20 (partition draw) | bench-mutants-02 |
| Cells: partition 22,000 and top's own 116,000 at most (planned sizes corrected at first synthesis) | 10,986 synthesized per partition (12,452 routed without fill and taps); 59,054 synthesized at the top | rail-09, top-13 |
| Utilization: partition 58%, top 52% (within 2 points) | 58.5% routed; 51.8% at the top, routed | rail-09, top-14 |
| Channels between partitions at most 10 um | 7.72 to 8.15 um | top-14 |
| SLVT at most 28% of cells | 2.59% (routed partition), 4.51% at the top, routed | rail-09, top-14 |
| core_clk insertion at most 600 ps, skew 100 ps (80 ps in a partition) | partition: 339.8 ps, 38.2 ps of skew at SS (routed); at the top each partition's registers 513.7 to 568.8 ps with 38.2 ps of skew; the domain 501.7 to 637.9 ps, 136.2 ps of skew at SS on the extracted routes, not met (top-13: 639.0 and 196.7) | rail-09, top-14 |
| Every trunk tap within 20 ps of its plan (210 ps at SS, 145 ps at FF, from top-13's extracted trunk) | on the extracted routes 187.4 to 229.0 ps at SS (11 of 12 within 20 ps, match 22.6 ps early) and 113.4 to 150.8 ps at FF (band 31.6 ps early), not met (top-13: every tap 34.8 to 85.3 ps early) | top-14 |
| Each regional clock gate at most 350 ps (about 300 ps) ahead of its flops | partition gate 242.7 ps at SS, 134.9 ps at FF, quoted for every copy at the top; match gate 349.3 ps; bank gate 382.1 ps at SS, not met (214.0 ps at FF; top-13: 367.6 ps) | rail-09, top-14 |
| rx_clk insertion at most 600 ps, skew 80 ps | 309.8 ps, 22.5 ps of skew at SS (routed partition); 343.7 to 345.6 ps at the top | rail-09, top-12 |
| Idle standard-cell power at most 15% of full load | 15.43% at TT on top-14's routed and extracted top with its tree (`make idle-power`: 8.644 of 56.033 mW; the top's clock network 3.82 mW in idle with all ten regional gates closed), not met (top-13: 15.73%); the earlier 7.84% was an estimate on a top placed without its tree | top-14, top-13 |
| Static IR drop: partition 0.5%, top 2.5% | 0.20% (partition, signoff ir); top 3.74% (VDD) and 5.22% (VSS) in top-12's sign-off, not met; the stronger grid reads 1.64% and 2.19% in the early run on top-15's placement, with its narrower stacks (1.61% and 2.20% on top-13's placement; 2.10% and 2.92% with 1.6 um M8 and M9); no sign-off `ir` on a routed top with it has ended | rail-10, top-12, top-15 |
| Scan shift simulation through every chain | both partition chains shift with no mismatch on rail-09's routed netlist; the top's chains 16 and 17 (13,152 and 141 flops) on top-14's routed netlist; each self-test catches a broken link (partition: rail-07's scan database; top: top-12's) | rail-09, rail-07, top-14, top-12 |
| Four-state simulation: no control output unknown after reset | 0 of 31 control outputs unknown over 1,001 cycles | checks-01 |
| Flat timing across the hierarchy | ran on the routed levels (both netlists, each copy's SPEF), and fails: func SS setup -221.7 ps, hold -29.9 ps; func FF hold -22.6 ps; shift SS hold -66.8 ps, shift FF -25.4 ps; insertion 637.9 ps, skew 149.4 ps | top-14, rail-09 |

## Status

The partition is signed off: rail-10, the partition built again from an
empty build folder on a new machine with this landing's flow, gave rail-09's
figures to the decimal (the same violations after each router pass), and
its whole sign-off run passes on the limits as changed at RTL freeze. The
top is not signed off; every miss stands in `signoff/pending` with its
figure and cause.

Closure of the top goes on with top-15, the top built again from synthesis
on (runs/top-15-grid-stacks-and-rebuild.rst, after
runs/top-14-clock-estimate-and-shift-hold.rst). At this landing it had
passed its placement, early IR run and clock stage, and its first global
route after the tree was in its hold repair:

- The supply grid's stacks now take shapes that the kit's deck and the
  router allow. The SRAM stacks' M7 pads were 0.192 um wide, six times
  M7's minimum, which broke M7.W.3 472 times in top-14's drc. They are
  now 0.124 um, and a probe layout of one regfile under the grid passes
  the deck with no such marker.
  - The M2-to-M7 stacks keep four columns of cuts, so their M3 pads take
    7 tracks of each strap column, not 14. Each of top-14's 98 router
    violations was an M3 short or spacing at those pads.
  - With the narrower stacks, the placement's congestion route ends with
    no overflow and no wrapped usage counter (top-14: it stopped on
    GRT-0229). The early IR run reads 1.64% (VDD) and 2.19% (VSS).
- `cfg_clk` is balanced to the planned sink mean. Its registers stand at
  560.4 ps against core_clk's 558.2 (top-14: 615.2 against 550.6).
- Placement density and global-route demand maps are drawn
  (`make top-maps`, `runs/maps/`). The bank cluster's logic packs
  x 190 to 420 um under the regfile row, at most 0.75 of a tile's tracks.
- A fault was found at the clock stage: its timing repair swapped eight
  clock-tree cells to SLVT, three branch-root delay buffers among them.
  Over the repair the top's skew widened from 102.7 to 130.3 ps, and the
  stage put in 2,108 hold buffers (top-14: 28).
  - Holding every clock cell through the repair stopped `repair_design`
    (RSZ-3006): the held gates' enable inputs could not be buffered. That
    attempt is not in the flow.
- The shift hold repair now also times rounds on the global routes. Shift
  hold at FF there is -0.1 ps (top-14: -25.6). top-15's detailed route
  had started and not ended at this landing.

top-15 has no routed database at this landing, so top-14's routed and
sign-off figures stand in the table: setup misses by 221.7 ps at SS over
723 endpoints, hold by up to 58.5 ps, and 185 pins are over the slew limit.
Every miss stands in `signoff/pending` with its figure and cause.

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
| `make top-maps` | standard-cell density and global-route demand of the placed top and of its first global route after the tree, as small pictures in `build/rmu_top/maps` |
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
