top-13: first closure build
===========================

top-13 is the top rebuilt from synthesis with the first set of closure fixes
to top-12's findings: registers behind ports with a short budget kept
ungated, the bank cluster widened, the clock trunk re-laid and re-planned,
the inferred clock gates moved to their registers, and the detailed route no
longer bounded at four passes. It was built with ``make top-gds`` on four
threads a stage and 14 in detailed routing, on rail-09's signed-off views.
The flow is that of commit eded437 with the detailed-route bound of the
landing commit (see "Detailed route" below). rail-09 was signed off again on
the changed limits (``build/signoff_rail13`` and ``signoff_rail13b``, SIGNOFF
PASS, 27 checks, figures unchanged in ``runs/signoff.csv``).

Synthesis
---------

Yosys now leaves 176 registers ungated (``SYNTH_UNGATED``): the completion
output registers (``u_cmpl.out_held``, 60) and the posted-receive buffer's
two words (``u_match.u_post_buffer.out_data`` and ``second``, 116). Their
enables come from ``cmpl_ready`` and ``post_valid``, ports with a 500 ps
budget, and their gates lost the gate's clock advance as well. top-12's
sign-off read:

::

   slack max setup -0.333584 _98338_/ENA cmpl_ready
   slack max setup -0.173703 _98291_/ENA post_valid

An input-port cone in Yosys (``i:* %coe*``) showed 5,745 registers whose
enable depends on some port without a register between. Of these only the
three gates above failed, so only their registers were unmapped: ungating
the rest (the banks' completion queues behind ``cmpl_ready``, 1,824
registers) would cost their clock power in idle. The netlist has 455 clock
gates (458) and 59,054 cells (58,324), 8,652.6 um2 (8,576.1).

Floorplan
---------

The bank cluster spans partitions 1 to 6 as far as the match unit leaves
room: x 67.8 to 442.3 um, tiles of 46.8 um with 30.1 um of logic between a
tile's regfiles (top-12: x 134.6 to 393.8, 15.7 um). The match unit moves to
x 456.3 to 573.6 um with logic columns of 14.0 um. The new netlist's estimate
asked for a core 187.38 um high, one row more; the core height is now fixed
at RTL freeze's 187.11 um (``TOP_CORE_HEIGHT_UM``), so the die stays
588.65 x 189.27 um (111,414 um2, goal at most 111,420).

The wider cluster costs wire. At placement, the band's global route has no
overflow, 1,105,688 um of wire (top-12 1,040,374), and core_clk reads
-134.8 ps with ideal clocks (top-12 -48.8). The worst path is a stage-3
register of the cluster that feeds all eight banks, whose broadcast net now
spans the 375 um cluster (223 ps in one gate).

Clock trunk
-----------

A trial of the trunk alone on top-12's placement, measured with its tap loads
before any tree was built (SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Trunk
     - West partition taps
     - East partition taps
     - Band, bank and match taps
     - East tap
   * - top-12's, one root beside the multiplexer
     - 220.2
     - 248.2
     - 206 to 254
     - 247.4
   * - one root midway between the hubs, no pair buffers
     - 240.3 to 250.5
     - 245.2 to 255.5
     - 194.4
     - 227.8
   * - one root midway between the hubs, pair buffers
     - 261.3 to 261.9
     - 266.4 to 266.9
     - 194.4
     - 227.8
   * - a root per half beside the multiplexer, 90 um segments
     - 226.7 to 227.3
     - 238.2 to 238.8
     - 145.7
     - 219.4
   * - a root per half beside the multiplexer, 170 um segments (kept)
     - 217.0 to 217.6
     - 236.6 to 237.2
     - 150.0 to 150.1
     - 230.8

The root midway between the hubs put every tap later: the multiplexer's
output ran 27 um to it (53.1 ps at the multiplexer against 37.8) and the root
then drove four long runs (102.1 ps at its output). A root for each half
beside the multiplexer is the fastest; the east half stays 20 ps later by
construction, since the multiplexer stands 106 um from the west hub and
161 um from the east one. Every tap is planned at 240 ps (SS) and 150 ps (FF),
the east tap at 258 and 175 ps as laid on top-13's floorplan, and every
core sink at 580 ps (``doc/trunk.rst``).

At the clock stage (placement parasitics) every tap is within 15 ps of its
plan:

::

   tap      corner    plan_ps  measured_ps  miss_ps
   rail0    SS          240.0        238.5     -1.5
   rail4    SS          240.0        237.1     -2.9
   banks    SS          240.0        251.9     11.9
   match    FF          150.0        162.4     12.4
   band     FF          150.0        135.9    -14.1
   east     SS          258.0        258.3      0.3

Local trees
-----------

The 453 inferred gates were moved to the centre of their registers, and the
24 leaf nets wider than 60 um were split by copies of their driver (30
copies). The first clock stage of top-13 still split them behind a new
``BUFx4`` each (54 buffers), which put those registers 40 to 50 ps after the
rest of their tree; the copies gave the same mean and a lower spread (SS
setup -94.8 to -90.8 ps, TNS -25.6 to -17.1 ns).

::

   cts: branch u_bank_cluster.u_gate.u_icg, 335.9 ps below its tap (320.1 to 367.0)
   cts: branch band_sector_1, 368.6 ps below its tap (329.0 to 467.2)
   cts: branch band_sector_2, 348.8 ps below its tap (328.7 to 417.5)

.. list-table:: core_clk sinks at the clock stage (SS, placement parasitics)
   :header-rows: 1

   * - Run
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - top-12
     - 532.2
     - not kept
     - 673.7
     - 141.5
   * - top-13
     - 544.1
     - 578.8
     - 699.2
     - 155.1

The mean is on the plan, but the spread is not closed. A walk of every sink's
clock path shows three causes:

- The tree builder balances a sector's free branches to its gated ones with
  delay buffers of its own (up to five ``BUFx12f``, about 100 ps, on sector
  1's free branches).
- The step that brings early gated branches up to their tree's mean put six
  delay buffers in front of a gate that the tree builder had cloned
  (``clone_1__100075_``), whose three registers then ended at 699 ps. The
  mean that it measures against already holds the deep free branches.
- 1,990 sinks lie between 600 and 620 ps and 332 beyond, against 4,525
  between 560 and 580.

The two regional gates did not stay beside their taps at the spine: the
database after the clock stage has the bank gate at (249.1, 135.3) um and
the match gate at (475.6, 118.0) um, the middle of their registers, and the
match tap's wire to its gate is 207 um long. The step that moves them is not
yet found; the inferred-gate move excludes them by name (453 of 455 gates
moved).

The stage needed 285 hold buffers (top-12 2,577) and ended at -90.8 ps SS
(top-12 -203.9), hold +3.1 ps.

Global route
------------

With 8 extra iterations on the first clock stage's database, the first
global route after the tree left 18 overflows of one track each, all at x 246
to 263 um, where the lanes cross between banks 3 and 4 (top-12: 35). With 30
iterations on the final clock stage it leaves three (x 246.2 to 257.6 um, y
127 to 144 um), and its report also lists five cells with a usage of 65,535
against a capacity of 28 at x 134.5, 179.6, 379.1 and 537.0 um, which read as
a counter that has wrapped rather than as demand. After repair the stage
reads:

::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps
   SS           -117.6     -18678.8          9.7
   FF            -22.8        -22.8          7.8

top-12 read -260.6 ps at SS here. The stage added 789 hold buffers.

Detailed route
--------------

Unbounded, on 14 threads, the router converged:

::

   53,296  16,678  14,875  2,171  885  502  350  227  157  129  98  86  84  84

and was then killed by the kernel for memory in its first pass over
stubborn tiles (48.8 GB resident, the machine has 47 GB):

::

   Out of memory: Killed process 10780 (openroad.bin) total-vm:49795280kB, anon-rss:48839276kB

The stage now ends after pass 13, the last that the machine holds
(``DETAIL_ROUTE_ITERATIONS``). Run again so, on the same thread count, it
reproduced the same 84 violations: 70 shorts of signal wires to VDD or VSS
and 14 spacing violations, all on M3, 48 of them at x 200 to 300 um, y 100
to 150 um. The route took 62 minutes to pass 13 and 1,118,884 vias. That bound comes from memory, not from convergence.
Passes over stubborn tiles need fewer threads, or a second session on the
saved routes, which has not been tried.

Early IR and the grid
---------------------

The early IR run under-read sign-off (1.73% and 2.41% on top-07's
placement, 1.64% and 2.37% on top-12's, against sign-off's 3.74% and 5.22%
on top-12's routed top). Three causes were found by comparing it with
sign-off's own scripts and logs in ``build/signoff_top12``:

- Sign-off gives each SRAM its own Liberty power on the workload on top of
  the limits' ``macro_mw``: 5.35 + 4.0 = 9.35 mW a bank regfile, 3.43 + 4.0
  = 7.43 mW the epoch regfile, 1.78 + 5.0 = 6.78 mW a way RAM. The early run
  had 4.0, 4.0 and 5.0 mW, 43% of a regfile's current.
- Each partition draws its signed-off 3.38 mW there, against 6.5 mW.
- With the kit's Liberty loaded, the solver read 4.60% on top-12's routed
  top with sign-off's powers and resistances; without it, as sign-off runs,
  3.74%, sign-off's figure. The cause inside the solver is not known.

M8 and M9 now take M7's resistance (0.401 ohm a square), as in sign-off,
and the source model already matched (a square of the strap's width at each
point). The early run is now two steps, a power step with the kit loaded
that writes every instance's power and a drop step without it. On top-12's
placement it reads:

::

   ir: VDD worst drop 3.73% (26.1 mV) from 150 sources, at u_bank_cluster.g_bank[1].u_bank.u_state.u_macro (195.196, 171.504)
   ir: VSS worst drop 5.34% (37.4 mV) from 112 sources, at u_bank_cluster.g_bank[6].u_bank.u_bitmap.u_macro (333.212, 171.120)

sign-off read 3.74% and 5.22% at the same two regfiles. A lone bank regfile
at 10 mW, with one layer at a time made ideal, drops 19.3 mV in all: 9.4 mV
in the M5 to M8 stacks (three 3 x 1 cut arrays per strap crossing), 2.7 mV
in the SRAM's M5 straps, the rest in M4, the mesh and the bump spreading.
VSS is worse because its nearest bump row stands at y 154.6 um, the lower
edge of the regfile row, while VDD has a row at y 174.6 um across it.

.. list-table:: Early IR on top-12's placement (``3_2_place.odb``)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-12's
     - 3.73%
     - 5.34%
   * - SRAM M5 straps doubled
     - 2.95%
     - 4.13%
   * - doubled and widened to 0.216 um
     - 2.40%
     - 3.38%
   * - and M8 and M9 at 2 um (kept)
     - 1.78%
     - 2.53%
   * - and bumps balanced 66/65 on a diagonal
     - 2.36%
     - 2.28%

The kept grid on top-13's placement, built by the committed ``pdn.tcl`` on
a copy stripped of its grid (``check_power_grid``: all shapes of each net
connected; the same 15 PDN-0110 warnings as top-13's own grid stage):

::

   COMMIT ir: VDD worst drop 1.61% (11.3 mV) from 150 sources, at u_bank_cluster.g_bank[6].u_bank.u_bitmap.u_macro (352.892, 171.504)
   COMMIT ir: VSS worst drop 2.20% (15.4 mV) from 112 sources, at u_bank_cluster.g_bank[3].u_bank.u_state.u_macro (250.876, 171.120)

top-13's own grid reads 3.57% and 4.70% there. top-13 itself is built with
the old grid; the new one lands after its build and has not been routed. Its
M5 straps take about half of the M5 tracks over the SRAMs (18% before), and
neither routing nor the deck has judged it yet.

Routed and extracted
--------------------

The final stage reads SS setup -272.6 ps (TNS -69.6 ns), hold -36.7 ps; FF
setup +104.2 ps, hold -8.8 ps. ``make top-layout-checks`` on the extracted
routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-13
     - Limit
   * - core_clk insertion at the top (SS)
     - 685.5 ps
     - 639.0 ps
     - 600 ps
   * - core_clk skew at the top (SS)
     - 194.0 ps
     - 196.7 ps
     - 100 ps
   * - core_clk in each partition, insertion and skew
     - 
     - 527.3 to 545.0 ps, 38.2 ps
     - 600 ps, 80 ps
   * - Trunk taps against plan (SS)
     - 8 of 12 off by 23.0 to 36.7 ps
     - all 12 early, by 34.8 to 85.3 ps
     - 20 ps
   * - Bank gate and match gate advance (SS)
     - 385.6 and 352.8 ps
     - 367.6 and 334.4 ps
     - 350 ps
   * - Utilization
     - 51.6%
     - 51.8%
     - 50 to 54%
   * - Channels
     - 7.72 to 8.15 um
     - 7.72 to 8.15 um
     - 10 um
   * - SLVT share
     - 3.44%
     - 3.84%
     - 28%

Every tap came out early on the extracted routes, against 14.1 ps or less
from the plan at the clock stage. The trunk's wires are estimated there with
M5's resistance (``set_wire_rc -clock -layer M5``), and the router takes the
long runs to the upper layers: the plan, set from that estimate, is 35 to
85 ps too late. The next trunk plan must come from the extracted trunk, or
the clock stage must estimate the trunk with the layers that it routes on.
The whole tree moved earlier with it (mean 519.9 ps against 580 planned),
so the insertion limit is missed only at the deep end of the band sectors.

Flat timing (``make flat-timing``, both netlists, each copy's SPEF) reads
func SS setup -272.6 ps and hold -12.3 ps, func FF hold -8.7 ps, shift SS
hold -66.3 ps and shift FF hold -14.7 ps, with the same insertion and skew.

Sign-off
--------

Two partial runs (``--only``, so ``SIGNOFF PARTIAL``/``FAIL`` and no
``--record`` row) were made on top-13's database: the timing group in
``build/signoff_top13_timing`` and the layout group in
``build/signoff_top13_layout``. A whole run takes over two hours at the top
and did not fit. The checks not run are power, ir, routing, the function
and logic checks, and the project checks.

- ``drc`` passes on the 225 windows that the deck ran. Its only failing item
  was the pending row of top-12's markers, now removed. top-12 left 77
  markers in 7 rules.
- ``lvs``: 6 of 7 items pass, 2 shorts (VSS to three signal nets and VDD to
  three), from the router's M3 shorts (top-12: 109).
- ``macros``, ``placement``, ``grid``, ``corners`` and ``parasitics`` pass.
- ``slack``: setup -272.6 ps at SS over 1,543 endpoints; TT and FF setup
  pass. Hold -36.7 ps (func SS), -13.6 (func TT), -8.7 (func FF), -54.8
  (shift SS), -13.7 (shift TT), -22.7 (shift FF).
- ``electrical``: 257 pins over 0.32 ns at SS (worst 0.441 ns), 70 at TT,
  74 at FF (top-12: 124, 25, 21).
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` of the timing run
  had not finished after an hour, when these figures were written down; they
  are not recorded here, and top-12's ``clocks`` row stays in the pending
  list.

The failing setup endpoints at SS, by start:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_cfg.clear_hold`` (``cfg_clk``) into the banks' statistics
       counters and clock-gate enables
     - 742
     - -272.6
     - Eight hold buffers (about 265 ps) from the shift-mode hold repair on
       a crossing path, a gate clocked at 369.9 ps and ``cfg_clk``'s
       registers at 628 ps
   * - the bank pipeline and the cluster's lanes
     - about 740
     - -115.0
     - skew in the band sectors; the cluster's broadcast nets over 375 um
   * - ``post_valid`` into the match gate's enable register
     - 53
     - -85.3
     - the enable register samples the port directly
   * - ``cmpl_ready`` into the ungated completion registers
     - 60
     - -27.9
     - hold buffers on the port's net (top-12: -333.6 ps into their gate)

Next
----

- Trunk plan from the extracted trunk, or the clock stage's estimate on the
  routed layers; find what moves the regional gates off their taps.
- Band sectors: balance gated and free branches without deepening the
  whole sector, and cap the gate-balancing pads.
- ``cfg_clk`` to ``core_clk`` paths: keep the shift hold repair from putting
  buffer chains on functional crossing paths, and bring ``cfg_clk``'s mean to
  ``core_clk``'s.
- Hold delay on the branches, not on a port's shared net.
- The grid merged after the build: route it and run ``ir`` and ``drc``.
- The router's 84 M3 shorts to the supply, and the slew misses, by a
  scripted ECO on the routed database.

Checks written for this build
-----------------------------

``scripts/layout/gate_advance.tcl`` measures each regional gate's clock pin
against the mean of the flops below it at SS and FF, and fails past 350 ps.
Its damage cases (a partition gate with eight buffers after it, the match
gate removed) are caught. Run on top-12's extracted databases, the layout
self-test catches 13 of its 17 cases: ``clock_tree/top_slow_rx_clk`` (rx_clk3
reaches only 575.6 ps, under 600) and the three ``trunk_taps`` cases are not
caught there, since moving a tap does not change the extracted parasitics
and the taps that they damage already fail. These cases need redoing for
routed databases; they are listed here as a weakness of the self-test.
