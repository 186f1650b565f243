Calaisa-RMU interface
=====================

This document gives what you see at the ports and registers of ``rmu_top``,
and at the ports of the rail partition ``rmu_rail``. Field layouts are also
declared in ``rtl/rmu_pkg.sv``. Bit 0 is the least significant bit, and every
reserved field must be driven to zero and is ignored.

Top-level ports
---------------

Every pin is on the south edge. The order below is the pin order, west to
east, with bits ascending.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``rail<r>_desc_valid``
     - in
     - 1
     - ``rx_clk<r>``
     - descriptor valid, allowed only while the sender holds a credit
   * - ``rail<r>_desc_data``
     - in
     - 128
     - ``rx_clk<r>``
     - fragment descriptor
   * - ``rail<r>_desc_credit``
     - out
     - 1
     - ``rx_clk<r>``
     - one credit returned in each cycle that it is high
   * - ``rail<r>_desc_ready``
     - out
     - 1
     - ``rx_clk<r>``
     - low while any part of the rail's crossing is in reset
   * - ``rail<r>_place_valid``
     - out
     - 1
     - ``rx_clk<r>``
     - placement command valid, no backpressure
   * - ``rail<r>_place_data``
     - out
     - 32
     - ``rx_clk<r>``
     - placement command
   * - ``rail<r>_rx_clk``
     - in
     - 1
     -
     - port clock, 390.625 MHz +/-100 ppm
   * - ``rail<r>_rx_rst_n``
     - in
     - 1
     -
     - port reset, active low, asserted asynchronously
   * - ``core_clk``, ``core_rst_n``
     - in
     - 2
     -
     - core clock (1.0 GHz) and its reset, between rail 3's and rail 4's pins
   * - ``post_valid``, ``post_data``, ``post_ready``
     - in, in, out
     - 130
     - ``core_clk``
     - posted receives
   * - ``cmpl_valid``, ``cmpl_data``, ``cmpl_ready``
     - out, out, in
     - 130
     - ``core_clk``
     - completions
   * - ``axi_*``
     - 
     - 112
     - ``cfg_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 2
     -
     - configuration clock (500 MHz, aligned with ``core_clk``) and reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 3
     -
     - scan clock (100 MHz), shift enable, test mode
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 36
     - ``scan_clk``
     - scan chains 0 to 17

Rail r's group is ``rail<r>_desc_valid``, ``rail<r>_desc_data``,
``rail<r>_desc_credit``, ``rail<r>_desc_ready``, ``rail<r>_place_valid``,
``rail<r>_place_data``, ``rail<r>_rx_clk`` and ``rail<r>_rx_rst_n``. That
makes 1,743 pins. ``rail<r>_desc_ready`` is not in the original port plan and
was added to close the core-reset credit hazard (``doc/design_review.rst``).

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``rail_seq``
     - per-rail sequence number, one higher than the previous descriptor's
   * - 31:16
     - ``payload_ref``
     - where the port holds the payload, copied into the placement
   * - 41:32
     - ``msg_key``
     - message key, owned by the sender until the completion is delivered
   * - 47:42
     - ``frag_idx``
     - fragment index, 0 to 63; fragment 0 is the header
   * - 53:48
     - ``frag_last``
     - fragment count minus one, equal in every fragment of a message
   * - 54
     - ``ordered``
     - the message is matched in ``msg_seq`` order of its peer (header only)
   * - 55
     - reserved
     -
   * - 63:56
     - ``peer``
     - sending peer (header only)
   * - 79:64
     - ``msg_seq``
     - per-peer message sequence for ordered messages (header only)
   * - 111:80
     - ``tag``
     - match tag (header only)
   * - 127:112
     - reserved
     -

The match fields (``ordered``, ``peer``, ``msg_seq``, ``tag``) are read from
fragment 0 alone.

Placement command
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``payload_ref`` of the fragment
   * - 21:16
     - ``frag_idx`` of the fragment
   * - 31:22
     - ``recv_id`` of the posted receive that the message matched

Each placed fragment gives exactly one placement command on the rail that
received it. Fragments of a message that completes with status ``no_match``
are never placed. A message that completes as ``protocol`` or ``dropped``
may have placed fragments, those looked up after its match and before the
fault was seen; a dropped or discarded fragment is never placed.

Posted receive
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``tag``
   * - 39:32
     - ``peer``
   * - 49:40
     - ``recv_id``, chosen by the host from 1 to 1,023, reused only after a completion names it; 0 is reserved and means no receive
   * - 127:50
     - reserved

A receive is stored in set ``tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24]``
of the posted-receive table, in a free way of that set. A post whose set has
no free way is not stored: it is returned on the completion output with status
``post_full`` and its ``recv_id``, so that the host can post it again later.
``post_ready`` is low during the clearing sweep after ``core_rst_n``, and may
be low for up to 8 cycles while the table port is busy or a search of the
same set is in flight. It also stays low while a ``post_full`` record waits
for the completion output.

Completion record
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``msg_key``
   * - 12:10
     - ``status``: 0 ``ok``, 1 ``dropped``, 2 ``no_match``, 3 ``protocol``, 4 ``aborted``, 5 ``post_full``
   * - 15:13
     - reserved
   * - 25:16
     - ``recv_id`` of the matched receive whenever the message matched, whatever its status, and of the rejected post for ``post_full``; otherwise zero
   * - 31:26
     - ``frag_last``
   * - 39:32
     - ``peer`` of the message's header, for an unordered message too
   * - 55:40
     - ``msg_seq`` of the message's header, for an unordered message too
   * - 62:56
     - ``drop_count``, the number of fragments counted as dropped
   * - 127:63
     - reserved

``cmpl_valid`` stays high with stable data until ``cmpl_ready`` is sampled
high. Completions of different messages are delivered in any order. A
``post_full`` record has only ``status`` and ``recv_id`` set. ``peer`` and
``msg_seq`` are zero when the message's header never reached its bank. A
header whose ``frag_last`` differs from the slot's gives them as for any
other header, and the message completes with ``protocol``.

When a message has several faults, its status is the first that applies of
``protocol``, ``no_match``, ``dropped`` and ``ok``.

Descriptor input and credits
----------------------------

The sender starts with no credits and may send one descriptor in each
``rx_clk`` cycle in which it holds a credit. While ``rail<r>_desc_ready`` is
low the sender must clear its credits and send nothing, and a descriptor sent
in the cycle in which ready falls is lost and never completes. After
``desc_ready`` rises the rail returns 16 credits in 16 consecutive cycles,
starting in the first cycle of ``desc_ready`` high. After that, each credit
pulse stands for one descriptor taken from the descriptor FIFO.

The rail checks that each descriptor's ``rail_seq`` is one above the previous
descriptor's. The first descriptor after a reset sets the expected value. A
mismatch raises the rail's sequence-error counter and resynchronises; the
descriptor is processed normally. The check is turned off per rail in
``CONTROL``.

Message lifecycle
-----------------

Every fragment of a message is looked up at the message's bank, one slot per
message key. The slot is allocated by the first fragment to arrive. A fragment
that arrives before the message is matched is held in its rail's hold buffer,
the header too. The header's lookup also sends the message's match fields to
the match unit. When the match unit finds the receive, the bank marks the
message matched and sends a release for the key to every rail, and the rails
replay the held fragments. A fragment looked up after the match is placed at
once. A message completes when the number of counted fragments reaches
``frag_last + 1``, and every fragment is counted once, whether it is placed,
discarded or dropped.

.. list-table:: Outcomes
   :header-rows: 1

   * - Outcome
     - When
     - Visible result
   * - placed
     - the message is matched and the fragment is new
     - one placement command, fragment counted
   * - held
     - the message is not matched yet
     - the fragment waits in the rail's hold buffer and is replayed on release
   * - retry
     - the bank took another message, a match result, an abort or a probe that cycle; the lookup is a header and another header was taken that cycle or its bank has no room for a match request; its ``frag_last`` differs from the row taken; the bank's queues are short of space; or a sweep runs
     - the rail issues the lookup again, nothing counted
   * - deferred
     - an ordered header is ahead of its peer's epoch and the wait list is full
     - no visible change; the bank searches again later
   * - dropped
     - a held fragment finds its rail's hold buffer full, or a rail reset flushes it
     - fragment counted as dropped; the message completes with ``dropped``
   * - no_match
     - the header finds no posted receive
     - no placement for any fragment; completion with ``no_match``
   * - protocol error
     - a duplicate fragment or header, a ``frag_last`` that differs from the
       first fragment's, or an ordered header older than its peer's epoch
     - a duplicate is discarded and not counted; the message completes with ``protocol``

Matching and order
------------------

A header searches the set of its tag, and hits a way whose receive has the
same tag and the same peer. Among several hits the receive posted first wins.
A hit frees the way, and the receive's ``recv_id`` goes into every placement
and the completion of the message. A header that hits nothing completes the
message with ``no_match``.

An unordered header is searched at once. For an ordered header the match
unit compares ``msg_seq`` with the peer's epoch, a 16-bit counter that is zero
after ``core_rst_n``. An equal header is searched, and the epoch is then
raised by one, whether it matched or not. A header that is ahead of the epoch
(by 1 to 32,767) waits in the 16-entry wait list until the epoch reaches it;
if the wait list is full it is deferred and searched again later. A header
behind the epoch (by 1 to 32,768) is a protocol error. Ordered messages of
one peer are thus matched in ``msg_seq`` order, however their headers arrive.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two or more lookups of one message in one cycle, on different rails
     - all accepted in one update; each is counted once
   * - two lookups of one fragment in one cycle
     - one is counted, the other discarded, status ``protocol``
   * - lookups of different messages at one bank in one cycle
     - one message wins, the rest are answered ``retry``
   * - a lookup and the message's match operation at its bank
     - the match operation goes first; the lookup is answered ``retry``
   * - a lookup that read the slot before the match, and the release
     - the lookup's ``held`` reaches its rail before the release
   * - a post and a header search of the same set, within 8 cycles of each other
     - order free: the header may or may not see the new receive
   * - two headers with the same tag and peer one cycle apart, one receive
     - the earlier header matches it, the later finds no match
   * - an AXI epoch write and a search of the same peer in one cycle
     - the written value stands after that cycle
   * - a slot abort and a lookup of the same slot in one cycle
     - the abort goes first; the lookup is answered ``retry``
   * - a slot abort and a match result for another bank in one cycle
     - the abort waits for the next cycle without a match result
   * - a slot abort of a message whose header search is pending
     - refused with ``SLVERR``, nothing changes
   * - a slot abort and a completion of the same slot that the bank still owes
       because its completion queue was full
     - order free, with exactly one record, either ``aborted`` or the owed one
   * - a rail reset and live messages at any bank
     - every live message is marked ``dropped``

Registers
---------

AXI4-Lite on ``cfg_clk``. A counter read takes 11 ``cfg_clk`` cycles from
``axi_arvalid`` to ``axi_rvalid``, because the counters are collected along
the partition row, and 12 when ``axi_arvalid`` is first high at the first
``cfg_clk`` edge after ``cfg_rst_n`` rises, since the configuration unit
leaves reset through a two-flop synchroniser and raises ``axi_arready`` a
cycle later. The unit accepts a write when both ``axi_awvalid``
and ``axi_wvalid`` are high, and raises ``axi_awready`` and ``axi_wready``
together. One write and one read may be outstanding. Accesses to unmapped
addresses, and writes to read-only registers, answer ``SLVERR`` (2) and change
nothing. ``axi_wstrb`` and ``axi_*prot`` are ignored; every write is a full
word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524D5501
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x000000FF
     - [7:0] sequence check enable, one bit per rail
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] clearing sweep done, [1] bank gate open, [2] match gate open
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO
     -
     - writing 1 to bit 0 clears every counter; events in the 3 ``cfg_clk`` cycles after the write response may be lost
   * - 0x010
     - ``EPOCH_PEER``
     - RW
     - 0
     - [7:0] peer for ``EPOCH_VALUE``
   * - 0x014
     - ``EPOCH_VALUE``
     - RW
     -
     - [15:0] epoch of ``EPOCH_PEER``; a write sets it
   * - 0x018
     - ``ABORT_KEY``
     - WO
     -
     - [9:0] message key whose slot is aborted
   * - 0x100 + 0x10 r
     - rail r counters
     - RO
     - 0
     - +0 descriptors read from the descriptor FIFO (32), +4 sequence errors (16), +8 dropped fragments (16)
   * - 0x200 + 0x10 b
     - bank b counters
     - RO
     - 0
     - +0 lookups accepted (32), +4 retries (32), +8 completions (32), +C protocol errors (16)
   * - 0x300
     - match counters
     - RO
     - 0
     - +0 matches, +4 no-matches, +8 deferrals, +C posts stored, +10 posts returned as ``post_full`` (all 32)

Every counter wraps. Descriptors lost in a reset, in the descriptor FIFO or
on their way to it, are not counted. A message's bank is
``key[2:0] ^ key[5:3] ^ key[8:6]`` and its row ``key[9:3]``, where ``key`` is
its ``msg_key``. A stale ordered header counts as a protocol error of its
bank, not as a no-match.

A read of a write-only register returns 0 with ``OKAY``. Address bits
[1:0] are ignored. A waiting header that is behind the written
``EPOCH_VALUE`` is never searched. Write it only while the peer has no
ordered message in the unit, or with the ``msg_seq`` that follows an ordered
message whose header a rail reset lost (``doc/integration.rst``, Host
obligations).

An ``EPOCH_VALUE`` access or an ``ABORT_KEY`` write wakes the gate of the
unit that it reaches, and its ready or response waits until the access has
been done. An abort of a free slot answers ``OKAY`` and changes nothing. An
abort of a slot whose message is not in a header search completes the
message at once with status ``aborted`` and the fragments counted so far,
frees the slot, and sends a release that makes the rails discard their held
copies of the key. Fragments of an aborted message that arrive later start a
new message.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rail<r>_rx_rst_n`` alone
     - ``desc_ready`` falls at once; both crossing FIFOs of rail r are emptied
       (placements in them are lost); the rail's in-flight and held fragments
       are counted as dropped at their banks; each bank's sweep marks
       ``dropped`` every message that is live at the bank when the sweep
       passes its row, so a message opened after its row was swept can
       complete ``ok``. The sweeps end within 400 core cycles
       of the reset while ``cmpl_ready`` is high. Each sweep starts from a
       TAINT lookup that needs a free in-flight entry of the rail, so while
       ``cmpl_ready`` holds every entry on ``retry`` the window lasts until
       completions are taken again; a header
       that is dropped before its lookup still sends the message's match
       request; the sequence check restarts
   * - ``core_rst_n``
     - every rail's ``desc_ready`` and ``desc_credit`` fall at once and are
       low from the first ``rx_clk`` edge after the assertion; every rail's
       crossings, every bank, the match unit and the completion unit are
       reset, and every counter clears; then a sweep of 128 cycles frees
       every slot and zeroes every epoch, while lookups are answered
       ``retry`` and ``post_ready`` is low; posted receives are all freed. A
       completion delivered within 96 core cycles before the reset asserts
       does not guarantee that its placement commands left the ports,
       because the reset flushes every placement FIFO
   * - every reset
     - the outputs of the reset domain fall at the first edge of its clock
       after the reset asserts, so ``post_ready`` and ``cmpl_valid`` can be
       high in the cycle in which ``core_rst_n`` falls
   * - ``cfg_rst_n`` alone
     - registers return to their reset values and counters clear; AXI outputs
       are idle; the datapath keeps running

When a rail reset is seen at the banks, every completion record still
queued with status ``ok`` is changed to ``dropped``. A completion delivered
from 96 core cycles before a rail's reset asserts until that rail's
``desc_ready`` rises again does not guarantee that the rail's placement
commands for that message left the port, because they may still have been in
the rail's placement FIFO when it was flushed. An ``ok`` record that is
offered on ``cmpl_valid`` when the reset is seen at the banks stays as it
is, and the ``desc_ready`` of every rail still in its flush after an rx reset
stays low until the host takes the record, so the record is delivered inside
this window. For the same reason a message
that completes as ``dropped`` after a rail reset can miss placements that
``drop_count`` does not count: fragments counted as placed whose placement
commands were discarded by the flush.

Descriptors that were in the rail's descriptor FIFO or in transit when its
reset asserted are lost without being counted, so their messages stay open.
After a rail reset the host aborts, through ``ABORT_KEY``, every message
that it sent on that rail and that has not completed. The rail raises
``desc_ready`` again only after its flush has been counted at the banks.

Rail partition ports
--------------------

The partition ``rmu_rail`` has the rail's ports without the ``rail<r>_``
prefix (``desc_*``, ``place_*``, ``rx_clk``, ``rx_rst_n``), with ``core_clk``,
``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]`` and
``scan_out[1:0]`` on its south edge, and these on its north edge, all on
``core_clk``. Every one of them is registered inside the partition next to
its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``lkp_valid``, ``lkp_data``
     - out
     - 1, 84
     - lookup, at most one a cycle
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 15
     - response, 7 cycles after the lookup left
   * - ``rel_valid``, ``rel_data``
     - in
     - 1, 11
     - release of a message key, sent to every rail
   * - ``cfg_seq_check_en``, ``cfg_stat_clear``
     - in
     - 1, 1
     - static settings from the configuration unit
   * - ``flush_hold``
     - in
     - 1
     - while high, a flush that began with an rx reset does not end, so
       ``desc_ready`` stays low. The top's completion output holds it high
       while a record that stood in its output register at a rail reset
       waits to be taken
   * - ``stat_descriptors``, ``stat_seq_errors``, ``stat_drops``
     - out
     - 32, 16, 16
     - counters

.. list-table:: Lookup (``lkp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 83:82
     - ``kind``
     - 0 ``FRAG``, 1 ``DROP``, 2 ``TAINT``, 3 ``REPLAY``
   * - 81:79
     - ``id``
     - in-flight entry, returned in the response
   * - 78:76
     - ``bank``
     - ``key[2:0] ^ key[5:3] ^ key[8:6]``
   * - 75:69
     - ``row``
     - ``key[9:3]``
   * - 68:63
     - ``frag_idx``
     - from the descriptor
   * - 62:57
     - ``frag_last``
     - from the descriptor
   * - 56
     - ``ordered``
     - match field
   * - 55:48
     - ``peer``
     - match field
   * - 47:32
     - ``msg_seq``
     - match field
   * - 31:0
     - ``tag``
     - match field

Every kind carries its ``id``. The other fields depend on the kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Fields
   * - ``FRAG``
     - every field, from the descriptor
   * - ``DROP`` of a fragment still in flight
     - every field of the fragment's lookup, so the ``DROP`` of a header
       carries its match fields
   * - ``DROP`` of a hold-buffer entry
     - ``bank``, ``row``, ``frag_idx`` and ``frag_last``, with the match
       fields zero
   * - ``TAINT``
     - ``bank``, with ``row`` and every other field zero
   * - ``REPLAY``
     - ``bank``, ``row``, ``frag_idx`` and ``frag_last``. A replay from the
       hold buffer has its match fields zero. The bank never takes a replay
       for a header, so it reads no match fields from it

.. list-table:: Response (``rsp_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:12
     - ``id``
     - the lookup's ``id``
   * - 11:10
     - ``outcome``
     - 0 ``placed``, 1 ``held``, 2 ``retry``, 3 ``discard``
   * - 9:0
     - ``recv_id``
     - the message's receive, used by a ``placed`` response

.. list-table:: Release (``rel_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10
     - ``flush``
     - 1 discards the held copies of the key (an abort), 0 replays them
   * - 9:0
     - ``msg_key``
     - the released message
