Closure history of the top level
================================

The partition (``rmu_rail``) is signed off, and closure of the top level
(``rmu_top``) goes on. Each run group below has its own record in
``runs/``, and the figures of every run are in runs/runs.rst. Every miss of
the top stands in ``signoff/pending`` with its figure and cause.

top-15: grid stacks narrowed and the top built again
----------------------------------------------------

top-15, the top built again from synthesis on with the grid's stacks
narrowed, is now routed, extracted and through a whole sign-off run
(runs/top-15-grid-stacks-and-rebuild.rst):

- Its GDS passes sign-off's drc: the 472 M7.W.3 markers of top-14 are gone
  with the SRAM stacks' 0.124 um M7 pads. Of that run's checks, 15 had
  passed and none other failed by this landing; lvs, routing, slack,
  electrical, clocks and ir had not reported.
- The detailed route ends with 13 violations after its bounded 14 passes
  (top-14: 98, all at the grid's M2-to-M7 stacks).
- Setup at SS is -148.9 ps after extraction (top-14: -221.7); the clock
  tree is the cause that leads: 180.0 ps of skew at the top's registers.

top-16: clock cells held and branch pads
----------------------------------------

The clock and port-budget faults read on top-15's databases are fixed in
this landing's flow, and top-16 is built with them from the clock stage on
(runs/top-16-clock-cells-and-branch-pads.rst):

- The clock stage's and the global route's timing repair no longer swap
  clock-tree cells to SLVT: every tree buffer and inverter is held through
  ``repair_timing``. top-15's repair had moved eight, and its skew from
  102.7 to 130.3 ps.
- Branch-root delay buffers stand in front of the root, so the last no
  longer drives the whole tree with a slow edge. Every branch ends within
  7.5 ps of its target but the east tap's. At the clock stage core_clk's
  skew is 88.4 ps (top-15: 130.3) and the stage needs 1,792 hold buffers
  (2,108).
- The global-route and shift stages read the SDC again once the wires are
  estimated. Before, they referenced the ports to a register 173.5 ps
  after the routed clock's mean, which made top-15's worst path at that
  stage.

top-16's global route was stopped in its hold repair (more than 90 minutes
on the global routes).

top-17: branch targets read on global routes
--------------------------------------------

top-17 is built from the clock stage on with this landing's flow
(runs/top-17-branches-on-global-routes.rst):

- The clock stage reads each branch's tree below its root once on a global
  route and lowers that branch's target by the excess (14.1 to 28.8 ps):
  top-15's extraction had shown the stage's estimate reads the trunk right
  and the local trees 4 to 40 ps short. On the global routes core_clk's
  skew is 115.1 ps (top-15: 170.6); the latest register, in the east
  branch, is at 668.9 ps.
- Hold at the global route goes at the failing endpoints in four bounded
  rounds: 1,517 buffers, SS hold +10.1 ps, FF -32.0 ps at 75 endpoints
  without setup room; the stage took 68 minutes.
- Setup on the global routes is -144.8 ps over 539 endpoints (top-15
  there: 908); the worst are two scan inputs into partitions 0 and 1, then
  the bank cluster's own paths (402, worst -74.9 ps).

top-17 was then routed, extracted and signed off in the next landing
(below).

top-17: routed, extracted and signed off
----------------------------------------

top-17, on the flow at c038e85, was taken through the detailed route,
extraction, a whole sign-off run, flat timing and the layout checks
(runs/top-17-route-and-extraction.rst).

- The detailed route ends with 2 violations after pass 13 (top-15: 13),
  both M3 shorts of a signal to VDD at grid stacks. Sign-off's lvs reads
  them as its one short.
- Setup at SS is -115.4 ps after extraction over 711 endpoints (top-15:
  -148.9 ps, 910). The top's core_clk registers stand 504.6 to 629.6 ps,
  124.9 ps of skew (top-15: 180.0).
- The bank gate now stands 343.3 ps ahead of its flops, inside the 350 ps
  limit. 22 of 24 taps are within 20 ps of plan.
- The clock stage's correction was right for the band sectors and 44 to
  64 ps short for the bank gate, the match gate and the east tap, and the
  gated subtrees inside each branch spread its registers by up to 107 ps.

top-18: setup repair at every endpoint on the global routes
-----------------------------------------------------------

The global route's setup repair had kept the clock stage's bound (5% of
the violating endpoints, ten iterations). top-18, top-17's clock stage with
a global route that repairs every endpoint and repairs slew with margins,
ends that stage at -117.5 ps and TNS -1.7 ns over 152 endpoints (top-17:
-144.8 ps, -15.2 ns, 539), and -35.5 ps without the scan inputs of
partitions 0 to 3 (runs/top-18-setup-repair-at-global-route.rst).

top-18: detailed route and the first ECO on the routed top
----------------------------------------------------------

top-18's route ends like top-17's, with 2 shorts to VDD at one grid stack,
and its extraction reads -120.9 ps over 304 endpoints, the global route's
hold buffers on ``post_valid``'s paths among the worst. The top had had no
ECO, since the partition's routes the whole level again. The new ECO
stages repair on the routed top's own extraction and route again only what
they change: the functional stage read setup -16.3 ps and hold +5.2 ps in
its session. Their detailed route re-routes 4,012 nets, because the global
router takes the nets of Vt-swapped cells as changed, and had not ended at
the landing (runs/top-18-route-and-eco.rst).

top-18: the ECO routed and extracted
------------------------------------

The ECO's stages now repair with the incremental global route closed and
mark only the nets that they changed when it opens, so Vt swaps keep their
wires: the ECO's route lays 526 nets (first run: 4,012) and ends with no
violation, the route's two shorts to VDD gone. After the ECO the extraction
reads setup -32.6 ps at SS over 84 endpoints (before: -120.9 ps over 304)
and hold +4.5 ps (SS) and -0.5 ps (FF). The router left five nets that the
ECO had not changed open without reporting them; the flat timing check's
annotation test found them, and two new stages find such nets on an
extraction and route them again (runs/top-18-eco-route.rst).

Rail reset while completions are held back
------------------------------------------

A rail reset while ``cmpl_ready`` holds every in-flight entry on ``retry``
delays the banks' sweeps until completions are taken, and four records of
messages live at the reset were then offered ok; the interface now states
the longer window, and whether those records are right under it is not
settled (runs/bench-mutants-02.rst). This issue is still open.

Repaired RTL: the partition again, the top started again
--------------------------------------------------------

Seven faults of the RTL at legal input were fixed, each with a bench test
that fails before its fix (design review rows D1 to D7,
runs/bench-faults-01.rst), and the workload now measures the placement rate
on a sender's traffic, which misses its goal (runs/bench-rate-02.rst). Both
levels were built again from an empty build folder. The partition's
floorplan had sized its outline from each synthesis, so the larger RTL grew
the die past the specification's 4,670 um2 (rail-11); the flow now builds
the outline fixed at RTL freeze, in which the counter outputs first missed
their port budget by 3.0 ps (rail-12) and then met it with SLVT output
registers (rail-13, runs/rail-11-repaired-rtl.rst). The top, top-19, was
started on rail-13's views (runs/top-19-repaired-rtl.rst).
On the extraction of top-19's first route the ECO repaired setup from
-88.2 ps to -6.1 ps, but its route, which lays only the changed nets among
the kept wires, stalled at 350 violations in the band's centre. The ECO now
routes every net again from its guides, which ended with two shorts to the
grid, and ``eco_open`` routes the nets of such shorts again (review row
C31). The bench also gained a check of the order in which a rail's replayed
fragments leave its place port, and the partition's whole sign-off run
passed again on it (runs/bench-mutants-04.rst).

top-19's final extraction read setup at -47.7 ps, about 40 ps worse than its
ECO's repair, since the ECO's full route laid every net again. A repair that
needs no new route came next: Vt stages that time the routed ECO on its own
extraction and change only flavours, which keep every wire (review row C32),
took setup to -18.8 ps over 3 endpoints. The first whole sign-off run on
top-19 showed shift hold at -38.2 ps where the flow read +5.7 ps: the flow's
shift sessions had never timed the registers behind clock gates, because the
kit's ICG arcs carry a condition that stops every edge with scan enable held
at 1, and those registers were also left out of the mean arrival that the
port budgets use (review row C33). The Vt stages, a new hold pass and flat
timing now read libraries without that condition; the hold pass's 100
buffers were routed alone, without violations (runs/top-19-vt-eco.rst).

top-19's whole sign-off run then failed setup alone, on two endpoints of
``post_valid``, and slew on 53 pins; its routing check, run alone, passed,
the first time that check reported on the top, while clocks failed on clock
slew at TT and ir on VSS (2.55% at the die's top edge, where VSS has no bump
row). A closing pass (review row C34) gave stronger drivers to the nets over
the slew limit and took hold buffers of the shift mode off the two setup
paths, whose shift hold runs through another input of the gate ahead of
them, which got buffers of its own; a second version also made the driver
of the completion output's 49 ``cmpl_ready`` loads stronger. Its 31 nets
were routed alone, without violations (runs/top-19-close.rst).

top-19's sign-off misses, clock slew at TT on the tree's leaves behind clock
gates and VSS drop at the die's top edge, led to top-20: a denser M8 and M9
mesh (review row C35) and a clock stage that moves each leaf buffer to the
middle of its loads (review row C36). top-20 was built from an empty folder,
since the machine had been replaced, and its clock stage read no register
clock pin over 60 ps at TT on the estimate. Its ECO's route ended with one
violation that routing its net again could not clear, and a stop on a pin
without an access point led the opening stage to clear the nets that such a
stop names (runs/top-20-mesh-and-clock.rst). The RTL then changed for review
row D8, a header whose ``frag_last`` differs from its slot's, with a bench
step that fails before the repair and a counter check after each core reset
(runs/bench-tests-05.rst), and the top was laid out again as top-21, whose
global route estimate read setup far worse than top-20's, on nets that the
global routes take around a crowded part of the band
(runs/top-21-header-repair.rst).

A congestion report of the first global route, before the router's extra
iterations, showed where: over the three middle pairs of bank regfiles,
where only M6 runs east and west, and the placer had put bank logic on both
sides of each pair. Holding each bank's logic inside its own tile cost too
much wire and slack, so top-22 only keeps the placer's cells out of the
tiles' columns beside the regfiles (review row C37). Its placement's global
route estimate read -76.2 ps, against top-21's -130.4 ps
(runs/top-22-bank-columns.rst).
