Calaisa-RMU integration notes
=============================

Calaisa-RMU is placed once on the chip, between the eight ports' receive
pipelines and DMA writers on one side and the host interface on the other.
It is delivered as a hardened top level, ``rmu_top``, which contains eight
copies of the hardened rail partition ``rmu_rail``. Ports, formats and
registers are specified in ``doc/interface.rst``, and the design and its
budgets in ``doc/spec.rst``. These notes list what the chip must provide.

Pins
----

Every pin is on the south edge. West to east, with bits ascending, the
order is:

#. rail 0 to rail 3, each as ``desc_valid``, ``desc_data``, ``desc_credit``,
   ``desc_ready``, ``place_valid``, ``place_data``, ``rx_clk``, ``rx_rst_n``
   (prefixed ``rail<r>_``),
#. ``core_clk`` and ``core_rst_n``, at the center of the edge,
#. rail 4 to rail 7, as above,
#. ``post_valid``, ``post_data``, ``post_ready``,
#. ``cmpl_valid``, ``cmpl_data``, ``cmpl_ready``,
#. the AXI4-Lite ports in the order of ``rtl/top/rmu_top.sv``,
#. ``cfg_clk``, ``cfg_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
   ``scan_in``, ``scan_out``.

Rail r's group sits under partition r, so place port r's receive pipeline
and DMA writer below it. The host interface and the tester connect at the
east end, whose 413 pins share about 60 um. The top's pins are placed by
``flow/top/pins.tcl``, and its LEF view (``rmu_top.lef`` in the hand-off)
gives every pin's layer and position.

The port budgets assume these arrival and required times at the pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Inputs arrive after the edge
     - Outputs needed before the next edge
   * - Rail descriptors, credits, ``desc_ready``, placements
     - ``rx_clk<r>``
     - 1,150 ps
     - 1,150 ps
   * - Posted receives and completions
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - AXI4-Lite
     - ``cfg_clk``
     - 1,000 ps
     - 1,000 ps

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Source
     - Frequency
   * - ``core_clk``
     - chip PLL
     - 1.0 GHz
   * - ``cfg_clk``
     - same PLL, rising edges aligned with every other ``core_clk`` edge
     - 500 MHz
   * - ``rail<r>_rx_clk``
     - port r's receive clock, any phase
     - 390.625 MHz +/-100 ppm
   * - ``scan_clk``
     - tester
     - 100 MHz, used only with ``test_mode`` high

Paths between ``cfg_clk`` and ``core_clk`` are timed as single-cycle paths
with both clocks arriving at their pins with no offset. Any offset that the
chip's clock tree leaves between the two pins must be added to the block's
constraints and timed again. The rx clocks are asynchronous to everything
else, and every crossing inside the block has its own synchroniser.

A rail's ``rx_clk`` may stop while the rail is idle, that is while its sender
holds all 16 credits and no fragment that the rail received is held, in
flight or waiting to be placed. Start it again before the sender sends, and
keep it running while ``core_rst_n`` or the rail's ``rx_rst_n`` is asserted
(see Resets and sequencing).

Resets and sequencing
---------------------

Each reset is active low and belongs to one clock: ``core_rst_n`` to
``core_clk``, ``cfg_rst_n`` to ``cfg_clk`` and ``rail<r>_rx_rst_n`` to
``rail<r>_rx_clk``. You can assert each one asynchronously, and the block
synchronises its release. Because the registers reset synchronously, the
clocks must run while a reset is asserted, and each reset must stay asserted
for at least 16 cycles of its own clock. A rail's ``rx_clk`` and
``core_clk`` must both run while either of the rail's resets is asserted,
because the flush of its crossing needs edges on both sides.

At power-up, assert every reset, start every clock, then release the resets
in any order. After ``core_rst_n`` is released the block clears its tables
for 128 core cycles. ``post_ready`` stays low and ``STATUS`` bit 0 is clear
until the sweep is done. Each rail raises ``desc_ready`` once its crossing is
out of reset on both sides.

In operation you can assert any one reset alone, in the middle of traffic.
The effect of each is given in ``doc/interface.rst`` (Resets). After
``core_rst_n`` every live message and every posted receive is gone without a
completion, so the host must post its receives again. A message that the
reset cuts cannot complete. Its fragments that arrive after the reset open a
slot that never completes, so the sender must not send the rest of such a
message, or the host must abort its key once the sender has stopped.

Sender obligations
------------------

Each port's receive pipeline is the sender of its rail. It must:

* start with no credits, and send a descriptor only in a cycle in which it
  holds a credit,
* clear its credits and send nothing while ``desc_ready`` is low, then count
  the 16 credits that follow its rise,
* number its descriptors with ``rail_seq``, one higher each time,
* send every fragment of a message exactly once, on any rail, with the same
  ``frag_last`` in each, and the match fields in fragment 0,
* not reuse a message key until the message's completion has been delivered.

A descriptor sent in the cycle in which ``desc_ready`` falls is lost.

DMA writer obligations
----------------------

Each port's DMA writer takes ``place_valid`` and ``place_data`` in every
``rx_clk`` cycle, since the rail gives it no backpressure. Placement
commands of one message come on any rail and in any order. A completion can
be offered up to 96 core cycles before the last placement command of its
message leaves its rail, so the chip must not let the host act on a
completion until the DMA writers have finished the placements received in
that time.

Host obligations
----------------

The host posts receives on ``post_valid``/``post_data`` and takes
completions on ``cmpl_valid``/``cmpl_data``. It must:

* give every live receive its own ``recv_id``, and reuse one only after a
  completion names it,
* post again later any receive returned as ``post_full``,
* take completions in any order, and expect that holding ``cmpl_ready`` low
  slows every rail through its credits,
* set an ordered peer's epoch through ``EPOCH_PEER`` and ``EPOCH_VALUE``
  only while that peer has no ordered message in flight, or to recover a
  lost ordered header as below,
* take the completion offered when a rail is reset, because that rail's
  ``desc_ready`` stays low until an ``ok`` record offered across its reset
  has been taken,
* after a rail reset, abort through ``ABORT_KEY`` every message key that
  stays open once the rail's ``desc_ready`` has risen again, because
  fragments lost in the reset can never complete it,
* abort a key only when its sender has stopped sending it. A fragment that
  arrives after the abort opens the slot again, and the key must then be
  aborted again.

An abort of a message whose header search is pending answers ``SLVERR``.
When the search will end, because the message is unordered or the earlier
messages of its peer are still on their way, you can simply repeat it.

A rail reset can lose the header of an ordered message in the crossing. The
peer's next message then waits for an epoch that never comes, and its abort
is refused every time. After a rail reset, when an ordered message stays open
with its abort refused, read its peer's ``EPOCH_VALUE`` (with the peer in
``EPOCH_PEER``). If the value is the ``msg_seq`` of a message whose header was
sent on the reset rail and that never completed, abort that message's key and
write the peer's ``EPOCH_VALUE`` with the next ``msg_seq``. The waiting
message is then searched. Repeat this while the epoch stops at another such
message.

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` low in mission mode. With ``test_mode``
high, every clock root takes ``scan_clk`` and the reset synchronisers pass
their reset inputs straight through, so the tester controls every reset pin
directly. ``scan_en`` high shifts the chains and opens every regional clock
gate. There are 18 chains, on ``scan_in[17:0]`` and ``scan_out[17:0]``.
Chains 2r and 2r+1 are partition r's ``rx_clk`` and ``core_clk`` registers,
and chains 16 and 17 are the top's. Shift runs at up to 100 MHz. Capture
(``test_mode`` high, ``scan_en`` low) is not timed as a mode of its own, so
use the shift frequency for it.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/rmu_rail/`` and ``build/handoff/rmu_top/``: GDS, LEF, Liberty
and SPEF at SS, TT and FF, the final netlist, the constraints of both modes,
the scan chains, the supply grid and, for the top, the bump source points.
Each folder has a ``MANIFEST``. ``doc/handoff.rst`` gives how each view is
made, the constraints' intent and what is still open.

The SRAMs are the kit's ``fakeregfile_128x64``, ``fakeregfile_64x64`` and
``fakeram_256x64``, which the chip reads from the kit in place. Their views
are typical only, so every figure that rests on them is an estimate.

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal (0.63 V
at SS). Power comes from flip-chip bumps directly above the block, VDD and
VSS each on its own 40 um grid and offset from each other by half a pitch,
about 14 x 4 of each over the die of about 580 x 183 um. The top's grid ends
in an M8 and M9 mesh that the bumps land on. The block's static drop of 3% is
measured from the bumps, so the package and bump drop is the chip's own
budget. ``make idle-power`` gives the standard-cell power of the routed top
at TT under the workload (``test=workload``) and with every rail idle
(``test=idle``). The idle share is still open, and its current figure is in
the README's results table and in ``signoff/pending``.
