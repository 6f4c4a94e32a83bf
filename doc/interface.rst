Cuitzeo-RSC interface
=====================

This document specifies everything that can be seen at the ports and
registers of ``rsc_top`` and of its partition ``rsc_port``. The testbench and
the reference model are written from it. Bit 0 is the least significant bit
of every field, and byte 0 of a beat is ``tdata[7:0]``.

Clocks and resets
-----------------

=============== ======================================================== ==========================
Port            Meaning                                                  Domain
=============== ======================================================== ==========================
``clk``         core clock, 943 ps in functional mode, 10 ns in shift    every core register, SRAMs
``rst_n``       core reset, asynchronous input, active low               synchronised into ``clk``
``ring_clk``    ring clock, 10 ns, asynchronous to ``clk``               ring nodes
``ring_rst_n``  ring reset, asynchronous input, active low               synchronised into ``ring_clk``
``scan_en``     scan shift enable                                        both
``test_mode``   forces every clock gate open                             both
=============== ======================================================== ==========================

Each reset is synchronised at the top by a two-stage synchroniser in its own
domain and is then used as a synchronous reset. Inside a partition the core
reset passes a further two-stage pipeline. Either domain can be reset while
the other runs.

A core reset must be held for at least 4 ``clk`` cycles and a ring reset for
at least 4 ``ring_clk`` cycles, with the clock running.

Receive port (``rx0_*`` to ``rx3_*``)
-------------------------------------

Each receive port is an AXI4-Stream slave carrying Ethernet frames without
preamble and FCS, 32 bytes per beat.

=============== ===== ===== ===========================================================
Port            Width Dir   Meaning
=============== ===== ===== ===========================================================
``rxN_tdata``   256   in    frame bytes, byte 0 in bits 7:0
``rxN_tkeep``   32    in    byte enables; all ones except on the last beat, where the
                            valid bytes are contiguous from byte 0
``rxN_tuser``   2     in    bit 0: MAC error (read on the last beat only);
                            bit 1: start of frame (set on the first beat of every frame)
``rxN_tlast``   1     in    last beat of the frame
``rxN_tvalid``  1     in    beat valid
``rxN_tready``  1     out   beat accepted when both are high
=============== ===== ===== ===========================================================

Outside a frame, a beat with ``tuser[1]`` set starts a new frame. After a
core reset the port discards beats until it sees a beat with ``tuser[1]`` set,
so the rest of a frame that was cut by the reset is dropped and never reaches
the host. A beat without ``tuser[1]`` that arrives outside a frame (after
``tlast``) is also discarded. A beat with ``tuser[1]`` set inside a frame is
taken as part of that frame, and the frame is then marked bad at its end.

``rxN_tready`` is low while the core is in reset, during the context clear
walk (256 cycles) and the free-list build (2048 cycles) that follow it, and when the delay line is
nearly full. It comes from a register.

Each port accepts one beat per cycle without back-pressure while frames come
no faster than the 200GbE line rate and eligible packets at most one every 11
cycles, as long as the host-write and completion streams accept a beat per
cycle. The line rate adds 24 bytes of FCS, preamble and gap to each frame (a
62-byte frame takes 86 bytes of line time, 3.6 cycles). Eligible packets
closer together than one per 10 cycles wait, and ``rxN_tready`` then falls.

Host-write streams (``hw0_*``, ``hw1_*``)
-----------------------------------------

Host-write stream 0 serves ports 0 and 1, stream 1 serves ports 2 and 3.
Each 512-bit beat holds two 256-bit lanes. Lane 0 is ``tdata[255:0]``,
``tkeep[31:0]`` and ``tuser[63:0]``; lane 1 is the upper half of each. A lane
carries one beat of either port of the pair, with its own descriptor. A lane
whose descriptor has ``valid`` clear carries nothing and has ``tkeep`` zero.
When lane 1 is used, lane 0 is used too. When both lanes carry beats of one
port, lane 0 holds the earlier beat.

=============== ===== ===== ===========================================================
Port            Width Dir   Meaning
=============== ===== ===== ===========================================================
``hwN_tdata``   512   out   two lanes of frame bytes
``hwN_tkeep``   64    out   byte enables of both lanes
``hwN_tuser``   128   out   two lane descriptors
``hwN_tvalid``  1     out   beat valid
``hwN_tready``  1     in    beat accepted when both are high
=============== ===== ===== ===========================================================

Lane descriptor
~~~~~~~~~~~~~~~

======= ============= =====================================================================
Bits    Field         Meaning
======= ============= =====================================================================
0       ``valid``     the lane carries a beat
2:1     ``port``      receive port, 0 to 3
3       ``first``     first beat of a frame
4       ``last``      last beat of a frame
5       ``pass``      the frame holds no slot
6       ``bad``       on the last beat: the frame was cut, had a MAC error or held a
                      start-of-frame beat after its first
12:7    ``bytes``     valid bytes in the lane, 1 to 32
21:13   ``beat``      beat index within the frame, counting from 0, modulo 512
32:22   ``slot``      host slot of a batched frame (0 for a passing frame)
43:33   ``prev``      on the first beat of a batched frame: the previous newest slot of
                      its batch, or its own slot when it opened the batch; else 0
57:44   ``seq``       on the first beat: the port's sequence number of the frame; else 0
63:58                 zero
======= ============= =====================================================================

A batched frame is written by the host at byte address ``slot * 2048 +
beat * 32`` of the pair's host buffer. A passing frame goes to the host's
ordinary receive path. Every frame, batched or passing, gets the next
per-port sequence number, modulo 16384, in the order that the port sends
frames to the host. The first frame after a core reset has sequence number 0.

Completion streams (``cpl0_*``, ``cpl1_*``)
-------------------------------------------

=============== ===== ===== ===========================================================
Port            Width Dir   Meaning
=============== ===== ===== ===========================================================
``cplN_tdata``  64    out   one completion
``cplN_tvalid`` 1     out   completion valid
``cplN_tready`` 1     in    completion accepted when both are high
=============== ===== ===== ===========================================================

One completion is written for every batch that closes. It is placed on the
completion stream only after the last beat of the batch's last frame has been
accepted on the host-write stream.

======= ============= =====================================================================
Bits    Field         Meaning
======= ============= =====================================================================
1:0     ``port``      receive port, 0 to 3
9:2     ``flow``      context index of the flow
20:10   ``newest``    newest slot of the batch
31:21   ``oldest``    oldest slot of the batch
35:32   ``count``     segments in the batch, 1 to 15
46:36   ``seglen``    segment length in bytes (the QUIC packet length)
49:47   ``reason``    why the batch closed (table below)
63:50   ``seq``       the sequence number of the first frame decided after the close (a
                      packet that closes a batch counts before its own close). Every
                      frame of this port with a lower sequence number was sent before
                      the completion.
======= ============= =====================================================================

====== =========== ==================================================================
Reason Name        Cause
====== =========== ==================================================================
0      mismatch    a QUIC packet of the flow that did not join
1      full        the batch reached 15 segments
2      aged        the sweeper found the batch idle
3      install     a flow install or removal at the index
4      error       a frame of the batch was cut or had a MAC error
5      no_slot     an eligible packet of the flow found no slot to join with
====== =========== ==================================================================

Slot release streams (``rel0_*``, ``rel1_*``)
---------------------------------------------

=============== ===== ===== ===========================================================
Port            Width Dir   Meaning
=============== ===== ===== ===========================================================
``relN_tdata``  22    in    bits 10:0 oldest slot, bits 21:11 newest slot of one batch
``relN_tvalid`` 1     in    release valid
``relN_tready`` 1     out   release accepted when both are high
=============== ===== ===== ===========================================================

The host returns the slots of one completed batch by sending its newest and
oldest slot, exactly as the completion gave them. The host owns a batch's
slots from its completion until it has released them. It must release each
completed batch exactly once and must not release anything else.

After a core reset the link units hold every slot of their pair on the free
list, and a release from before the reset would corrupt it. Each link unit
therefore accepts and discards releases, and supplies no slots, until the host
sets the pair's bit in the top register ``SLOT_ENABLE``, which tells the link
unit that the host has dropped all slots it held before the reset and will
send no release for them. ``relN_tready`` is low during the reset and the
free-list build. Because an AXI4-Stream transfer cannot be withdrawn, the host
must not set ``SLOT_ENABLE`` while a release that it offered before the reset
is still waiting on ``relN_*``.

Configuration ring (``ring_in_*``, ``ring_out_*``)
--------------------------------------------------

=================== ===== ===== ======================================================
Port                Width Dir   Meaning
=================== ===== ===== ======================================================
``ring_in_valid``   1     in    a request word is offered
``ring_in_data``    48    in    request word
``ring_in_ready``   1     out   request accepted when both are high
``ring_out_valid``  1     out   a response word, for one ``ring_clk`` cycle
``ring_out_data``   48    out   response word
=================== ===== ===== ======================================================

All ring ports are timed to ``ring_clk``. The host sends one request at a time.
``ring_in_ready`` is low during a ring reset, until every ring node has left
reset, and from the cycle a request is accepted until its response has been
sent on ``ring_out_*``. So a request can never be lost, and every accepted
request gets exactly one response. The response leaves within 200
``ring_clk`` cycles.

Ring word
~~~~~~~~~

======= =========== =======================================================================
Bits    Field       Meaning
======= =========== =======================================================================
31:0    ``data``    write data, or read data in a response
41:32   ``addr``    register address
44:42   ``node``    in a request: hops to the target (0 the top, 1 to 4 partitions 0 to 3)
45      ``write``   1 write, 0 read
47:46   ``kind``    1 request, 2 response, 3 error response
======= =========== =======================================================================

The word passes the top's node, then partitions 0 to 3, and returns through
the top to ``ring_out_*``. Each node takes a request whose ``node`` field is
0 and forwards any other request with ``node`` decreased by 1. The node that
takes a request replaces it with its response: ``kind`` 2 or 3, ``write``,
``node`` and ``addr`` as in the request, ``data`` the read data (a write's
response echoes the written data). A request that comes back to the top
unanswered leaves as an error response.

A response to a request that a node took carries ``node`` 0. A request that
comes back unanswered leaves with ``node`` decreased by 5, and every error
response echoes the request's ``data``. A read of the write-only ``INSTALL``
register returns 0.

``ring_in_ready`` comes from a register, so it falls in the third ``ring_clk``
cycle after ``ring_rst_n`` is asserted. A word accepted before it falls is in
flight when the reset takes effect and is dropped without a response.

An error response is given for an address that the node does not have, and
for any register marked *core* in the tables below while the core is in
reset or has not finished its clear walk and free-list build
(``STATUS.ready`` clear). An ``INSTALL`` write is also answered with an error
response while the partition still holds an earlier install that has not
taken effect (see Ordering). An error response means that the request had no
effect. A write to a read-only register is ignored and
answered normally. Bits above a register's fields are ignored on write and
read as 0.

A ring reset alone drops the word in flight. An access that had already
crossed into the core completes there and its result is discarded. A core
reset alone ends any core access in flight with an error response, and drops
an install that has been answered but has not taken effect.

Top registers (``node`` 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

====== =============== ====== ====== ===================================================
Addr   Name            Access Domain Fields
====== =============== ====== ====== ===================================================
0x000  ``STATUS``      RO     ring   bit 0 ``ready``: the core is out of reset and both
                                     free lists are built; bits 2:1 ``live``: the
                                     ``SLOT_ENABLE`` bit of pair 0, 1 is set and its
                                     free list is built; bits 4:3 ``empty``: the free
                                     list of pair 0, 1 is empty
0x001  ``SLOT_ENABLE`` RW     core   bits 1:0, one per pair; a write of 1 to a bit starts
                                     slot supply and release handling of that pair; a
                                     write of 0 has no effect; cleared by a core reset
0x002  ``POP0``        RO     core   slots that pair 0 has pushed into the partitions'
                                     slot queues since the core reset, modulo 2^32
0x003  ``POP1``        RO     core   slots handed out by pair 1, modulo 2^32
0x004  ``CPL0``        RO     core   completions sent on stream 0, modulo 2^32
0x005  ``CPL1``        RO     core   completions sent on stream 1, modulo 2^32
====== =============== ====== ====== ===================================================

Partition registers (``node`` 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================= ====== ====== ===================================================
Addr   Name              Access Domain Fields
====== ================= ====== ====== ===================================================
0x000  ``STATUS``        RO     ring   bit 0 ``ready``: the core is out of reset and the
                                       clear walk and the free-list build are done
0x001  ``UDP_PORT``      RW     core   bits 15:0: QUIC destination port, reset 443
0x002  ``SWEEP``         RW     core   bits 15:0: cycles between sweeper visits, reset
                                       16; 0 stops the sweeper
0x004  ``INST_CID0``     RW     ring   connection ID bytes 0 to 3 (byte 0 in bits 7:0)
0x005  ``INST_CID1``     RW     ring   connection ID bytes 4 to 7
0x006  ``INST_KEY0``     RW     ring   header-protection key bytes 0 to 3
0x007  ``INST_KEY1``     RW     ring   key bytes 4 to 7
0x008  ``INST_KEY2``     RW     ring   key bytes 8 to 11
0x009  ``INST_KEY3``     RW     ring   key bytes 12 to 15
0x00A  ``INSTALL``       WO     core   bits 7:0 flow index; bit 8 ``remove``; a write
                                       installs the staged flow at the index, or removes
                                       the flow there when ``remove`` is set; answered
                                       once the core has taken it over
0x010  ``FRAMES``        RO     core   frames accepted, modulo 2^32
0x011  ``ELIGIBLE``      RO     core   eligible packets decided, modulo 2^32
0x012  ``JOINED``        RO     core   eligible packets that took a slot, modulo 2^32
0x013  ``BAD``           RO     core   frames marked bad, modulo 2^32
====== ================= ====== ====== ===================================================

Key byte ``i`` is AES key byte ``i`` in the order of the AES standard
(FIPS-197, section 3), and connection ID byte ``i`` is the ``i``-th byte of the
ID as it appears on the wire. The counters and ``SWEEP`` and ``UDP_PORT`` are
reset by a core reset. The staging registers are reset by a ring reset.

Packets
-------

Parsing
~~~~~~~

The parser reads the first three beats of a frame (bytes 0 to 95). Offsets
below are in bytes from the start of the frame.

* Ethernet type at 12. Type 0x8100 means one VLAN tag, and the real type is
  at 16. The IP header starts at ``L3`` = 14 or 18.
* IPv4 (type 0x0800): version 4 and header length 5 (no options), fragment
  offset 0 and MF clear, protocol 17. The UDP header starts at ``L3`` + 20.
  The frame length is ``L3`` + total length.
* IPv6 (type 0x86DD): version 6, next header 17. The UDP header starts at
  ``L3`` + 40. The frame length is ``L3`` + 40 + payload length.
* UDP destination port equal to ``UDP_PORT``.
* QUIC short header at ``U`` = UDP start + 8: form bit (0x80) clear and
  fixed bit (0x40) set in the first byte. The connection ID is bytes
  ``U`` + 1 to ``U`` + 8, the packet number starts at ``U`` + 9, and the
  header-protection sample is bytes ``U`` + 13 to ``U`` + 28.

A frame that meets all of these is a *QUIC packet*. Every other frame passes
through untouched and never looks up a context. A QUIC packet is *eligible*
when also its frame length is 256 to 2048 bytes and its UDP length is 29 to
2055. Its *packet length* is the UDP length minus 8. A QUIC packet whose frame
ends before byte ``U`` + 28 is a QUIC packet that is not eligible, and its
connection ID bytes beyond ``tlast`` read as zero.

Flow index
~~~~~~~~~~

The connection ID bytes ``c0`` to ``c7`` fold into the flow index
``c0 ^ rotl(c1,1) ^ rotl(c2,2) ^ ... ^ rotl(c7,7)``, where ``rotl`` rotates a
byte left.

Header protection
~~~~~~~~~~~~~~~~~

The mask is ``AES-128(key, sample)``, bytes ``m0`` to ``m4``. The true first
byte is ``b0 ^ (m0 & 0x1f)``, its bits 1:0 give the packet-number length
``n`` = 1 to 4, and packet-number byte ``i`` is the wire byte ``U`` + 9 +
``i`` XOR ``m(1+i)``. The packet number ``pn`` is those ``n`` bytes, most
significant first.

Decision
~~~~~~~~

Every QUIC packet is decided against the context at its flow index, in
arrival order. The state word (below) holds whether a flow is installed, and
whether a batch is open (count above 0).

================================================ =================================================
Condition, first that holds                      Outcome
================================================ =================================================
flow not installed, or connection ID differs     pass; context unchanged
not eligible                                     pass; an open batch closes (mismatch)
eligible, no open batch, slot available          opens a batch with this packet as its only segment
eligible, no open batch, no slot                 pass; context unchanged
eligible, open batch, packet number is the next  joins; closes (full) if it is the 15th segment
expected and packet length equals segment
length, slot available
eligible, open batch, joins but no slot          pass; the batch closes (no_slot)
eligible, open batch, otherwise                  pass; the batch closes (mismatch)
================================================ =================================================

The packet number is compared on its low ``min(8n, 24)`` bits with the same
bits of the expected number. Joining advances the expected number by 1, and
opening sets it to the low 24 bits of ``pn`` plus 1. A joining or opening
packet resets the batch's age. A packet that passes carries no slot and does
not change the age.

A slot is available when the partition's slot queue holds one and the
partition can pass the segment's link event to the top. The slot of a
joining or opening packet becomes the batch's newest slot, and the previous
newest slot goes in the packet's lane descriptor as ``prev``.

Batch closes by other causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sweeper: while any batch of the partition is open, the sweeper visits the
  next flow index in turn, at most once every ``SWEEP`` cycles and never more
  often than every other cycle. A new ``SWEEP`` value applies at once, also to
  the interval in progress. A visit waits while packets, installs or error
  closes take the decision stage. A visit to an installed flow with an open
  batch raises its age by one, and a visit that finds the age at 3 closes the
  batch (aged) instead. So a batch that sees no joining packet closes after 3
  to 4 full sweeps of 256 visits, which is never sooner than
  ``3 * 256 * max(SWEEP, 2)`` cycles after its last segment.
* Install or remove: closes any open batch at the index (install), then
  writes the connection ID and key and a fresh state word (installed, no
  batch), or clears the state word (remove).
* Error: a batched frame whose last beat reports a MAC error, that ends
  before its frame length, that runs on past its frame length, or that holds
  a start-of-frame beat after its first, is cut and marked bad (below), and the batch that holds it closes (error), unless that
  batch has already closed.

Ordering
~~~~~~~~

Packets, sweeper visits, installs and error closes are decided one at a time
in one order, and each sees the state that the ones before it left. A packet
is ordered by its arrival. An install is ordered at the cycle it is taken
from the ring node, so a packet that arrived before the install is decided
against the old flow, with the old connection ID and key, and may still join
the old batch before the install closes it. A packet that arrives later is
decided against the new flow. The response to the ``INSTALL`` write leaves once
the install has been taken, so every packet sent after the response is
decided against the new flow. The install itself takes effect when the
packets that arrived before it have been decided, which can wait for as long
as the receive port or the host-write and completion streams stall. Until
then the partition holds it, and a further ``INSTALL`` write to that
partition is answered with an error response. A sweeper visit and a packet of the same flow
are ordered by whichever reaches the decision stage first, and both orders are
allowed. Frames leave each port in arrival order.

Egress
~~~~~~

Each frame leaves in full, beat for beat as received, with the descriptor
above, except:

* A batched frame that runs past its frame length is cut at the beat that
  holds its last byte by frame length, which goes out with ``last`` and
  ``bad`` and with its bytes as received (its ``bytes`` field is not trimmed),
  and its remaining beats are dropped. A batched frame is never
  longer than 64 beats.
* A batched frame that ends early, or with the MAC error bit, goes out as
  received with ``bad`` on its last beat.
* A passing frame runs to its own ``tlast`` at any length. It is marked
  ``bad`` on its last beat when its MAC error bit is set or it holds a
  start-of-frame beat after its first, and it raises no close.

Context layout
--------------

The four 256x64 context SRAMs of a partition hold, at each flow index: the
connection ID (byte 0 in bits 7:0), the key bytes 0 to 7, the key bytes 8 to
15, and the state word.

======= ============ ================================================================
Bits    Field        Meaning
======= ============ ================================================================
0       ``valid``    a flow is installed
2:1     ``age``      sweeper visits since the last joining packet
6:3     ``count``    segments in the open batch, 0 when none is open
17:7    ``seglen``   segment length of the open batch
28:18   ``newest``   newest slot of the open batch
39:29   ``oldest``   oldest slot of the open batch
63:40   ``expect``   low 24 bits of the next expected packet number
======= ============ ================================================================

Link entry layout
-----------------

Each link SRAM holds 2048 entries of 39 bits, one per slot of its pair.

======= ============ ================================================================
Bits    Field        Meaning
======= ============ ================================================================
10:0    ``next``     next slot: the older segment of a batch, or the next free slot
27:11   ``pn``       low 17 bits of the segment's packet number
38:28   ``length``   segment length
======= ============ ================================================================

Slot life cycle
---------------

A slot is in exactly one of these places: the pair's free list, the slot
queue of one partition of the pair, an open batch (from the decision that took
it), a closed batch awaiting or past its completion and owned by the host, and
back to the free list by the host's release. The link unit pops free slots and
pushes them into the partitions' slot queues (8 slots each), alternating
between the two partitions when both have room. A core reset returns every
slot to the free list.

Where two requests meet
-----------------------

========================================== ==================================================
Case                                       Outcome
========================================== ==================================================
Two packets of one flow decided in         The second sees the first's result (forwarded if
consecutive decision slots                 its write-back has not landed).
Install and packet of the same flow        Ordered as above: a packet that arrived first is
                                           decided against the old flow.
Sweeper visit and packet of one flow       Either order; each sees the other's result.
Error close and a later batch of the flow  The error close acts only on the batch that holds
                                           the bad frame; a newer batch is left open.
Release and pop in the same cycle          Order is free; every slot is handed out once.
Completion FIFO full                       The partition's egress stalls, then its delay line
                                           fills and ``rx_tready`` falls. Nothing is lost.
Slot queue empty                           Eligible packets pass as in the decision table.
Release to a pair before ``SLOT_ENABLE``   Accepted and discarded.
========================================== ==================================================

Partition ports (``rsc_port``)
------------------------------

Every partition port is registered inside the partition. The partition has no
parameters, so its four copies are identical.

==================== ===== ===== ===================================================
Port                 Width Dir   Meaning
==================== ===== ===== ===================================================
``clk``              1     in    core clock, ungated
``rst_n``            1     in    core reset, synchronous, from the top's synchroniser
``ring_clk``         1     in    ring clock
``ring_rst_n``       1     in    ring reset, synchronous, from the top's synchroniser
``rx_*``             293   mixed receive port as above, without the port index
``pay_tdata``        256   out   frame beat to the top
``pay_tkeep``        32    out   byte enables
``pay_tuser``        64    out   lane descriptor with ``port`` 0
``pay_tvalid``       1     out
``pay_tready``       1     in
``evt_link_valid``   1     out   link event: a segment took a slot
``evt_link_data``    50    out   bits 10:0 slot, 21:11 prev, 38:22 pn, 49:39 length
``evt_link_ready``   1     in
``evt_close_valid``  1     out   close event, sent after the batch's last beat was
                                 accepted on ``pay_*``
``evt_close_data``   64    out   completion word with ``port`` 0
``evt_close_ready``  1     in
``slot_valid``       1     in    a free slot from the link unit
``slot_data``        11    in
``slot_ready``       1     out   the slot queue has room
``slot_built``       1     in    the pair's free list is built; ``rx_tready`` stays
                                 low until it is set
``ring_in_valid``    1     in    ring word from the previous node
``ring_in_data``     48    in
``ring_out_valid``   1     out   ring word to the next node
``ring_out_data``    48    out
``scan_en``          1     in
``test_mode``        1     in
``scan_in``          5     in    four ``clk`` chains, then one ``ring_clk`` chain
``scan_out``         5     out
==================== ===== ===== ===================================================

The top's scan ports ``scan_in`` and ``scan_out`` are 23 bits wide: bits 4:0
serve partition 0, bits 9:5 partition 1, bits 14:10 partition 2, bits 19:15
partition 3, and bits 22:20 the top's own two ``clk`` chains and one
``ring_clk`` chain.

A link event must be written into the link SRAM before the close event of its
batch. The partition sends link events in decision order, and the top takes
every link event before any later close event of the same partition.
