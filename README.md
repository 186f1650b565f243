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

*The routed top level (run top-19, on the repaired RTL, after its ECO, its Vt stages, its hold pass and its closing pass):
eight partitions along the south edge, the bank cluster's sixteen regfiles
above partitions 1 to 6 and the match unit's five macros above partition 7
and the east region. The placed top is in `runs/rmu_top_placed.png` (top-08) and the
routed partition in `runs/rmu_rail_routed.png` (rail-06, flops in green).*

## Targets and results

Each row names the run that its figures come from, and every run has its
record in `runs/`. The RTL changed for seven faults at legal input at
8237a34 (design review rows D1 to D7, runs/bench-faults-01.rst), and once
more at a8d7b8c, where a header whose `frag_last` differs from its slot's
now starts the match search (row D8, runs/bench-tests-05.rst). The bench,
coverage, mutants and rate figures come from this RTL
(`build/signoff_fn41_top`). The partition's RTL is unchanged since
8237a34; it is rail-13, built from an empty build folder
(runs/rail-11-repaired-rtl.rst). The top's layout figures come from top-19,
laid out on the RTL of 8237a34, before row D8 (runs/top-19-repaired-rtl.rst),
routed, extracted and streamed, then repaired on its routed database by Vt
stages and a hold pass (runs/top-19-vt-eco.rst) and by a closing pass
(runs/top-19-close.rst). Its timing figures come from the sign-off run
after the closing pass (`build/signoff_top19d`) and its final stage, made
with the flow at 0d914b2; its routing, clocks and ir figures come from the
run on the hold pass's database (`build/signoff_top19_rest`). The rows that
top-19 has not measured keep top-18's figures, built from the RTL at
2a99da5 (runs/top-18-eco-route.rst). top-20, the top built again with a
denser supply mesh and new rules for the clock tree's leaves, was stopped
after its ECO's route when the RTL changed (runs/top-20-mesh-and-clock.rst).
top-21, the top laid out on this RTL with top-20's flow, was stopped before
its detailed route (runs/top-21-header-repair.rst), and top-22, its netlist
placed again with the bank tiles' columns kept clear, had passed its global
route at this landing (runs/top-22-bank-columns.rst). Rows that name top-17, top-15, top-14, top-13 or top-12 come from those runs and
were not measured again. Timing is at SS (0.63 V, 100 C) with 5% OCV and
the specification's uncertainty. SRAM figures at the top are estimates,
because the kit's SRAM views are typical only.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Partition sign-off (`signoff run signoff/rmu_rail.toml`) | SIGNOFF PASS, 27 checks, on this landing's RTL, bench and flow (every recorded figure unchanged) | rail-13 (`build/signoff/rmu_rail`) |
| Top sign-off (`signoff run signoff/rmu_top.toml`) | not signed off. After the closing pass (`build/signoff_top19d`, every check but bench, coverage and mutants, whose RTL is unchanged): slack passes, setup +4.4 ps at SS (`post_valid` into the match unit's post buffer) and hold met in both modes at SS, TT and FF; electrical, drc, lvs, parasitics, power, equiv, rtl, gatesim, crossings, grid and placement pass; routing, clocks, ir and the constraint checks had not reported at this landing. On the hold pass's database (`build/signoff_top19_rest`): routing passes, the first time it reported on the top; clocks fails on clock slew at TT (159.18 ps against 60 at a bank cluster register, 57 of 13,314 pins), with port skew met; ir fails on VSS, 2.55% against 2.5% at the die's top edge (VDD 2.22%). top-22, which carries top-20's fixes for these two misses and the RTL with review row D8, had not reached sign-off at this landing | top-19 |
| core_clk 1.0 GHz, partition, setup and hold after extraction | sign-off: setup +5.3 ps at SS (`flush_hold` into its pin register against its port budget), outputs +6.9 ps; hold +4.7 ps (func FF), +0.3 ps (shift SS); the flow's final stage +4.4 ps and +12.1 ps at SS | rail-13 |
| core_clk 1.0 GHz, top | top-19 after its closing pass: sign-off setup +4.4 ps at SS, hold +14.5 ps (func SS), +4.6 ps (func FF), +1.2 ps (shift SS), met in both modes at every corner; the final stage +5.5 ps at SS, hold +14.5 ps (SS), +4.6 ps (FF). After its Vt stages and hold pass: sign-off -15.9 ps at SS on 2 endpoints; the final stage -18.8 ps over 3 (TNS -31.8 ps). Before them, final stage (extracted): setup -47.7 ps at SS over 75 endpoints (TNS -0.74 ns), hold +0.7 ps (SS), +4.6 ps (FF); its ECO had repaired the first route's extraction from -88.2 ps to -6.1 ps before the ECO's route laid every net again. top-18 after its ECO, final stage (extracted): setup -32.6 ps at SS over 84 endpoints (TNS -0.78 ns), hold +4.5 ps (SS), -0.5 ps (FF); before its ECO -120.9 ps over 304 endpoints (top-17: -115.4 ps over 711) | top-19, top-18 |
| Partition detailed route, DRC, LVS | 0 router violations (1,515 s); signoff drc, lvs and routing pass | rail-13 |
| Top routing with no overflow | top-19: no overflow; sign-off's routing check passes on the hold pass's database (0 rule violations, no open, no short); the closing pass's route of 31 nets and the hold pass's of 60 and 196 nets among the kept wires end with no violation, and sign-off's drc passes on the final database; the detailed route ends after 13 passes with 23 violations; the ECO's incremental route stalled at 350 violations in the band's centre (review row C31), and the ECO's full route of every net ends with 2, M3 shorts to the grid, whose nets `eco_open` routes again with no violation left. top-18: the ECO's route (526 nets) left five untouched nets open, which the eco_check and eco_open stages find and route again (review row C30) | top-19, top-18 |
| Placements per 1,000 core cycles, all rails at line rate (goal at least 3,100) | 2,992 in sign-off's run, not met: 8 to 64-fragment messages striped over the rails, random order, over 20,000 cycles after 4,000 (3,077 in index order; `make bench` seeds 1 to 6: 3,004 to 3,017 and 3,050 to 3,102) | bench-rate-02 |
| 7-fragment messages at line rate (at least 3,100 placements a kcycle) | 2,607 in sign-off's run, not met (`make bench` seeds 1 to 6: 2,599 to 2,618) | bench-rate-02 |
| Bank path, matched fragment to completion, at most 10 core cycles | 9 cycles from the partition's lookup register (`make bench`, `FIGURE bank_path_cycles`); in sign-off, 16.6 to 17.5 from the descriptor's rx edge, crossing included, against 22 | bench-probes-01 |
| First pass, header lookup to completion of a one-fragment message, budget 29 and at most 32 core cycles | 29 cycles (`make bench`, `FIGURE first_pass_lookup_cycles`); in sign-off, 36.7 to 37.4 from the descriptor's rx edge, against 44 | bench-probes-01 |
| Coverage of lines and branches, at least 90% | 99.87% and 99.58% over the whole RTL (sign-off coverage) | this landing's RTL |
| Mutants caught, all modules and control (at least 26 of 30, 14 of 20) | 29 of 30, 18 of 20 (top draw, the three left shown equivalent); 28 of 30, 19 of 20 (partition draw: 23 and 102 cannot act at the specified clock ratio, and 11, which shifts one reset's wake by a cycle, has no test) | bench-mutants-03, bench-mutants-04, bench-tests-05, rail-13 |
| Cells: partition 22,000 and top's own 116,000 at most (planned sizes corrected at first synthesis) | 11,301 synthesized per partition (rail-10: 10,986); 59,604 synthesized at the top (top-18: 58,295), 82,062 placed after the global route | rail-13, top-19 |
| Utilization: partition 58%, top 52% (within 2 points) | 59.2% routed in the outline fixed at RTL freeze; 51.8% at the top, routed | rail-13, top-14 |
| Channels between partitions at most 10 um | 7.72 to 8.15 um | top-14 |
| SLVT at most 28% of cells | 2.48% (routed partition); 8.65% of the top's own cells and 5.12% of both levels' (`make top-layout-checks`) after the closing pass | rail-13, top-19 |
| core_clk insertion at most 600 ps, skew 100 ps (80 ps in a partition) | partition: 333.9 ps, 44.9 ps of skew at SS (routed); top-19 after its closing pass, on its extracted routes (make top-layout-checks): 620.1 ps and 117.6 ps of skew at SS, not met (its final stage's report: 106.5 ps); top-18 after its ECO: 627.3 ps and 126.3 ps (top-17: 629.6 ps and 124.9 ps, flat across both levels 143.9 ps) | rail-13, top-19, top-18, top-17 |
| Every trunk tap within 20 ps of its plan (210 ps at SS, 145 ps at FF, from top-13's extracted trunk) | on top-19's extracted routes after its closing pass 22 of 24 within 20 ps; banks 23.3 ps and band 27.6 ps off plan at FF, not met (top-18: 22.7 and 28.6) | top-19, top-18 |
| Each regional clock gate at most 350 ps (about 300 ps) ahead of its flops | partition gate 240.8 ps at SS, 133.5 ps at FF; bank gate 325.9 ps at SS, 181.9 ps at FF; match gate 307.8 ps and 169.6 ps (`make top-layout-checks`; top-17: bank gate 343.3 ps) | rail-13, top-19 |
| rx_clk insertion at most 600 ps, skew 80 ps | 302.3 ps, 18.0 ps of skew at SS (routed partition); 343.7 to 345.6 ps at the top | rail-13, top-12 |
| Idle standard-cell power at most 15% of full load | 14.64% at TT on top-19's routed and extracted top after its closing pass (`make idle-power`; 8.603 of 58.768 mW); top-18 read 15.36% on the old window (8.609 of 56.034 mW) | top-19, top-18 |
| Static IR drop: partition 0.5%, top 2.5% | 0.23% on VDD and 0.26% on VSS (partition, signoff ir); top-19 on its hold pass's database (sign-off ir): VDD 2.22%, VSS 2.55%, not met, at the die's top edge, where the nearest VSS bump row is 34.6 um away (VDD's 14.6 um); the early run on top-15's placement read 1.64% (VDD) and 2.19% (VSS). With the denser M8 and M9 mesh of top-20 the early run on its placement reads 1.19% and 1.47%; sign-off ir has not run on top-20, top-21 or top-22 | rail-13, top-19, top-15, top-20 |
| Scan shift simulation through every chain | both partition chains (1,969 and 2,459 flops) shift with no mismatch on rail-13's routed netlist; the top's chains 16 and 17 (13,169 and 141 flops) on top-19's final netlist after its closing pass (`make top-scan-test`, 1,059 s); each self-test catches a broken link (partition: rail-07's scan database; top: top-12's) | rail-13, rail-07, top-19, top-12 |
| Four-state simulation: no control output unknown after reset | 0 of 31 control outputs unknown over 1,001 cycles (`make fourstate` on this landing's RTL) | this landing's RTL |
| Flat timing across the hierarchy | top-19 after its closing pass, with rail-13 (`make flat-timing`, the clock gates timed): func SS setup +5.8 ps, hold +7.3 ps; func FF hold -1.1 ps (partition 0's lkp_data register into the cluster's lane_q); shift hold -102.9 ps at SS and -37.0 ps at FF inside the partitions, the worst in partitions 5 to 7, from a FIFO's gray pointer into its synchroniser (review rows C26, C33); core_clk insertion 620.1 ps, flat skew 142.6 ps. Not met; the same figures as after the Vt stages and hold pass | top-19, rail-13 |

## Status

The RTL changed at 8237a34 for seven faults at legal input, each with a
bench test that fails on the RTL before its fix (design review rows D1 to
D7, runs/bench-faults-01.rst): placements waiting in a rail now leave in the
order of their answers, a post keeps its turn at the match unit's pick, a
bank's probe resends every deferred row it finds and takes turns with
headers, the completion output holds the partitions' flush (`flush_hold`)
while an `ok` record offered across a rail reset waits, `desc_ready` falls
at once when `core_rst_n` asserts, and a rail's hold buffer replays in
batches. The bench, coverage and mutants pass on it. The workload now runs
a sender's traffic (fragments striped over the rails, in index and in random
order, 20,000 cycles), and on it the placement rate misses its goal:
2,992 against 3,100 (runs/bench-rate-02.rst).

The RTL changed again at a8d7b8c for an eighth fault (review row D8). A
header whose `frag_last` differed from its slot's was counted as a protocol
error but sent no match request, so its message never completed and its
held fragments kept their hold-buffer entries. Such a header now starts the
search, and the message completes with `protocol` and the header's `peer`
and `msg_seq`. The bench's `header_mismatch` step checks eight such messages
and fails on the RTL before the repair. `reset_core_ready` now also reads
each bank's completion counter after every core reset, with no counter
clear, and catches a reset value of 1 in the bank's registered completion
event, which no run caught before (runs/bench-tests-05.rst). On this RTL
sign-off's bench, coverage and mutants pass (`build/signoff_fn41_top`): the
rate figures are unchanged, and the top's draw catches 29 of 30 and 18 of
20, as before.

The partition is signed off on this RTL. rail-13, built from an empty build
folder in the outline fixed at RTL freeze, passes its whole sign-off run (27
checks) and every layout check (runs/rail-11-repaired-rtl.rst). Its bench
is the top's, around the partition's instance, so its whole run was
repeated on this landing's RTL and bench, and passes again (27 checks,
`build/signoff/rmu_rail`, every recorded figure unchanged). The bench now checks the order in which a rail's
replayed fragments leave its place port (`placement_burst`), which catches
the partition draw's mutant 4, so that draw gives 28 of 30 and 19 of 20.
Mutants 23 and 102 act only with six or seven placements waiting in a rail,
which the specified clock ratio never allows, and their port traces match
the design's over the whole bench. Mutant 11 closes the partition gate one
cycle earlier after a rail reset. It is not equivalent, but no rule of the
specification tells the two apart, and it has no test
(runs/bench-mutants-04.rst).

The top is not signed off on this RTL. Its run top-19, from synthesis
(59,604 cells), is routed with no violation, extracted and streamed
(runs/top-19-repaired-rtl.rst). Its ECO repaired the first route's
extraction, but its full route of every net (review row C31) left setup at
-47.7 ps over 75 endpoints. Three scripted passes then worked on the routed
database, each routing only the nets that it changed:

- Vt stages (review row C32) change only Vt flavours, which keeps every
  wire: setup went to -18.8 ps over 3 endpoints (runs/top-19-vt-eco.rst).
- A hold pass adds buffers where no flavour can serve (100 in two
  sessions). The flow had not timed the registers behind clock gates in
  shift, since the kit's ICG arcs carry a condition that stops every edge
  once scan enable is held at 1 (review row C33); the passes and flat timing
  now read run-time copies of the sequential libraries without it.
- A closing pass (review row C34, runs/top-19-close.rst) gives stronger
  drivers to the nets over the slew limit and to the worst path of the
  completion output, and takes hold buffers of the shift mode off the two
  setup paths of `post_valid`, whose shift hold runs through another input
  of the gate ahead of them, which gets buffers of its own.

After the closing pass, sign-off's slack and electrical checks pass
(`build/signoff_top19d`): setup +4.4 ps at SS, hold met in both modes at
every corner, no pin over the slew limit; drc, lvs and every other check of
that run that reported pass. Its routing, clocks, ir and constraint checks
had not reported when that landing was made. On the hold pass's database
(`build/signoff_top19_rest`) routing passed, and clocks and ir failed.

top-20 (runs/top-20-mesh-and-clock.rst) is the top built again for those
two misses, from an empty build folder, since the machine that held
top-19's build was replaced. Its M8 and M9 mesh has seven straps of each
net a bump pitch, 1.84 um wide, where top-19 had five of 2 um (review row
C35): the early IR run on its placement reads 1.19% (VDD) and 1.47% (VSS),
against 1.64% and 2.19% on top-15's with the old mesh. Its clock stage
moves every leaf buffer that stands more than 25 um from the middle of its
loads there, and counts clock gates among a leaf's loads when it splits a
wide leaf (review row C36): a new report at TT alone
(`flow/top/clock_slew.tcl`) reads none of the 13,314 register clock pins
over 60 ps on the clock stage's estimate (worst 42.9 ps), where a trial of
the old rule read 32 (up to 107.6 ps). The shift stages before the route
now read the ICG-timed libraries too, and their repair added 2,776 shift
hold buffers, 1,106 of them on the registers' D pins, whose functional
paths that session cannot see. Its detailed route ends with one violation
(top-19: 23). On that route's extraction the ECO's functional stage left
setup at -53.4 ps at SS (partition 0's `scan_in[1]`, review row C23; TNS
-199 ps), where top-19's left -6.1 ps. The ECO's route of every net ended
with one violation, which the stage that routes such nets again could not
clear: nine violations stayed between that net and its neighbours, also
after a trial that laid the 624 nets around them again. That stage now also
clears the nets that a stop on DRT-1231 (a pin without an access point)
names and routes again. top-20 was stopped there when the RTL changed for
row D8. The partition, rebuilt first, reproduces rail-13's final figures.

top-21 (runs/top-21-header-repair.rst) is the top laid out on the RTL with
row D8, with top-20's flow. Its clock stage reads no register clock pin
over 60 ps at TT on the estimate (worst 47.4 ps), and its tree spans 509.7
to 608.0 ps at SS. Its global route estimate reads setup at -991.2 ps at SS
before repair, where top-20's read -168.7 ps: on the worst path three nets
of about 50 fF add 337 to 550 ps of wire and slew. Those nets span about
30 um on the placement, and the global router takes them far around a
crowded part of the band to remove overflow: one 2-pin net of 28 um has
307.8 um of guides. After repair the global route reads -226.8 ps at SS
(TNS -13.2 ns), against top-20's -131.2 ps (TNS -3.0 ns). The build was
stopped before the detailed route.

top-22 (runs/top-22-bank-columns.rst) is top-21's netlist placed again with
the bank tiles' columns beside the regfiles kept clear (review row C37).
The router's congestion report before its extra iterations showed top-21's
crowding over the three middle pairs of bank regfiles, where only M6 runs
east and west and the placer had put bank logic on both sides of each pair:
9,818 tracks of horizontal overflow there (top-20: 6,358). A soft blockage
over each tile's column, from the regfiles' lower edge up, keeps the
placer's cells below the regfile row. On top-22 that overflow falls to
8,118 in all (top-21: 15,726), the placement's global route estimate reads
-76.2 ps (top-21: -130.4 ps), and the clock stage's tree spans 507.7 to
585.8 ps at SS. After repair its global route reads -162.5 ps at SS (TNS
-5.7 ns) on the scan input of partition 0 (review row C23), and -60.9 ps on
the worst path inside the top. Its detailed route was started and then
stopped in its first pass, since it could not end before this landing.

These items are still open:

- top-22's layout from its detailed route on (the route, the ECO and its
  passes, the final stage) and its whole sign-off run, so that the top is laid out and
  signed off on the RTL with row D8; its global route reads setup at
  -162.5 ps at SS after repair, on the scan input of partition 0
- clock slew at TT: 57 register clock pins over 60 ps on top-19 (159.18 ps
  at the worst), on the tree's leaves behind clock gates; top-22's clock
  stage moves those leaves' buffers, and sign-off clocks has not run on it
- static IR drop on VSS: 2.55% against 2.5% on top-19 at the die's top edge,
  where VSS has no bump row within 34.6 um (review row C8); top-22 has the
  denser mesh of review row C35, and sign-off ir has not run on it
- core_clk insertion and skew (620.1 ps and 117.6 ps at SS), and two trunk
  taps at FF
- a whole sign-off run of the top with `--record`: runs/signoff.csv holds
  the bench figures of this RTL and an earlier top run's layout figures
- flat timing's shift hold inside the partitions (review row C26): -102.9 ps
  at SS from a FIFO's gray pointer into its synchroniser in partition 7
- the hand-off of the top: `make handoff` stops at the top's trunk check,
  which fails; the top's views and scan tables are built alone
- a test for the partition draw's mutant 11: it moves one event at the
  ports by a core cycle that an acknowledge synchroniser sets, and the
  specification gives no exact bound for that cycle, so it stays a survivor
  (runs/bench-mutants-04.rst)
- the placement rates of the workload and of 7-fragment messages at line
  rate
- the scan inputs of partitions 0 to 3, which sit at the east end of the
  south edge by the pin plan (review row C23)
- a rail reset while `cmpl_ready` holds every in-flight entry on `retry`
  delays the banks' sweeps, and whether the records of messages live at the
  reset are right under the longer window is not settled
  (runs/bench-mutants-02.rst)

Every miss stands in `signoff/pending` with its figure and cause. Release
1.0 has not been declared yet. The closure of the top, run by run, is
described in runs/history.rst, and the figures of every run are in
runs/runs.rst.

### RTL freeze

RTL freeze was declared at commit 8466ef0. After freeze an RTL change needs
a reason from a report, a review or a failing test, recorded in `runs/`;
the RTL changed twice since, for the faults of runs/bench-faults-01.rst and
for the fault of review row D8 (runs/bench-tests-05.rst). The
outlines that follow from the specification's utilization were fixed at
freeze, and the flow builds them whatever a later synthesis gives:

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
| `make top-clock-slew` | clock slew at TT of every clock pin of the top, on the clock stage's estimate and on the final extraction, with the registers' pins counted apart |
| `make top-maps` | standard-cell density and global-route demand of the placed top and of its first global route after the tree, as small pictures in `build/rmu_top/maps` |
| `make scan-chains` | the scan chains of both routed levels: ports, clock, length, order and lockup latches |
| `make rail-layout-checks`, `make top-layout-checks`, `make flat-timing` | clock insertion and skew, trunk taps, regional clock gate advance, utilization, channels and SLVT share of each level, and flat timing over both |
| `make fourstate`, `make idle-power` | the four-state simulation and the idle-power ratio |
| `make bench`, `make bench BENCH_RUN=test=config` | the bench built with Verilator and the probes of `tb/rmu_probes.sv` bound into the RTL, which sign-off leaves out; every run of `designs/rmu_top.json`, or one run, with each verdict (`BENCH_BUILD` sets the folder) |
| `make bench-selftest` | the bench with the cases of `tests/cases/bench` bound in (gate enables, an abort beside a match result, completions held back, a hold entry replayed after its batch), each of which must fail |
| `make rail-scan-test`, `make top-scan-test`, `make layout-checks-selftest`, `make sim-checks-selftest`, `make rail-scan-selftest`, `make top-scan-selftest`, `make scan-chains-selftest` | the bad cases that each of those checks must fail |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs and the project's scripts (hours) |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist, SDC of both modes, scan chains and supply grid of both levels in `build/handoff`, each with a MANIFEST (`doc/handoff.rst`) |
| `python3 scripts/design_json.py` | rewrites `designs/*.json` from the RTL folders |

Sign-off takes at most twelve bench runs, so eight tests go on in the run of
an earlier one (`+then=NAME` in `designs/rmu_top.json`). Each can also run
alone, for example `make bench BENCH_RUN=test=post_stream`.

| Test | After | What it checks |
| --- | --- | --- |
| `placement_order` | `backpressure` | placements waiting in a rail leave in the order of their `placed` answers, and within 96 core cycles of their completion's offer, which the model checks in every run; then, in four rounds, a batch of 15 fragments held in rail 0 is replayed into waiting placements and must leave the place port in the order of its hold entries |
| `post_stream` | `ordering` | `post_ready` is low for at most 8 cycles while headers of its set stream in, and later headers find the receive |
| `deferred_resend` | `bank_hazards` | five deferred headers in one bank, rows 31 and 32 among them, are all searched again within 2,000 cycles; then with a deferred header in every bank, a new header into each bank completes within 60 cycles of its descriptor, and each deferred header is searched again within 3,000 cycles of the completion before it |
| `reset_rx_record` | `reset_rx` | an `ok` record held at the output across a rail reset is not delivered after `desc_ready` rises with placements flushed |
| `reset_core_ready` | `reset_core` | `desc_ready` is low from the first `rx_clk` edge after `core_rst_n` asserts, which every run checks; after each of its eight core resets, and with no counter clear from the host, every bank's completion counter equals the records of its messages delivered since the reset |
| `hold_replay` | `model_traces` | a fragment held at the top of a rail's hold buffer and released first is replayed ahead of fourteen below it released later, while the rail's lookups lose at a busy bank, so its message completes within 100 core cycles of its header |
| `deferred_stream` | `faults` | two deferred headers in one bank are each searched again within 5,000 cycles of the completion before them while headers stream into the bank |
| `gate_wake` | `idle` | on every rail, a last fragment that finds the partition's clock gate closed completes 1 to 3 core cycles later, on average, than one that finds it held open by a fragment in the hold buffer |

`header_mismatch` is the last step of `faults` and can also run alone. In
eight cases a fragment of an unordered message opens its slot with
`frag_last` F (2 to 6) and is held, the header follows 100 cycles later on
another rail with a different `frag_last`, and the other fragments follow 200
cycles after that. The message must complete `protocol` without an abort,
with the receive's `recv_id` and every fragment but the header placed when a
receive is posted, and with no `recv_id` and no placement otherwise. The
bank's completion and protocol-error counters must each rise by one, and the
match unit's match or no-match counter by one.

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
| `runs/` | the runs table, a record of each run that decided something, and the closure history of the top (`history.rst`) |
| `tests/cases/` | bad inputs that the project's checks must reject |
