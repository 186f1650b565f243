top-18: the ECO routed, extracted and signed off
================================================

top-18's first ECO (``runs/top-18-route-and-eco.rst``) repaired the routed
top in its sessions and then did not finish its detailed route: the route
had 4,012 nets to lay again and stopped with DRT-1231. This record covers
the second run of the same ECO stages on the same routed database, with
two changes to the stages, and what the extraction, the layout checks and
sign-off read on the result. Every stage up to the detailed route is
fcbbe67's, as before. The figures come from the stage logs and reports of
``build/rmu_top`` (``logs/5_4_eco*.log``, ``reports/eco_*``,
``reports/final_slack.txt``), from ``make top-layout-checks``,
``make flat-timing`` and ``make idle-power`` on the result, and from
``signoff run signoff/rmu_top.toml``.

Vt swaps kept out of the incremental global route
-------------------------------------------------

The functional stage swaps some 1,440 cells between Vt flavours. A swap
keeps the cell's outline and pins, so the stages never counted it as a
change; but the stages opened the incremental global route as they loaded,
and the global router takes every net of a cell whose master changes as
changed and removes its wires. That is where the first run's 4,012 nets
came from (review row C28).

The repairs now run with the incremental route closed. ``eco_finish``
opens it on the finished netlist and marks only the changed nets: a net
that the stage loaded by taking one of its pins off and on again, and a
net that the stage made by making it again, with its pins, inside the
incremental route. A trial on the partition's routed database, before the
change, showed why the second kind is needed:

::

   Vt swap before the incremental route opens    its nets keep their wires
   pin of a loaded net taken off and on inside    the net loses its wires, 14 guides
   buffer and net made before the route opens     the new net gets 0 guides
   the same made inside the incremental route     the new net gets 7 guides

A changed net is now also one whose pin count changed, which finds the
nets that a removed buffer joins (none in this run).

The functional and shift stages read as in the first run, since their
repairs are the same: 203 new cells and 46 resized or moved, 487 nets
changed, setup -16.3 ps (TNS -178.5 ps) and hold +5.2 ps (SS) and +5.5 ps
(FF) in the functional session (957 s, 1,426 s in the first run); 21 hold
buffers, 39 nets, in the shift stage (348 s).

The ECO's detailed route
------------------------

``eco_route: 526 signal and clock nets without wires`` (first run: 4,012).

The first attempt stopped after 47 minutes and three passes, at the
route's very end, with DRT-0206 (its connectivity check):

::

   Error: _029275_ 1 pin not visited #guides = 6
   Error: _022079_ 1 pin not visited #guides = 2
   ...
   [ERROR DRT-0206] checkConnectivity error.

None of the six nets was changed by the ECO. Two lie beside the grid stack
at x 246.8 um, where the functional stage sends the route's two shorted
nets to be routed again, and four at y 114 to 116 um. The check found
wires of each that the walk from its pins does not reach, next to a pin
that it does not reach: the route had torn them up
and laid them again short of the pin. ``flow/top/eco_route.tcl`` now reads
such nets from the stage's log and routes again with their wires
destroyed, as for DRT-1231 (review row C29). ``ECO_ROUTE_CLEAR`` gives the
six names, so the stage's run destroys their wires before its first
attempt and starts where the retry would; the retry path itself has not
run.

The route then ended in one attempt: 3,259 s on fourteen threads, peak
30.5 GB, 1,118,915 vias. Violations after each pass:

::

   3257 232 143 23 7 7 1 1 0

No violation is left: the two M3 shorts to VDD of the first route are gone.

Extraction after the ECO
------------------------

The final stage's extraction of the ECO's database (``reports/final_slack.txt``):

::

   corner  setup WNS   setup TNS    hold WNS
   SS      -32.6 ps    -780.8 ps    +4.5 ps     (before the ECO: -120.9, -8,275.6, -35.5)
   FF      +113.3 ps   0.0 ps       -0.5 ps     (before the ECO: +113.4, 0.0, -15.8)

The ECO's sessions had read -16.3 ps at SS: the nets that they changed are
timed there on placement estimates. The one hold miss at FF is the
functional mode's port path from ``scan_in[14]`` into partition 7.

The failing setup endpoints at SS by start and end unit (``classes.tcl`` on
the final SPEF, 84 endpoints; before the ECO, 304):

::

   endpoints  worst      class
   29         -30.7 ps   post_valid into the match unit's post buffer
   27         -27.4 ps   bank cluster to bank cluster (bank 7's mreq_head_valid into the cluster's mreq_data, stage3_frag_idx into bank 0's stage 4)
   26         -6.6 ps    cmpl_ready into the completion unit's held word
   1          -14.4 ps   scan_in[1] into partition 0
   1          -11.2 ps   bank 6's stage-4 register into an inferred clock gate's enable

``post_valid``'s paths still carry the global route's hold buffers
(``runs/top-18-route-and-eco.rst``): the ECO's setup repair swapped and
sized around them but does not take a buffer out.

Nets left open by the ECO's route
---------------------------------

The flat timing check (``make flat-timing``) stopped in each of its four
runs on its annotation test: eight loaded pins had no parasitics in the
final SPEF. On the ECO's database, two nets have no wires at all
(``_028438_`` and ``_029276_``, each beside one of the six nets that the
first attempt stopped on) and three miss a pin of one cell (``_057376_``
at x 510.7, y 122.0 um) or another (``_058165_``). None of the five was
changed by the ECO; the router tore them up, ended with no violation, and
its connectivity check did not name them. ``_019537_`` went from 70 wire
entries in the route to 25 after the ECO's route.

Two stages now follow the ECO's route (review row C30): ``eco_check``
extracts the routed database in a session that saves nothing and lists
every net with a loaded pin that has no parasitics or with no wires
(``reports/eco_open_nets.txt``), and ``eco_open`` routes those nets again
with their wires destroyed. On top-18 ``eco_check`` lists the five:

::

   eco_check: _028438_, no wires
   eco_check: _029276_, no wires
   eco_check: _019537_, a pin without parasitics (_057376_/C)
   eco_check: net21116, a pin without parasitics (_057376_/B)
   eco_check: _004150_, a pin without parasitics (_058165_/A)
   eco_check: 198 unannotated pins, 5 open nets, written to build/rmu_top/reports/eco_open_nets.txt

``eco_open``'s route ran in a copy of the top-18 build beside the whole
sign-off run. Its first start was stopped by the kernel's out-of-memory
killer (27.9 GB resident, in pass 0), and its second was stopped at 27 GB
in pass 0 to keep memory for sign-off's timing runs. The third ran to its
end: 2,837 s on eight threads, peak 27.9 GB, violations 9 after pass 0 and
0 after pass 1:

::

   eco_open: 5 nets to route again: _028438_ _029276_ _019537_ net21116 _004150_
   eco_open: after attempt 1, 0 of them without wires:
   eco_open: 0 violations left by the route

Fill, the final stage and the GDS followed on that database. The final
stage's extraction reads as before it (setup -32.6 ps at SS, TNS
-780.8 ps; hold +4.5 ps at SS and -0.5 ps at FF), and the flat timing
check's first run (func SS) now passes its annotation test:

::

   unannotated drivers: 412, 0 of them with loads

Its timing had not reported at this landing, and the whole sign-off run
above is of the database before ``eco_open``; sign-off of the database
with the five nets routed again has not run.

Sign-off
--------

``signoff run signoff/rmu_top.toml --record -j 8`` on the ECO's database
and GDS (``build/signoff_top18`` of the top-18 build), started at 06:02.
The checks that had reported at this landing, with the tool's lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  bench        25 of 25 items passed, 513 s
   PASS  coverage     5 of 5 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 2243 s
   PASS  mutants      2 of 2 items passed, 3926 s
   PASS  rtl          6 of 6 items passed, 4272 s
   PASS  grid         7 of 7 items passed, 4434 s
   PASS  drc          3 of 3 items passed, 4568 s
   PASS  placement    4 of 4 items passed, 4837 s
   PASS  crossings    4 of 4 items passed, 5266 s
   OPEN  electrical   7 of 13 items passed, 5815 s
   FAIL  parasitics   0 of 3 items passed, 5818 s
   OPEN  slack        37 of 42 items passed, 5823 s
   PASS  corners      11 of 11 items passed, 5823 s

routing, lvs, clocks, sdc, constrained, exceptions, macros, power, ir,
levels, goals, faults and record had not reported, so the run has no
``--record`` line yet. The misses:

- parasitics: ``5 of 78303 loaded nets have no or partial parasitics
  (unrouted or open?): _004150_, _019537_, _028438_, _029276_, net21116``
  at each corner, the five nets that ``eco_check`` lists.
- slack: setup -29.7 ps (func SS, 81 of 30,358 endpoints, 0.62 ns in
  all, ``post_valid`` to the match unit's post buffer); hold -0.5 ps (func
  FF, ``scan_in[14]`` into partition 7), -25.6 ps (shift SS, 13 endpoints,
  ``axi_araddr[11]`` to ``u_cfg.read_word[9]``), -4.9 ps (shift TT, 2),
  -16.1 ps (shift FF, 24, ``u_cfg.epoch_wdata[10]`` to
  ``u_match.read_update[10]``). Functional hold passes at SS and TT. The
  shift stage's session had read +9.2 ps (SS) and +6.5 ps (FF) on
  estimates for its new buffers' nets.
- electrical: 71 pins over the 0.32 ns slew limit at SS, 52 at TT, 49 at
  FF, in both modes; the worst, 0.52 ns, at bank 1's
  ``mreq_head_data[58]`` and ``u_cmpl_queue.entry[175]`` (top-17: 232, 98,
  79).

Shift crossings inside the partition
------------------------------------

A probe timed the partition's own extraction (rail-10's ``6_final.spef``)
in shift with its shift constraints, from the crossing registers that
``signoff/rmu_rail.toml`` lists to the D pins of the synchronisers' first
flops:

::

   SS  +66.9 ps  u_crossing.state[0] -> u_crossing.u_flush_sync.meta/D
   FF  +20.1 ps  u_desc_fifo.write_gray[0] -> u_desc_fifo.u_write_sync.meta[0]/D

top-17's flat timing read -64.4 ps (SS) and -26.2 ps (FF) on paths of
these two kinds, so the top's clocks took about 131 and 46 ps from them.
top-18's scan clock stage balances the rx_clk pins against the core_clk
pins, and its shift ECO measures them 12.2 to 49.3 ps apart at SS; whether
the crossings then keep their hold waits for flat timing on a database
without open nets (review row C26). A first trial of a hold margin on
these paths by clock uncertainty on the synchronisers' clock pins also hit
their scan-chain inputs (meta[0] to meta[1] through SI), so a margin
needs the paths' D pins, for instance as a minimum delay.

Idle power: trials at the clock stage
-------------------------------------

Two trial clock stages on top-18's placement (``build/rmu_top`` of two
trial folders, flow as fcbbe67 with one change each), each measured by the
per-cell idle power probe on the clock stage's database with placement
parasitics, at TT, the top alone:

::

   clock stage                         idle clock mW  idle cells mW  core_clk SS skew  SRAM pin from plan
   top-18                              3.030          4.924          94.0 ps           64.0 ps
   sink buffers BUFx4 (from BUFx8)     3.091          4.993          90.8 ps           42.9 ps
   delay buffers BUFx4 (from BUFx12f)  2.612          4.519          108.3 ps          75.0 ps

Skew is read where the stage first reports it, before its repairs. Smaller
sink buffers cost power: more of them are needed. The tree builder's 163
delay buffers made BUFx4 after it has placed them (``CTS_DELAY_BUFFER``)
save 0.42 mW at idle, more than the 0.19 mW by which top-17 missed its
15%, but widen the band sectors' spread (band sector 1: 300.6 to 394.0 ps
below its tap, against 287.9 to 370.4 on top-18), since the tree builder
balanced its gated branches with BUFx12f delays. A third trial kept BUFx8
at each chain's end (84 of the 163) and BUFx4 inside: 2.737 mW, and skew
120.3 ps, wider still, so the spread does not come from the chains' last
buffers alone. None of the three is in the flow; review row C27 stays
open.

The routed top's idle power after the ECO (``make idle-power``, TT):

::

   level                    full load mW  idle mW
   eight partitions         37.072        2.870
   top's own cells          18.962        5.739
   total                    56.034        8.609     15.36% (limit 15; top-17 15.34%)

   idle by group, mW        partitions    top
   sequential               0.615         1.700
   combinational            0.065         0.270
   clock                    2.190         3.769
   leakage                  0.195         0.188

All ten regional clock gates stay closed through the idle window.

Layout checks
-------------

``make rail-layout-checks`` and ``make top-layout-checks`` on the ECO's
extracted top:

::

   core_clk insertion       627.3 ps   limit 600  FAIL   (top-17 629.6)
   core_clk skew            126.3 ps   limit 100  FAIL   (top-17 124.9)
   each partition's core_clk 549.1 to 567.8 ps, skew 38.2 ps  PASS
   rx_clk insertion         344.1 ps, skew 22.5 ps (partition 7)  PASS
   trunk taps               22 of 24 within 20 ps; banks 22.7 ps and band 28.6 ps off at FF  FAIL
   gate advance             banks 342.5 ps (SS), match 303.4 ps, partitions 242.7 ps, limit 350  PASS
   utilisation              51.8%, 50 to 54  PASS
   channels                 7.72 to 8.15 um, limit 10  PASS
   SLVT share               4.96%, limit 28  PASS
