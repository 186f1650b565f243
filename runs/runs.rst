Runs
====

Every run that decided something, newest last. Timing is at SS with 5% OCV
and the specification's uncertainty; "GR" means parasitics from a global
route, and placement-stage figures use ideal clocks. Hold is not reported
before a clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - rail-01
     - rmu_rail
     - detailed placement, GR
     - -1.2 (GR)
     - -1.2
     - not run
     - 0
     - not run
     - 10,241 placed / 52.0 x 70.7 um core
     - ``rail-01-first-placement.rst``
   * - rail-02
     - rmu_rail
     - detailed placement, GR
     - -2.3 (GR)
     - -2.3
     - not run
     - 0
     - not run
     - 11,644 placed / 55.8 x 76.1 um core
     - ``rail-02-depth15.rst``
   * - top-01
     - rmu_top
     - detailed placement, GR
     - -735 (GR)
     - -906,642
     - not run
     - 0
     - not run
     - 79,611 placed / 551 x 177 um die
     - ``top-01-first-placement.rst``
   * - top-02
     - rmu_top
     - detailed placement, GR
     - -135 (GR)
     - -14,697
     - not run
     - 0
     - not run
     - 71,971 placed / 580 x 183 um die
     - ``top-02-reworked-banks.rst``
   * - top-03
     - rmu_top
     - detailed placement, GR
     - -67 (GR), +7.8 (placement)
     - -3,957
     - not run
     - 0
     - not run
     - 71,881 placed / 580 x 183 um die
     - ``top-03-rate-and-repair.rst``
   * - rail-03
     - rmu_rail
     - global route; detailed route stopped in its second pass
     - -95.9 (GR)
     - -623
     - -50.2 SS, -44.3 FF (GR)
     - 0
     - 4,728 in the second pass
     - 12,939 placed / 56.7 x 77.2 um core
     - ``rail-03-route.rst``
   * - top-04
     - rmu_top
     - detailed placement, GR, scan flops
     - -35.8 (GR), +6.6 (placement)
     - -1,891
     - not run
     - 0
     - not run
     - 71,642 placed / 580 x 187 um die
     - ``top-04-scan-flops.rst``
   * - bench-rate
     - rmu_top
     - RTL bench
     -
     -
     -
     -
     -
     - 2,676 placements a kcycle at 7 fragments
     - ``bench-rate.rst``
   * - bench-mutants-01
     - rmu_top
     - RTL bench and mutants
     -
     -
     -
     -
     -
     - 27 of 30 and 17 of 20 caught
     - ``bench-mutants-01.rst``
   * - coverage-01
     - rmu_top
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     - lines 99.87%, branches 99.57%
     - ``coverage-01.rst``
   * - rail-04
     - rmu_rail
     - routed, GDS, views, whole sign-off run
     - -0.9 (extracted)
     - -0.9
     - -1.4 FF func, -20.5 FF shift (extracted)
     - 0
     - 0 (router), signoff drc pass
     - 13,052 routed / 56.6 x 77.2 um core, 57.5%
     - ``rail-04-ports-and-routing.rst``
   * - top-05
     - rmu_top
     - scan chains, trunk and local-tree trials, early IR
     - not reached
     -
     - not reached
     -
     - not run
     - taps 193 to 304 ps against 200 ps; IR 9.8%
     - ``top-05-trunk-and-ir.rst``
   * - checks-01
     - both
     - the project's scripts and their bad cases
     -
     -
     -
     -
     -
     - 20 bad cases caught
     - ``checks-01-project-scripts.rst``
   * - top-06
     - rmu_top
     - detailed placement on the routed partition's outline; clock stage
       stopped before repair
     - -2,034 after the tree, before repair
     -
     - -2,025 SS, before repair
     -
     - not run
     - 72,439 placed / 588.65 x 189.27 um die
     - ``top-06-final-outline.rst``
   * - bench-mutants-02
     - both
     - RTL bench and mutants
     -
     -
     -
     -
     -
     - 28 of 30 and 18 of 20 (top), 29 of 30 and 19 of 20 (partition)
     - ``bench-mutants-02.rst``
   * - rail-05
     - rmu_rail
     - routed, GDS, views, whole sign-off run (OPEN: slack)
     - +0.3 (extracted)
     - 0
     - -0.6 FF func, -5.8 SS shift (extracted)
     - 0
     - 0 (router)
     - 12,951 routed / 56.6 x 77.2 um core, 57.4%
     - ``rail-05-shift-hold.rst``
   * - rail-06
     - rmu_rail
     - routed, hold ECO, GDS, views, whole sign-off run (SIGNOFF PASS)
     - +1.6 (extracted)
     - 0
     - +7.1 FF func, +1.95 FF shift (extracted)
     - 0
     - 0 (router), signoff drc pass
     - 12,200 routed without fill and taps / 56.6 x 77.2 um core, 57.6%
     - ``rail-06-hold-eco.rst``
   * - top-07
     - rmu_top
     - placement on early views, early IR, clock stage, stopped at global
       route (DRT-0073)
     - -173.4 after the tree and bounded repair
     - -14,206
     - +5.8 SS, +1.5 FF (placement parasitics)
     - not reached
     - not run
     - 93,075 after the tree / 588.65 x 189.27 um die
     - ``top-07-early-views-and-trunk.rst``
   * - top-08
     - rmu_top
     - placement with partitions on the M5 grid, clock stage; global route
       stopped after 100 minutes without converging
     - -214.3 after the tree and bounded repair
     - -11,230
     - +2.0 SS, +1.3 FF (placement parasitics)
     - not reached (stopped)
     - not run
     - 92,105 after the tree / 588.65 x 189.27 um die
     - ``top-08-grid-aligned-partitions.rst``
   * - rail-07
     - rmu_rail
     - descriptor hold inside the partition, delay cells for hold repair;
       routed, final reports; sign-off stopped
     - -82.1 (extracted, two core_clk inputs behind a shift hold cell)
     - -161.6
     - +12.7 SS, +5.3 FF func (extracted)
     - 0
     - 0 (router)
     - 58% (flow report)
     - ``rail-07-descriptor-hold.rst``
   * - rail-08
     - rmu_rail
     - shift hold repair on buffers only; routed, hold ECO, GDS, views,
       whole sign-off run (SIGNOFF FAIL on sdc alone)
     - +2.5 (sign-off)
     - 0
     - +7.1 FF func, +2.8 FF shift (sign-off)
     - 0
     - 0 (router), signoff drc pass
     - 12,417 without fill and taps / 58.4%
     - ``rail-08-buffers-in-shift.rst``
   * - top-09
     - rmu_top
     - rebuilt on rail-07's early views; clock stage, global route with
       overflow, bounded detailed route, extraction, GDS, flat timing
     - -778.5 extracted (-236.4 at global route)
     - -764,777
     - +0.9 SS, -8.4 FF (global route)
     - 3,926 after 8 extra iterations
     - 17,240 after three router passes; sign-off not run
     - 75,069 routed without fill and taps / 588.65 x 189.27 um die
     - ``top-09-descriptor-hold-and-routing.rst``
   * - rail-09
     - rmu_rail
     - descriptor -max after the mean arrival; routed, GDS, views, whole
       sign-off run (SIGNOFF PASS)
     - +0.2 (sign-off, the output stat_drops[7]; +19.9 the worst register
       path)
     - 0
     - +6.7 FF func, +3.2 SS shift (sign-off)
     - 0
     - 0 (router), signoff drc pass
     - 12,452 without fill and taps / 58.5%
     - ``rail-09-descriptor-max.rst``
   * - top-10
     - rmu_top
     - grid vias, route shares, scan clock balance; routed, GDS, first whole
       sign-off run (SIGNOFF FAIL)
     - -169.2 (sign-off)
     - -38,951.7 (final stage)
     - -56.2 SS func, -21.9 FF func, -71.5 FF shift (sign-off)
     - 42 in the first global route after the tree
     - 13,402 after four router passes
     - 79,211 after global route / 51.5%
     - ``top-10-grid-vias-and-scan-clock.rst``
   * - top-12
     - rmu_top
     - partition's signed-off views, SRAMs on the M5 grid in the floorplan,
       rows clear of macros, 80 nm grid cuts, bump points on the straps;
       routed, GDS, whole sign-off run (SIGNOFF FAIL, 20 pass)
     - -333.6 (sign-off)
     - -41,821.8 (final stage)
     - -30.5 SS func, -22.4 FF func, -39.6 SS shift, -35.1 FF shift (sign-off)
     - 35 in the first global route after the tree
     - 2,552 after four router passes
     - 79,335 after global route / 51.6%
     - ``top-12-final-views-and-clearances.rst``
   * - handoff-01
     - both
     - views, scan description and hand-off folders from top-12's and
       rail-09's final databases
     -
     -
     -
     -
     -
     - top views 138 to 157 s a corner; 18 chains described; 5 bad cases
       caught
     - ``handoff-01-views-and-scan.rst``
   * - bench-probes-01
     - rmu_top
     - RTL bench with probes bound into the RTL
     -
     -
     -
     -
     -
     - ten gate enables checked in every run; 16 of 48 aborts beside a
       match result (F2); A before B after 1,500 posts (F3); bank path 9,
       first pass 29 cycles from the lookup register; 5 of 5 bad inputs
       caught
     - ``bench-probes-01.rst``
   * - top-13
     - rmu_top
     - first closure build: registers behind short-budget ports ungated,
       cluster widened over partitions 1 to 6, trunk re-laid and planned
       as laid, gates at their registers; routed to pass 13, GDS, partial
       sign-off (timing and layout groups)
     - -272.6 (sign-off)
     - -69,640 (sign-off)
     - -36.7 SS func, -8.7 FF func, -54.8 SS shift, -22.7 FF shift (sign-off)
     - 3 in the first global route after the tree
     - 84 after pass 13 (killed for memory in pass 14 when unbounded)
     - 51.8%
     - ``top-13-closure-first-build.rst``
   * - top-14
     - rmu_top
     - clock estimate from the extracted trunk, shift hold at the
       endpoints, stronger grid; routed to pass 13, GDS, partial sign-off
     - -221.7 (sign-off)
     - -35,400 (sign-off)
     - -29.9 SS func, -22.6 FF func, -51.7 SS shift, -58.5 FF shift (sign-off)
     - 527, and 139 wrapped counters, in the first global route after the tree
     - 98 after pass 13; signoff drc 472 M7.W.3
     - 51.8%
     - ``top-14-clock-estimate-and-shift-hold.rst``
   * - rail-10
     - rmu_rail
     - rail-09 built again from an empty build folder; whole sign-off run
       (SIGNOFF PASS)
     - +0.2 (sign-off, output port); +0.6 (final stage)
     - 0
     - +6.7 FF func, +3.2 SS shift (sign-off)
     - 0
     - 0 (router), signoff drc pass
     - as rail-09
     - ``top-15-grid-stacks-and-rebuild.rst``
   * - top-15
     - rmu_top
     - built again from synthesis; grid stacks narrowed, cfg_clk to plan;
       routed to pass 13, GDS, whole sign-off run
     - -148.9 (final stage, extracted); sign-off run not ended
     - -39,983 (final stage)
     - -28.3 SS, -23.9 FF func (final stage); flat: -60.8 SS shift, -27.3 FF shift
     - 0 in the first global route after the tree
     - 13 after pass 13; signoff drc passes
     - 51.8%
     - ``top-15-grid-stacks-and-rebuild.rst``, ``top-16-clock-cells-and-branch-pads.rst``
   * - top-16
     - rmu_top
     - from the clock stage on: clock cells held through repair, branch
       pads before their roots, port budgets read on the global routes;
       not routed in detail
     - -86.8 (clock stage); -144.3 (GR, after its setup pass)
     - -9,410 (clock stage)
     - +3.3 SS, +2.0 FF func (clock stage)
     - 0 in the first global route after the tree
     - not run
     - 79,265 cells after the clock stage
     - ``top-16-clock-cells-and-branch-pads.rst``
   * - top-17
     - rmu_top
     - from the clock stage on: branch targets read on a global route,
       hold at the endpoints in bounded rounds; routed to pass 13, GDS,
       whole sign-off run
     - -59.9 (clock stage); -144.8 (GR, 539 endpoints); -115.4 (final
       stage, extracted, 711 endpoints)
     - -8,486 (clock stage); -15,223 (GR); -21,980 (final stage)
     - +10.1 SS, -32.0 FF func (GR, 1,517 endpoint buffers); -32.6 SS,
       -18.7 FF func (final stage)
     - 0 in the first global route after the tree
     - 2 after pass 13 (M3 shorts to VDD)
     - 81,690 cells without fill, 51.8%
     - ``top-17-branches-on-global-routes.rst``, ``top-17-route-and-extraction.rst``
   * - top-18
     - rmu_top
     - top-17's clock stage; global route with setup repair at every
       endpoint and slew margins; shift stages; detailed route,
       extraction; ECO functional and shift stages; the ECO's detailed
       route not ended
     - -117.5 (GR, 152 endpoints); -120.9 extracted (304); -16.3 in the
       functional ECO's session
     - -1,743 (GR); -8,276 extracted; -179 in the ECO's session
     - extracted -35.5 SS, -15.8 FF func; after the ECO stages in their
       sessions +5.2 SS, +5.5 FF func, +9.2 SS, +6.5 FF shift
     - 0 in the first global route after the tree
     - 2 after pass 13 (M3 shorts to VDD); the ECO's route 3,175 after
       its pass 1, then DRT-1231 and a new start, not ended
     - 80,981 cells after the global route
     - ``top-18-setup-repair-at-global-route.rst``,
       ``top-18-route-and-eco.rst``
   * - top-18 ECO
     - rmu_top
     - top-18's route; the ECO's functional and shift stages again, with
       the incremental global route opened after the repairs; the ECO's
       detailed route (526 nets), final stage, GDS, layout checks, idle
       power, whole sign-off run (not ended at the landing); check and
       open stages for the nets that the ECO's route left open
     - -32.6 extracted after the ECO (84 endpoints)
     - -781 extracted after the ECO
     - extracted after the ECO +4.5 SS, -0.5 FF func
     - as top-18
     - the ECO's route 0 after 9 passes; five untouched nets left open
     - as top-18, 224 ECO cells more
     - ``top-18-eco-route.rst``
   * - rail-11
     - rmu_rail
     - this landing's RTL from an empty build folder; outline sized from
       synthesis; routed, GDS, views, whole sign-off run (goals fail: die
       4,783.7 um2 against 4,670)
     - +2.5 (final stage)
     - 0
     - +13.8 SS, +3.8 FF func (final stage)
     - 0
     - 0 (router)
     - 11,301 synthesized / 59.454 x 80.460 um die
     - ``rail-11-repaired-rtl.rst``
   * - rail-12
     - rmu_rail
     - rail-11 in the outline fixed at RTL freeze; routed, hold ECO (3
       buffers), GDS, views; sign-off stopped
     - -3.0 (final stage, counter outputs against their port budget)
     - -6.0
     - +10.6 SS, +4.1 FF func (final stage)
     - 0
     - 0 (router)
     - 2,598 um2 / 59%
     - ``rail-11-repaired-rtl.rst``
   * - rail-13
     - rmu_rail
     - rail-12 with SLVT output port registers, from global placement;
       routed, GDS, views, layout checks, scan shift, whole sign-off run
       (SIGNOFF PASS)
     - +4.4 (final stage); +5.3 (sign-off, flush_hold into its pin register)
     - 0
     - +12.1 SS, +4.7 FF func (final stage)
     - 0
     - 0 (router), signoff drc pass
     - 2,590 um2 / 59.2%
     - ``rail-11-repaired-rtl.rst``
   * - top-19
     - rmu_top
     - the repaired RTL and rail-13's views from an empty build folder;
       routed, ECO on the extraction, ECO route of every net, final stage,
       GDS; a whole sign-off run stopped after 77 minutes
       (``top-19-vt-eco.rst``)
     - +4.1 (placement, ideal clocks); -89.4 (clock stage); -190.0 (GR);
       -88.2 (extracted) repaired to -6.1 by the ECO; -47.7 (final stage)
     - -738 (final stage)
     - +0.7 SS, +4.6 FF func (final stage)
     - 0
     - 23 (router); ECO's incremental route 350 (stalled), full route 2,
       0 after ``eco_open``
     - 82,062 cells after the global route / 52%
     - ``top-19-repaired-rtl.rst``
   * - top-19 (Vt stages and hold pass)
     - rmu_top
     - Vt stages on the routed ECO's own extraction, hold pass of 100
       buffers and its route, final stage, GDS; whole sign-off run
       (``build/signoff_top19f``)
     - -47.7 repaired to -18.8 (final stage); -15.9 on 2 endpoints (sign-off)
     - -31.8 (final stage)
     - +14.5 SS, +4.6 FF func (final stage); every hold check met in both modes (sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 75,432 logic cells, SLVT 8.6% / 52%
     - ``top-19-vt-eco.rst``
   * - top-19 (closing pass)
     - rmu_top
     - sign-off's routing, clocks and ir on the hold pass's database;
       closing pass (stronger drivers for slew and setup, shift hold
       buffers taken out on setup paths), its route of 31 nets, final
       stage, GDS; sign-off run of every check but bench, coverage and mutants
       (``build/signoff_top19d``)
     - -18.8 repaired to +5.5 (final stage); +4.4 (sign-off)
     - 0 (final stage)
     - +14.5 SS, +4.6 FF func (final stage); every hold check met in both modes, shift SS +1.2 (sign-off)
     - 0
     - 0 (router); sign-off routing passes on the hold pass's database
     - 75,431 logic cells, SLVT 8.7% / 52%
     - ``top-19-close.rst``
   * - top-20
     - rmu_top
     - denser M8 and M9 mesh, leaf buffers moved to their loads, ICG-timed
       shift stages; from an empty build folder through the ECO's route and
       its opening stage (nine violations left), then stopped for the RTL
       change of review row D8
     - -131.2 (GR); -131.3 repaired to -53.4 (ECO on the route's extraction)
     - -3,130 (GR); -14,664 repaired to -199 (ECO)
     - +5.9 SS, +5.6 FF func; +5.0 SS, +5.1 FF shift (ECO)
     - 0 (placement GR)
     - 1 (router)
     - 74,131 placed cells, 52%
     - ``top-20-mesh-and-clock.rst``
   * - bench-mutants-03
     - rmu_top
     - RTL bench and mutants
     -
     -
     -
     -
     -
     - 29 of 30 and 18 of 20 (top)
     - ``bench-mutants-03.rst``
   * - bench-mutants-04
     - rmu_rail
     - RTL bench and mutants
     -
     -
     -
     -
     -
     - 28 of 30 and 19 of 20 (partition), 29 of 30 and 18 of 20 (top)
     - ``bench-mutants-04.rst``
   * - bench-tests-05
     - rmu_top
     - RTL bench and mutants, on the RTL with review row D8
     -
     -
     -
     -
     -
     - 29 of 30 and 18 of 20 (top)
     - ``bench-tests-05.rst``
   * - top-21
     - rmu_top
     - the RTL with review row D8 on top-20's flow; through the global
       route, the shift hold stage and the SRAM clearance, stopped before
       the detailed route
     - -130.4 (placement GR); -69.6 (clock stage); -991.2 (GR before repair),
       -226.8 (GR after repair)
     - -13,719 (clock stage); -13,239 (GR after repair)
     - +4.0 SS, -2.6 FF (clock stage); -2.3 SS, -23.9 FF (GR)
     - 0 (placement GR)
     - not run
     - 74,345 placed cells, 52%
     - ``top-21-header-repair.rst``
   * - top-22
     - rmu_top
     - top-21's netlist with soft blockages over the bank tiles' columns
       beside the regfiles (review row C37); from the global placement
       through the global route, the shift hold stage and the SRAM
       clearance; the detailed route stopped unfinished
     - -76.2 (placement GR); -77.3 (clock stage); -209.2 (GR before
       repair), -162.5 (GR after repair)
     - -2,544 (placement GR); -13,069 (clock stage); -5,671 (GR after
       repair)
     - +4.4 SS, +2.0 FF (clock stage); +8.7 SS, -13.2 FF (GR)
     - 0 (placement GR)
     - not run
     - 74,955 placed cells, 52%
     - ``top-22-bank-columns.rst``
