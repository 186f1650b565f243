top-10: regfile grid vias, route shares and the scan clock
========================================================

top-10 is top-09 rebuilt from the floorplan against the early views of
rail-09's global route (``make rail-early-views``, one corner a session),
with four changes that follow from top-09's record
(``runs/top-09-descriptor-hold-and-routing.rst``). Built with ``make`` on
four threads a stage and 14 in detailed routing; synthesis and the
floorplan are top-09's.

The flow that built top-10 is the one of commit 43ec5bf less four changes
that came from top-10's own results and are first built in top-11: the
SRAMs' origins on the M4 pitch, ``BUFx12f`` trunk taps, the repair of
``test_mode``'s net in the scan clock stage, and the partition GDS without
its standard cells for the top's merge.

Diagnosis of top-09's overflow
------------------------------

top-09's global route had 3,926 overflows, horizontal, in the middle of the
bank cluster. The congestion report shows gcells over the regfiles with no
horizontal capacity at all::

   violation type: Horizontal congestion
     comment: capacity:0 usage:2 overflow:2
     bbox = (228.0000, 181.8300) - (228.5700, 182.4000) on Layer -

Over a regfile (obstructions on M1 to M4) M6 is the only horizontal layer.
The SRAM grid takes each M5 strap up to the M8 mesh, and ``pdngen`` filled
each crossing with the M8 strap's full 1.6 um of cuts: a read of the
floorplan database found ``VIA56_24_2_66_58`` (0.120 x 1.572 um on M6) at
every crossing, so the M6 tracks under every M8 strap, two fifths of the
regfile row's height, were blocked for any wire that passes the regfile.

Changes
-------

1. Power grid (``flow/top/pdn.tcl``): the SRAM grid's M5 to M8 connection
   has at most three rows of cuts (``-max_rows 3``). The M6 tracks under the
   M8 straps over the regfiles go back to the signals.
2. Global route shares (``ROUTE_ADJUSTMENT``): M2 0.5 to 0.3 and M4 0.2 to
   0.1. A trial placement with the partition's shares and the new grid
   (global placement, port buffers, ``repair_design``, legalisation, a global
   route with 5 extra iterations) left 415 overflows, all horizontal, lined up
   across x 240 to 280 um over the band's whole height (M6 264, M4 94, M2
   53). That cut carries every lane from the west partitions to the east
   banks and every bank's path to the match unit; the band stands at about
   20% utilisation, where the partition's 0.5 on M2 is held back for pin
   access at 58%. The two layers give the cut about 750 more tracks. The
   placement stage's own global route now uses the same shares, so that
   congestion is judged there.
3. Scan clock balance (new stage ``5_2_scan_clock``,
   ``flow/top/scan_clock.tcl``), see below.
4. Trunk segments of up to 170 um (``TRUNK_SEGMENT_UM``), and a feed buffer
   of its own for each band sector beside the band's root.

A trial that was not kept: each bank's logic drawn into the column under its
two regfiles after global placement. First as fences, which the global
placer cannot take::

   [INFO GPL-0015] Region area:                  2268.490 um^2
   [INFO GPL-0017] Fixed instances area:        51956.369 um^2
   [INFO GPL-0019] Utilization:                    -1.651 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

then by moving the cells after placement. With the cells fully in their
columns, the trial's global route had 361,872 overflows and setup read
-1,800 ps before repair; with them moved 30% of the way, 67,637 and
-519 ps; with no move, 415 and -62 ps. The placer's choice, every bank's
logic gathered near the crossbar in the cluster's middle, is the better
one: the crossbar's lanes reach every bank, and columns spread those lanes
over the whole cluster.

Placement
---------

::

   global placement 502 s, placement 195 s
   global route with the new shares: 0 overflow on every layer
   timing: core_clk wns +9.6 ps (placement), -74.7 ps (global route)

Clock stage
-----------

::

   [INFO RSZ-0032] Inserted 1706 hold buffers.      (top-09: 1,652)
   corner setup_wns_ps setup_tns_ps  hold_wns_ps     (cts_slack.txt)
   SS           -193.8     -10324.8          1.1
   FF             59.7          0.0         -0.0
   clock: core_clk at SS, 13154 sinks, insertion 513.0 to 655.0 ps (mean 582.4), skew 142.0 ps
   clock: cfg_clk at SS, 143 sinks, insertion 664.5 to 687.0 ps (mean 673.3), skew 22.4 ps

Taps at SS (plan 200 ps): rail0-3 245.8 to 246.0, rail4-7 273.5 to 273.7
(281 in top-09), banks 269.7, match 271.1, band 191.8, east 276.8 (254.8 in
top-09, not read further). The band sectors came out
333.0 to 375.4 ps below their tap against 340; their own feed buffers did
not shorten them, since the depth is the tree builder's, which lengthens
the ungated registers' branches with delay buffers (up to eleven
``delaybuf_*`` in a row) to meet its gated branches.

The setup misses on the clock stage's database (placement parasitics, 300
worst endpoints): bank pipeline paths, stage 3's ``s3_valid`` and the
crossbar's ``lane_q`` into stage 2 (``s2``) and the sweep row, stage 4 into
the completion queue. The worst is again the clock-gate enable from
``cmpl_ready`` (-150.3 ps): the port's 500 ps budget counts from the
registers' mean arrival (579 ps), the gate in band sector 5 is clocked at
420 ps, and three gates with their buffers take 373 ps from the pin.

Global route
------------

::

   slack: SS setup wns -167.4 ps, tns -26110.2 ps, hold wns -55.8 ps   (before repair)
   corner setup_wns_ps setup_tns_ps  hold_wns_ps                         (grt_slack.txt)
   SS           -157.0     -17695.2         -1.4
   FF             71.8          0.0          0.2
   cells 79,211, SLVT 3.6%

The first global route ended with 42 overflows (top-09: 3,926 after the
same 8 extra iterations), horizontal, at x 240 to 280 um. The later
incremental routes, after each repair, end with the router's congestion
warning (GRT-0115) and write no count. The rule of no overflow before
detailed routing is not met by that margin.

Scan clock
----------

In ``shift`` ``scan_clk`` reaches each tree through its clock mux. Its pin
stands among the east ports; on top-09's global routes it reached the
``core_clk`` mux through 366 ps of repeated wire and the mux of
``rx_clk7`` after 159 ps, so the worst ``shift`` hold miss before repair was
-345.0 ps, and the repair's buffers lengthened functional paths. The new
stage pads each mux's scan input with ``BUFx2`` until, in ``shift``, the
``cfg_clk`` registers meet the ``core_clk`` registers' mean and each
partition's ``rx_clk`` pin meets its own ``core_clk`` pin (the partition's
``shift`` constraints clock both pins at once).

The first version measured the arrivals on the global routes before the
buffers and on placement parasitics after them, took a delay of 9.1 ps per
buffer from the difference, and overshot by up to 177 ps; the run was
stopped before its hold repair. The stage now takes every arrival on
placement parasitics::

   mux                       before_ps  target_ps  buffers   after_ps    miss_ps
   u_rx7_clock_mux.u_mux         218.3      609.4       23      619.2        9.8
   u_cfg_clock_mux.u_mux         780.0      931.9        9      944.7       12.8
   ...
   corner SS, placement parasitics, reference u_core_clock_mux.u_mux, worst miss 12.8 ps

``shift`` hold on the global routes: -264.0 ps (SS) and -228.9 ps (FF)
before the stage, -29.6 and -49.8 after it, +21.5 and +15.0 after the
repair (top-09: 588 hold buffers for +35.9 and +14.8).

Detailed route
--------------

On 14 threads, bounded at its first passes (``DETAIL_ROUTE_ITERATIONS``),
48.5 minutes::

   [INFO DRT-0199]   Number of violations = 63766.    (first pass; top-09: 65,287)
   [INFO DRT-0199]   Number of violations = 27243.
   [INFO DRT-0199]   Number of violations = 24954.
   (last pass)                                        13,402 in reports/route_drc.rpt (top-09: 17,240)
   Total number of vias = 1096121.

The 13,402 left: 6,898 end-of-line keep-outs, 1,626 metal spacing, 1,608
shorts, 1,218 off-track rectangles (all on M4), 1,152 end-of-line spacing;
7,335 on M5, 3,354 on M4, 1,200 on M2 and 223 on M6 (2,981 in top-09: the
grid's vias had been the M6 fault). By place they follow the SRAM row, y 160
to 200 um from x 120 to 520 um, with the most at the middle of the bank
cluster. The nets named are the regfiles' own pins: for instance
``bitmap_read[23]`` and ``bitmap_read[24]`` of bank 0 at x 142.944 um, its
bitmap regfile's pin column. Reading the LEF, each pin is a 24 nm square on
M4 whose centre stands a whole number of M4 pitches (48 nm, from an offset of
12 nm) above the macro's origin; the floorplan had put the regfiles at
y = 154.44 um, 3,217.5 pitches up, so every pin stood half a pitch between
two M4 tracks. The router reached them with off-track M4 and with M5 stubs
on the pin column, whose ends collide pin after pin. top-11's floorplan
puts each SRAM's origin on the M4 pitch.

Final stage
-----------

::

   corner setup_wns_ps setup_tns_ps  hold_wns_ps     (final_slack.txt)
   SS           -169.2     -38951.7        -65.8
   FF             85.8          0.0        -21.9

``make top-layout-checks`` on the extracted database::

   FAIL core_clk_insertion 671.1 600
   FAIL core_clk_skew 198.3 100
   PASS core_clk_insertion_u_rail0 550.5 600 ... u_rail5 595.3 600, skew 38.2 in each
   PASS rx_clk0_insertion 344.5 600 (all eight 343.5 to 344.6 ps, skew 22.5)
   trunk taps against plan at SS: rail0-3 10.6 to 17.8 ps, rail4-7 49.4 to 55.5, banks 65.7, match 66.7,
   band 29.8, east 58.7
   PASS utilisation 51.5 50..54
   PASS channel 7.72 to 8.15 um
   PASS slvt_share 3.20 28

``make flat-timing`` (both netlists, each partition copy's SPEF)::

   func  SS  setup -169.2 ps (TNS -38,126.3), hold -23.2 ps
   func  FF  setup +61.0 ps, hold -26.3 ps
   shift SS  hold -81.9 ps     (top-09: -376.4)
   shift FF  hold -26.8 ps     (top-09: -290.8)
   FAIL flat_core_clk_insertion 671.1 600, FAIL flat_core_clk_skew 198.3 100

``make top-scan-test`` on the routed netlist (``6_final.v``)::

   chain 16: 13152 flops, 256 bits checked
   chain 17: 141 flops, 13267 bits checked
   PASS: 2 chains shift with no mismatch
   top-scan-test: done in 992 s

The self-test on a broken link was not run again on this run's database.

Sign-off
--------

``signoff run signoff/rmu_top.toml --out build/signoff_top10``, the top's
first whole run, both modes::

   PASS  lock, size, design, equiv, bench, coverage, gatesim, mutants, grid, placement, rtl, power,
         parasitics, corners
   FAIL  structure    4 of 6 items passed
         fail constant_output: 70 constant outputs not listed under [[allow]] what = "constant_output"
         fail unread_input: 108 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 20 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
         u_cfg_reset.stages[1] (core_clk), core_rst_n (asynchronous) to u_rail7.core_rst_n (core_clk), ...
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: rmu_rail is not drawn as in its library
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 164 pins over; worst u_rx0_clock_mux.u_select/A 2.871 ns (at most 0.32)
   FAIL  slack        34 of 42 items passed
         fail setup/func/SS: -0.16915 ns, u_bank_cluster.g_bank[1].u_bank.s3_valid to
         u_bank_cluster.stage2_retried[0]; 919 of 30364 endpoints miss
         fail hold/func/SS: -0.056176 ns, scan_in[4] to u_rail2/scan_in[0]
         fail hold/func/FF: -0.021918 ns; 78 endpoints
         fail hold/shift/FF: -0.071547 ns, u_cfg.epoch_wdata[10] to u_match.read_update[10]; 123 endpoints
         fail output_hold/shift/FF: -0.007034 ns, u_cfg.axi_rdata[29] to scan_out[17]
   FAIL  drc          2 of 20 items passed

Diagnosis of the items that are not the routes' own:

- ``lvs`` and ``drc`` ``gds/cells``: in the top's GDS the partition's cell
  holds twice the standard cells' shapes of the partition's own GDS (for
  instance 155,028 against 77,514 shapes on layer 1/0, read with klayout):
  the partition's GDS defines every standard cell that it uses again, and
  the merge adds the shapes of a cell defined twice. The top now merges a
  copy of the partition's GDS whose standard cells are empty
  (``flow/top/rail_gds.py``).
- ``electrical``: ``test_mode`` runs the die's length to ten clock muxes and
  eight partitions unbuffered, since case analysis holds it in both modes and
  neither ``buffer_ports`` nor ``repair_design`` touched it. The scan clock
  stage now repairs its net with the case taken off (42 buffers in a trial
  on top-10's global routes).
- ``crossings``: the reset ports had no entry; ``signoff/rmu_top.toml`` now
  lists the top's reset synchronisers (scheme ``reset``) and the partitions'
  reset pins (scheme ``other``: the partition's own synchronisers, which its
  sign-off judges, lie inside the macro). ``signoff run --only crossings``
  on this layout then passes (4 of 5 items, the fifth being the pending row
  that it made obsolete, since removed); the ``other`` entries are printed
  as listed and not verified.
- ``structure``: the configuration now lists the 70 constant outputs (the
  completion record's reserved bits 15:13 and 127:63; bit 0 of ``axi_bresp``
  and ``axi_rresp``, whose only codes are OKAY and SLVERR) and the 108
  unread inputs (the posted receive's reserved bits 127:50; AXI address bits
  1:0, protection and strobes, which the interface ignores; ``axi_wdata``
  31:16, above every writable field), read from the final netlist's ports.
  ``signoff run --only structure`` on this layout then passes (7 of 8 items,
  the eighth being the pending row that it made obsolete, since removed).

The run's remaining checks (ran after the items above, 6,994 s in all)::

   FAIL  clocks    port_skew/func/SS/core_clk 52.6 ps (at most 50); clock slew 238.3 ps at TT (at most 60), 65 pins
   FAIL  macros    overlap: u_bank_cluster.g_bank[1].u_bank.u_state.u_macro and
                   u_bank_cluster.g_bank[2].u_bank.u_bitmap.u_macro at (199.381, 154.44);
                   lef/rmu_rail: 12 differences from the LEF that the layout was made with
   FAIL  routing   3 of 40 items passed (the router's violations)
   ERROR ir        power.sources: ['M9', 14.327, 14.635] lies on no wire of VDD
   ERROR record    runs/signoff.csv has no row for rmu_top
   PASS  exceptions, constrained, sdc, levels;  OPEN goals
   SIGNOFF FAIL rmu_top (not signed off): 18 passed

The overlap follows from the clearance stage, which moves an SRAM by less
than a pitch without looking at an abutting SRAM on the side it moves to;
the ir error and the clock items have not been read further.
``make top-scan-selftest`` on this run's scan database caught the broken
link (665 s).

top-11 (partial)
----------------

top-11 is top-10 with the four fixes above and ``BUFx12f`` taps, built in a
folder of its own. When this record was written it stood in its detailed
route: clock stage taps 207.3 to 262.4 ps at SS, core sinks 527.1 to
646.2 ps (119.1 ps of skew), setup -213.3 ps (placement parasitics); pin
access found a planar point on every SRAM pin (5,536, against 1,412 planar
and 4,124 via points in top-10); 24 buffers on ``test_mode``'s net; scan
clock within 12.7 ps of its targets; global route 40 overflows, setup
-683.7 ps (SS) and -573.0 ps (FF) after repair (not read yet), ``shift``
hold +18.6 ps (SS) after its repair; the router's first pass 49,438
violations (top-10: 63,766).
