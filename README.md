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

*The routed top level (run top-10, with 13,402 router violations left):
eight partitions along the south edge, the bank cluster's sixteen regfiles
above partitions 2 to 5 and the match unit's five macros above partitions 6
and 7. The placed top is in `runs/rmu_top_placed.png` (top-08) and the
routed partition in `runs/rmu_rail_routed.png` (rail-06, flops in green).*

## Targets and results

Each figure comes from the run that its row names (records in `runs/`).
The partition's figures come from its routed database of rail-09 and its
whole sign-off run; the top's from top-10: its clock stage, its global
route, its routed database, which still holds 13,402 router violations,
and its first whole sign-off run. Timing is at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty. SRAM and
partition-view figures at the top are estimates, because the kit's SRAM
views are typical only and the top was built on the partition's early
views.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/rmu_rail.toml`) | SIGNOFF PASS, 26 checks | rail-09 |
| Top sign-off (`signoff run signoff/rmu_top.toml`) | SIGNOFF FAIL: a whole run in both modes; see Status for the checks that fail | top-10 |
| core_clk 1.0 GHz, partition, setup and hold after extraction (sign-off) | setup +19.9 ps (SS); hold +6.7 ps (func FF), +3.2 ps (shift SS) | rail-09 |
| core_clk 1.0 GHz, top | setup -169.2 ps at SS in sign-off (919 endpoints, bank pipeline stages 2 to 4); hold -56.2 ps (func SS, one scan input), -21.9 ps (func FF), -71.5 ps (shift FF) | top-10 |
| Partition detailed route, DRC, LVS | 0 router violations; signoff drc, lvs and routing pass | rail-09 |
| Top routing with no overflow | placement: 0; after the clock tree, 42 overflows in the first global route (top-09: 3,926); 13,402 violations after the router's four passes, most at the regfiles' pin edges | top-10 |
| Placements per 1,000 core cycles, all rails at line rate (goal at least 3,100) | 3,121 | rail-09 (bench) |
| 7-fragment messages at line rate (at least 3,100 placements a kcycle) | 2,676, not met | bench-rate |
| Bank path, matched fragment to completion, at most 10 core cycles | 9 cycles in the cluster; 18 from the descriptor's rx edge, crossing included | rail-04 (bench) |
| Coverage of lines and branches, at least 90% | 99.87% and 99.57% over the whole RTL; sign-off coverage passes in CI | coverage-01, rail-09 |
| Mutants caught, all modules and control (at least 26 of 30, 14 of 20) | 28 of 30, 18 of 20 (top draw); 29 of 30, 19 of 20 (partition draw) | bench-mutants-02 |
| Cells: partition about 22,000, top's own about 18,000, total about 194,000 | 12,452 per partition without fill and taps (routed); 79,211 at the top after global routing | rail-09, top-10 |
| Utilization: partition 58%, top 52% (within 2 points) | 58.5% routed; 51.5% at the top, routed | rail-09, top-10 |
| Channels between partitions at most 10 um | 7.72 to 8.15 um | top-10 |
| SLVT at most 28% of cells | 2.59% (routed partition), 3.20% at the top, routed | rail-09, top-10 |
| core_clk insertion at most 600 ps, skew 100 ps (80 ps in a partition) | partition: 339.8 ps, 38.2 ps of skew at SS (routed); top: 671.1 ps and 198.3 ps of skew at SS on the extracted routes (655.0 ps and 142.0 ps after the tree; 646.2 and 119.1 ps after top-11's tree), not met | rail-09, top-10, top-11 |
| Every trunk tap within 20 ps of its plan (200 ps at SS) | extracted: 8 of 12 taps miss at SS, by up to 66.7 ps (match); partitions 0 to 3 are within 17.8 ps. top-11's stronger tap buffers took the taps to 207 to 262 ps at its clock stage | top-10, top-11 |
| rx_clk insertion at most 600 ps, skew 80 ps | 309.8 ps, 22.5 ps of skew at SS (routed partition); 343.5 to 344.6 ps at the top | rail-09, top-10 |
| Idle standard-cell power at most 15% of full load | 7.84% at TT (estimate: routed partition, top placed without its tree); not run again | rail-04, top-06 |
| Static IR drop: partition 0.5%, top 2.5% | 0.20% (partition, signoff ir); early top run 1.73% (VDD) and 2.41% (VSS) | rail-09, top-07 |
| Scan shift simulation through every chain | both partition chains shift with no mismatch on rail-09's routed netlist; the top's chains 16 and 17 (13,152 and 141 flops) on top-10's routed netlist; each self-test catches a broken link (partition: rail-07's scan database; top: top-09's) | rail-09, rail-07, top-10, top-09 |
| Four-state simulation: no control output unknown after reset | 0 of 31 control outputs unknown over 1,001 cycles | checks-01 |
| Flat timing across the hierarchy | ran on the routed levels (both netlists, each copy's SPEF), and fails: func SS setup -169.2 ps, hold -23.2 ps; func FF hold -26.3 ps; shift SS hold -81.9 ps (top-09: -376.4) | top-10, rail-09 |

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

The top (top-10) was rebuilt on rail-09's early views with four changes
read from top-09 (runs/top-10-grid-vias-and-scan-clock.rst):

- The SRAM grid's M5 to M8 vias now have three rows of cuts. Filling the
  M8 straps' 1.6 um, they had taken the M6 tracks, the only horizontal layer
  over a regfile, in two fifths of the regfile row. The first global route
  after the tree ends with 42 overflows, against 3,926 in top-09.
- The global route holds back less of M2 and M4 at the top than in the
  partition (0.3 and 0.1), which gives the cluster's middle cut about 750
  more tracks; placement now judges congestion with the same shares.
- A new stage balances `scan_clk`'s branches to the ten clock muxes before
  the `shift` hold repair, so that the trees meet in `shift` as in function.
  `shift` hold before repair went from -264.0 ps to -29.6 ps, and the
  functional setup that top-09's repair had cost (-778.5 ps) is recovered: the
  extracted top reads -169.2 ps, on the banks' pipeline.
- Trunk segments of 170 um, and a feed buffer for each band sector.

top-10 is routed with 13,402 router violations left (17,240 in top-09),
most of them at the regfiles' pin edges, and its first whole sign-off run
ends SIGNOFF FAIL. Besides slack, drc and routing from the routes, it
showed four faults that the scripts now mend, and that top-11 is the first
run to carry:

- the regfiles stood half an M4 pitch off the tracks, so every pin was off
  its track; the floorplan now puts each SRAM's origin on the M4 pitch;
- `test_mode`, held by case analysis, was never buffered (2.87 ns of slew at
  a clock mux's select); the scan clock stage now repairs its net;
- the top's GDS drew every standard cell twice, since the partition's GDS
  defines them again (lvs: "rmu_rail is not drawn as in its library"); the
  top now merges a copy of it without them;
- the configuration listed no reset crossing, constant output or unread
  input; it now lists them with the interface's reasons, and a run of the
  structure check alone on top-10's layout passes.

The whole run also failed macros (two abutting regfiles overlap after the
clearance stage's sub-pitch SRAM shift), ir (the bump source points lie on
no M9 wire of their net), clocks (port-register skew 52.6 ps against 50,
clock slew on 65 pins in the congested cluster) and record; these are not
yet mended.

top-11 (the four fixes above and `BUFx12f` trunk taps) was being routed when
this landed: its clock stage put the taps at 207 to 262 ps at SS (top-10:
192 to 277) with 119.1 ps of skew at the top's sinks; every SRAM pin had a
planar access point (top-10: 1,412 of 5,536); the router's first pass left
49,438 violations (top-10: 63,766). Its global-route stage ended with setup
at -683.7 ps (SS) and -573.0 ps (FF), far worse than top-10's -157.0 ps,
which has not been read yet.

Still open at the top: routing (the pin edges first), setup, the trunk
taps, core_clk insertion and skew, the routed IR run, and the sign-off
items above.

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
