rail-03: scan chains, clock trees and routing of the partition
==============================================================

The partition flow was taken past placement: scan chains stitched by
location, clock trees for ``core_clk`` and ``rx_clk``, repair at SS and FF
together, global and detailed routing, fill, extraction, GDS and the views
for the top. The outline grew from 1.25 to 1.30 times the synthesized area
(core 56.7 x 77.2 um), because the trees, port buffers and hold buffers took
the first attempt to 59% after the tree.

Hold buffers on the scan links
------------------------------

The first tree build, with chains ordered by location and 10 ps of hold
margin, ended with the resizer out of buffers::

   [INFO RSZ-0046] Found 3529 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2544 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Of the 4,384 scan inputs, 443 missed hold at FF and 3,390 were within 10 ps
of it. Consecutive flops of a chain sat on different leaves of the tree, up
to 40 ps apart, against 29 ps of clock-to-output. The chains are now stitched
a second time after the tree is built, leaf by leaf (144 leaves on
``rx_clk``, 256 on ``core_clk``), and hold is repaired with 4 ps in hand.

.. list-table::
   :header-rows: 1

   * - Chain order, hold margin
     - Hold buffers
     - Utilization after the tree
   * - by location, 10 ps
     - 3,845
     - 66%
   * - by location, 4 ps
     - 2,156
     - 63%
   * - by clock leaf, 4 ps
     - 370
     - 57%

Clock trees
-----------

The partition gate is placed at the ``core_clk`` pin. ``rx_clk`` is
lengthened at its root to the ``core_clk`` latency, because ``scan_clk``
drives both trees in shift, and with about 120 ps between them the shift-mode
port registers missed hold by 145 ps. Figures after the tree, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - core_clk
     - SS
     - 306 to 345, mean 320
     - 39
   * - core_clk
     - FF
     - 167 to 205, mean 177
     - 38
   * - rx_clk
     - SS
     - 291 to 308, mean 298
     - 17
   * - rx_clk
     - FF
     - 167 to 176, mean 171
     - 10

Global route
------------

Global routing on M2 to M6 ended without overflow, and ``check_antennas``
found no violation (the kit's technology LEF states no antenna rules).
Figures with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - Cells (taps included)
     - 12,875
     - 12,939
   * - Utilization
     - 57%
     - 57%
   * - SLVT share
     - 2.2%
     - 2.3%
   * - Setup WNS / TNS at SS (ps)
     - -91.5 / -245
     - -95.9 / -623
   * - Setup WNS at FF (ps)
     - +11.9
     - +9.7
   * - Hold WNS at SS / FF (ps)
     - -49.7 / -41.5
     - -50.2 / -44.3
   * - core_clk insertion at SS, skew (ps)
     - 320 mean, 39
     - 333 mean, 38
   * - rx_clk insertion at SS, skew (ps)
     - 298 mean, 17
     - 308 mean, 17

Detailed routing ended its first pass with 6,250 violations, most of them
on M2 and M3, which carry 75% of the wire (M5 and M6 carry 7%).

What fails
----------

Two clock gates that synthesis put on ``rsp_data_in`` and ``rel_data_in``
take their enables straight from the ``rsp_valid`` and ``rel_valid`` pins.
The port budget leaves 150 ps before the next edge at the registers, but the
gates are clocked about 100 ps earlier and need 64 ps of setup::

   Startpoint: rsp_valid (input port clocked by core_clk)
   Endpoint: _16773_ (rising clock gating-check end-point clocked by core_clk)
   -108.5   slack (VIOLATED)

Registering both buses without the enable removes the gates; the RTL now
does so, and the next run of the flow measures it.
The outputs ``lkp_valid`` and ``stat_*`` miss their 150 ps edge budget by up
to 25 ps after global route, behind the port buffers that sign-off asks for. Unmapping
their enables in synthesis alone was tried: the multiplexers then missed
by 33 ps behind the fanout of 11.

The same registers, and ``seq_check_en`` and ``stat_clear``, whose free
branch the tree builder lengthened to the latest gated sink, lie 30 to 45 ps
after the mean clock arrival. Their inputs have 0 ps of hold budget, so they
miss hold by 40 to 50 ps, and the delay that would mend hold breaks their
setup at SS. The hold mending therefore leaves them alone.

Not yet run
-----------

Detailed routing was stopped in its second pass (4,728 violations at 30%),
so that the session could land its work, so extraction, the final timing at SS and FF,
the GDS, the views and the scan shift simulation of the routed netlist are
still to come. The shift simulation passed on the stitched netlist before the
tree, and fails on a copy with one broken link. Of sign-off, the constraint
checks (on the globally routed database) and the size, structure and
crossing checks pass.
