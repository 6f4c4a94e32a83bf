Cuitzeo-RSC design plan
=======================

Cuitzeo-RSC gathers the short-header QUIC packets of a flow into batches of up
to 15 segments, so that the host handles one completion per batch instead of
one per packet. It serves the four 200GbE ports of the NIC. Each port has its
own partition, ``rsc_port``, which is hardened once and placed four times. The
top, ``rsc_top``, holds what the ports share: the slot lists, the completion
FIFOs, the host-write merge and the head of the configuration ring. The kit is
ASAP7, and the core clock ``clk`` runs at 1.06 GHz (943 ps) at the SS corner
(0.63 V, 100 C).

Everything that can be seen at the ports and registers is specified in the
Cuitzeo-RSC interface, which also holds the decision table, the field layouts
and the outcome wherever two requests meet. This plan describes how the design
meets that contract and why it is sized as it is.

Design overview
---------------

A frame enters a partition on its receive stream at one 32-byte beat per
cycle. Every beat goes straight into a delay line, while the parser picks the
headers out of the first three beats. A QUIC packet looks up its flow context
by a hash of its connection ID, an eligible packet has its header protection
removed by the AES mask unit, and the decision stage then compares the packet
number and length with the flow's state word. A packet that joins or opens a
batch takes a host slot there. When the decision is known, the frame leaves the
delay line towards the top with a lane descriptor that names its slot and the
previous slot of its batch. A partition accepts its port's frames at line
rate without back-pressure, as long as the host-write and completion streams
keep up.

The top threads each batch's segments and the free slots through one link SRAM
per port pair, writes one completion per closed batch into the pair's
completion FIFO, and merges the payload of the two ports of a pair onto one
512-bit host-write stream. The host returns a batch's slots on the pair's
release stream once it has consumed them.

====== ==================== ==================== ================================================
Level  Unit                 Module               Holds
====== ==================== ==================== ================================================
port   receive and parse    ``rsc_rx``           ``rx_tready`` register, start-of-frame hunt,
                                                 header fields, header queue (2)
port   frame queue          ``rsc_frame_queue``  32 frames in flight, with their decisions
port   delay line           ``rsc_delay_line``   four 64x64 two-port SRAMs, 64 beats
port   context pipeline     ``rsc_ctx``          issue, three lookup SRAMs, decision stage with
                                                 the state SRAM, sweeper, slot queue (8), link
                                                 event FIFO (4), op-close FIFO (16)
port   mask unit            ``rsc_mask``         AES-128 round slices and key schedule
port   egress               ``rsc_egress``       descriptors, sequence numbers, frame checks,
                                                 close events
port   ring node            ``rsc_port_ring``    partition registers, install staging, crossing
                                                 into ``clk``
top    pair (x2)            ``rsc_pair``         one link unit, completion FIFO and merge
top    link unit            ``rsc_link``         one 2048x39 SRAM, free list, slot supply
top    completion FIFO      ``rsc_cpl_fifo``     one 256x64 SRAM with flop buffers
top    host-write merge     ``rsc_merge``        two 256-bit lanes per 512-bit beat
top    ring node            ``rsc_top_ring``     top registers, ``ring_in_ready``
top    reset synchronisers  ``rsc_sync``         one per clock domain
====== ==================== ==================== ================================================

This gives 8 SRAMs per partition and 4 at the top, 36 in all. The estimates are
23,000 cells per partition and 15,000 at the top, 107,000 placed cells in all.

Partition
---------

Receive and parse
~~~~~~~~~~~~~~~~~

``rx_tready`` comes from a register on the ungated clock beside the south
edge. It falls when the delay line has 4 or fewer free beats, when the frame
queue has 2 or fewer free entries, while the core is in reset or runs its
clear walk, and until the pair's free list is built (``slot_built`` high). After a core reset the port
drops beats until one carries ``tuser[1]``.

Each accepted first beat allocates a frame queue entry. The parser registers
the fields it needs from beats 0 to 2, because the worst-case header (VLAN,
IPv6, UDP) ends with the last sample byte at byte 94, inside beat 2. A second
stage checks the QUIC and eligibility rules of the interface, folds the
connection ID into the flow index and writes the header into a two-entry header
queue. Frames that are not QUIC packets are marked decided in the frame queue
at once and never reach the context pipeline. At ``tlast`` the frame queue
entry records the beat count, the bytes of the last beat and the MAC error
bit.

Context pipeline
~~~~~~~~~~~~~~~~

Every change to a flow's state passes through the context pipeline as an op.
There are four kinds: a QUIC packet header, a sweeper visit, a flow install or
removal from the ring, and an error close from egress. Ops are issued one at a
time and reach the decision stage a fixed number of cycles later, so decisions
come out in issue order. Eligible packets travel through the mask unit, and
every other op through a matching delay of tags.

The issue stage takes at most one op per cycle and never issues in two
consecutive cycles. Its priority is install, then error close, then packet
header, then sweeper visit. An eligible header issues only in a cycle in which
the mask unit accepts, and the ops behind it wait, so order is kept. A sweeper
visit does not issue while a header is in the issue register. A visit in the
cycle before the mask unit accepts would bar that cycle, and the mask unit
accepts only every other cycle while a packet circles it, so at ``SWEEP`` 1 or
2 the header would wait a whole mask turn and the port would take one eligible
packet per 20 cycles. A sweeper
visit, install or error close reserves an entry of the 16-entry op-close FIFO
at issue, and installs and sweeper visits leave the last entry to error
closes.

The lookup SRAMs (connection ID, key bytes 0 to 7, key bytes 8 to 15) are read
at the flow index before issue. An install writes them at its issue, so a
header issued later reads the new flow and one issued earlier has already read
the old one. In the cycle the ring node hands an install over, the issue stage
notes the frame queue's write pointer, and the install waits until the oldest
frame whose header has not issued lies at or above it. Every frame that arrived
before the hand-over is then decided first, against the old flow. From then on
headers wait for the install, also while it waits for an op-close entry, so
every frame that arrived later is decided against the new flow. This is how
the interface's rule that an install is ordered when it is taken from the ring
node is met. The connection ID compare is made at issue and travels with the
op.

The fourth context SRAM holds the state word, and the decision stage alone
reads and writes it. A state word read at lookup time would be about 25 cycles
old at the decision, so the decision stage reads it again one cycle before it
decides. The cycle-by-cycle budget of an eligible packet, counted from the
cycle in which beat 0 is accepted, is the following.

====== =========================================================================
Cycle  Stage
====== =========================================================================
0-2    beats 0 to 2 accepted, each written into the delay line
3-4    parse (2 cycles)
5-6    lookup read at the flow index and issue (2 cycles)
7-28   mask unit (22 cycles)
29     unmask the first byte and packet number, re-read the state word
30     decide: select the state, compare, register the new state and action
31     write back the state word, unless a re-read needs the port (see below),
       and release the first beat from the delay line
====== =========================================================================

The budget from the end of the header (beat 2) to the decision is
2 + 2 + 22 + 1 + 1 = 28 cycles. An op can wait one cycle for the issue rule,
and an eligible packet one more for its phase of the mask unit, so the worst
case is 30 cycles, which is the bound that the delay line is sized for.
The RTL may take a cycle less in the lookup, but not more anywhere.

**Decision stage.** In the decision cycle the stage selects the state word
from the SRAM read or, when the previous op is at the same index and its word
is not yet written, from the write-back register. It then compares the packet
number and length, picks the outcome from the decision table, and registers the
new state word with the action (slot taken, batch closed, close word). The
index compare for the bypass is made a cycle early, since both indices are
known then, so only a 2:1 select sits in front of the comparators.

The state SRAM is single-port. A decided word is written in the next cycle
unless the op decided two cycles later re-reads in that cycle, in which case
the write waits one cycle in the write-back register. Because ops are at least
two cycles apart, the write never waits longer, and at most one word is
unwritten at any decision. The following example has op A at index 5 decided
in cycle 30 and op B at index 9 decided in cycle 32.

====== ===================== =========================== =====================
Cycle  State SRAM port       Decision stage              Write-back register
====== ===================== =========================== =====================
29     re-read index 5 (A)
30                           A decided
31     re-read index 9 (B)                               A, waiting
32     write A               B decided                   A
33     write B                                           B
====== ===================== =========================== =====================

Had B been at index 5, it would have taken A's word from the write-back
register in cycle 32. Had B been decided in cycle 33, A would have been
written in cycle 31 and B would have read it from the SRAM.

**Sweeper.** Every ``SWEEP`` cycles the sweeper asks to visit the next flow
index. The visit is the lowest-priority op and waits while a header is in the
issue register, so a long run of minimum-size QUIC frames, which takes every
issue slot, delays the sweep. A visit raises the age
of an open batch, or closes it (aged) when the age is already 3.

**Install and remove.** At its decision an install closes any open batch at
the index (reason install) and writes a fresh state word, so no slot is
lost. A remove closes the batch in the same way and clears the word.

**Slot queue.** The slot queue holds up to 8 free slots, supplied by the
link unit on ``slot_*``. A joining or opening packet takes the head of the
queue at its decision, provided the 4-entry link event FIFO has room, and its
link event (slot, previous newest slot, packet number, length) enters the FIFO
in the same cycle. The slot becomes the batch's newest slot and travels with
the frame through the frame queue.

**Clear walk.** After a core reset the issue stage writes zero into all four
context SRAMs at every index, which takes 256 cycles. No op issues until the
walk is done.

Mask unit
~~~~~~~~~

The mask unit is AES-128 (FIPS-197) with the forward cipher only, and its
S-box is built in the composite field. A round slice computes one round and its
round key in two register stages, with the inner-round register in the middle
of the S-box. With ``ROUND_SLICES`` at 1,
two packets are interleaved on the two stages. A packet takes 10 rounds of 2
cycles plus an input and an output register, 22 cycles in all, and one mask
leaves every 10 cycles. With ``ROUND_SLICES`` at 2, two slices in series carry
four packets, one mask leaves every 5 cycles and the latency stays at 22
cycles, so the rest of the pipeline does not change. The unit returns the first
5 bytes of the cipher output, which is all that header protection needs.

A packet is accepted when the stage slot it would occupy is free, and the
accept signal depends only on the unit's own state. At the stated rate of one
eligible packet every 11 cycles, packets alternate between the two phases and
never wait. The unit has its own clock gate, which is open only while a packet
is inside.

Delay line and egress
~~~~~~~~~~~~~~~~~~~~~

The delay line is four 64x64 two-port SRAMs, one 64-bit slice of the beat
each, written at one beat per cycle and read at one beat per cycle. Per-beat
side information (last beat, byte count) lives in the frame queue entry, not in
the SRAM. Egress releases the first beat of the frame at the head of the frame
queue once that frame is decided, and streams its beats onto ``pay_*`` as
``pay_tready`` allows.

Egress builds each beat's lane descriptor from the frame queue entry and
gives every frame the port's next sequence number. It checks each frame against
its frame length from the IP header when it reaches ``tlast``:

* A frame that holds a slot and runs past its frame length is cut at the beat
  with its last byte, which goes out with ``last`` and ``bad``. Its remaining
  beats are dropped.
* A frame that holds a slot and ends early, or has the MAC error bit, goes out
  as received with ``bad`` on its last beat.
* A passing frame runs to its own ``tlast`` at any length, so jumbo frames pass
  untouched. It is marked ``bad`` only for the MAC error bit or a
  start-of-frame beat after its first.

A bad frame that holds a slot owes an error close (flow index, oldest slot of
its batch) to the context pipeline. The frame completes at egress like any
other, and the error close waits in the frame's own frame queue entry, which
is kept after completion. Egress frees completed entries in order, one per
cycle, and an entry that owes an error close first moves it into a table of
four entries (``ERR_DEPTH``). A table entry stays live until the decision
stage reports it decided on ``err_done``. Waiting entries issue lowest index
first, which need not be the order in which they were written. The pipeline
decides them in issue order, so a FIFO of issued indices tells egress which
entry each ``err_done`` frees. An error close takes about 25 cycles from raise
to decision, so at the stated rate of one eligible packet per 11 cycles, even
with every batched frame bad, two to three entries are live and entries are
freed as fast as frames complete. A bad frame that closed its own batch as
the 15th segment raises no error close, because its batch is already closed.

Neither a frame's completion nor its move into the table may wait for anything
that waits for the frame. Sweeper and install closes hold op-close entries
while they wait for the frames decided before them, and an error close needs
an op-close entry to issue. If a bad frame could complete only with room in
the table, 15 aged batches behind a stalled ``hwN_tready`` and six bad frames
ahead of them would hang the port: the first error close takes the last
op-close entry, four more fill the table, and the sixth frame waits for room
that only the aged closes can free. With the error close owed in the frame
queue, frames complete, the closes behind them leave, and the table drains.
Only the freeing of frame queue entries waits for the table, and a full frame
queue merely stalls ``rx_tready``, since every close waits only for frames
that are already queued.

While an entry is live, every close whose oldest slot equals the entry's oldest
slot waits, whether it is an op close or a frame's own close. Without this hold
the batch could complete, its slots could come back through the host and the
free list, and a new batch of the same flow could open with the same oldest
slot before the error close is decided, which would then close the new batch
(see Model checks). A held close that is otherwise ready to leave has already
been decided and has ended the batch of every entry with its oldest slot. Each
such entry that has not issued yet is therefore dropped, so that it never waits
for op-close space behind the close it holds. An error close still owed in the
frame queue is dropped on the same terms, in the cycle the close leaves, and
never holds a close. An entry that has issued is never
dropped, because its decision is still on its way and would meet any new batch
that reuses the slot. The close waits for that decision instead, which always
comes, because an issued error close has its op-close entry reserved.

Close events go out on ``evt_close_*`` in decision order, a packet's own close
before the op closes that follow it. An op close (sweeper visit, install or
error close) carries as its frame queue reference the oldest frame whose
header had not issued when the op issued. That is the frame in the issue
register, else the oldest frame in the header queue or still in the parser,
else the frame queue's write pointer (the next frame to arrive). That frame
and the ones after it come after the op in decision order, so egress sends
the op close before the reference frame's close. A close is sent only after
the last beat of each frame ahead of it has been accepted on ``pay_*``, so a
completion never overtakes its data.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

================== ======================= ===========================================================
Path               Signals                 Use
================== ======================= ===========================================================
rx to ctx          ``hdr_*``               one QUIC header (frame tag, eligible, connection ID, sample,
                                           protected first byte, packet-number bytes, packet length)
ctx to frame queue ``dec_*``               one decision per QUIC header, no back-pressure (tag,
                                           batched, slot, previous slot, flow, oldest slot, close)
egress to ctx      ``err_*``               error close (flow, oldest slot), valid and ready
ctx to egress      ``err_done``            the oldest issued error close has been decided
ctx to egress      ``opc_*``               op closes in decision order, each with the oldest frame
                                           whose header had not issued at the op's issue
ring node to ctx   ``inst_*``, ``cfg_*``   install or remove, ``SWEEP`` (``UDP_PORT`` goes to rx)
ctx to top         ``evt_link_*``          link events in decision order
egress to top      ``evt_close_*``         close events
top to ctx         ``slot_*``              slot supply and ``slot_built``
================== ======================= ===========================================================

Top
---

Link unit
~~~~~~~~~

Each pair has one link unit with one 2048x39 single-port SRAM. Slot ``s`` is
both entry ``s`` of the SRAM and the 2 KB slot ``s`` of the pair's host
buffer. An entry holds a next pointer, the low 17 bits of the packet number and
the length. A batch's segments form a list from newest to oldest, because each
link event writes the new slot's entry with the previous newest slot as its
next pointer. The host sees the same list through the ``prev`` field of each
first beat.

The free list is threaded through the same next pointers. The link unit keeps
its head, its tail and an empty flag. A release carries only the newest and
oldest slot of a batch and no count, so the tail, not a count, tells the link
unit when the list runs empty.

* A pop reads the head entry, and in the next cycle the head moves to that
  entry's next pointer and the slot goes to a partition. Popping the tail
  empties the list.
* A release splices the whole batch onto the head with one write, which links
  the oldest entry to the old head. The newest slot becomes the head. On an
  empty list the newest slot becomes the head and the oldest the tail, with no
  write.

A splice and a pop must not overlap, so the free-list sequencer runs one of
them at a time. A release that arrives while a pop is between its read and its
head update waits one cycle. Without this rule the pop's head update drops the
spliced batch from the list (see Model checks). Link events take the SRAM
first, alternating between the two partitions when both have one, and the
sequencer's splices and pops use the cycles they leave free. A link event
therefore never waits for the SRAM, and a release or a pop waits only while
link events are pending.

The link unit supplies a slot whenever a partition's ``slot_*`` register is
empty and that partition's slot queue has room (its registered ``slot_ready``),
so no popped slot ever waits at the top, and it alternates between the two partitions when both have room. It takes
a close event from a partition only while that partition's ``evt_link_valid``
is low, so every link event of a batch is written before its completion can
reach the host and before the host can release it.

After a core reset the link unit builds the free list by writing entry ``s``
with next pointer ``s + 1`` for every slot, which takes 2048 cycles. Until the
build is done ``slot_built`` and ``relN_tready`` are low. After the build the
unit accepts and discards releases, and supplies no slot, until the host sets
the pair's bit in ``SLOT_ENABLE``. The unit counts the slots it hands out
(``POP0``, ``POP1``), and the top ``STATUS`` register shows its empty flag and
whether it is enabled and built (``live``).

Completion FIFO
~~~~~~~~~~~~~~~

Each pair has one 256x64 single-port SRAM as a completion FIFO, with a
two-entry flop buffer on each side, so the SRAM can alternate between writes
and reads while both sides run. The top takes a close event from partition
``p`` once the payload that ``p`` sent before it has left the merge. It counts how many
of ``p``'s beats are waiting in the merge when the close event arrives and
takes the event when that many have been accepted on the host-write stream.
The top adds the port number and writes the completion. When the FIFO is full,
close events wait, the egress stalls, and the partition's delay line fills
until ``rx_tready`` falls. Nothing is lost.

Host-write merge
~~~~~~~~~~~~~~~~

The merge holds four beats per port and builds each 512-bit beat from two
256-bit lanes. When both ports of the pair have a beat, each gets one lane,
the even-numbered port lane 0. When only one port has beats, it fills
both lanes, earlier beat in lane 0. The merge can therefore send two beats per
cycle, the most that both ports can produce, and a port catches up at twice
its line rate after a stall while its neighbour is idle.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring is a chain of 48-bit word registers on ``ring_clk``. A word passes the
top's node, then partitions 0 to 3, and returns through the top to
``ring_out_*``. Each node registers the word on the way in and on the way out.
``ring_in_ready`` lets one request onto the ring at a time. It is low from the
cycle a request is accepted until its response has left on ``ring_out_*``,
during a ring reset, and until every node has left reset, so a request can
never be lost on a busy node or in reset.

``STATUS`` and the install staging registers live in the ring domain and answer
at once. Every core register is reached through a four-phase
request-acknowledge crossing (``rsc_req_ack``) with the address and data held
on the ring side. A core register answers with an error response while the
synchronised ready flag is low, which covers the core reset, the clear walk
and the free-list build. An ``INSTALL`` write is passed to the context pipeline
on ``inst_*`` and acknowledged in the same core cycle, once the ring node
holds it. It then waits in the context pipeline for its place in the decision
order, which can take as long as the receive port or egress stalls, so the
response cannot wait for it. An ``INSTALL`` that arrives while an earlier one
still waits there is answered with an error response and has no effect.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is sized from its cell and SRAM area at the starting
utilisation of 54% and an aspect ratio of 1.2:1, wider than tall.

================================= ===================================== ============
Item                              Derivation                            Area
================================= ===================================== ============
standard cells                    23,000 x 0.16 um2                     3,680 um2
context SRAMs                     4 x 16.72 x 42.0 um                   2,809 um2
delay-line SRAMs                  4 x 8.36 x 28.0 um                    936 um2
total                                                                   7,425 um2
core at 54%                       7,425 / 0.54                          13,750 um2
================================= ===================================== ============

A core of 13,750 um2 at 1.2:1 is 128.5 x 107.0 um. The floorplan step
repeats this sum on the synthesised netlist, with the flops counted as their
scan versions, and rounds the height to pairs of 0.27 um rows. The first
synthesis gave 34,101 cells instead of 23,000 (run 001), so the core came out
at 149.6 x 124.7 um and the partition outline at 151.8 x 126.9 um (runs 002
and 010). The figures below keep the planned sizes, and the run records give
the measured ones. Since run 029 the core keeps run 027's 149.688 x 124.740
um, and the pins keep run 027's positions (``pin_positions.tcl``), so that a
new partition run leaves its LEF, and the top's layout, as they were.

The four delay-line SRAMs form a 2 x 2 block against the west edge with their
pins facing east, and the four context SRAMs a 2 x 2 block against the east
edge with their pins facing west. The key SRAMs stand in the inner column of
the context block, next to the mask unit, and the connection ID and state
SRAMs in the outer column. The gap between the two columns of a block is sized
from the pin count of the inner SRAMs at half the M3 and M5 tracks. The centre,
about 57 um wide, stays free of SRAMs for the receive and payload buses. They
run south to north on M5, which is vertical in ASAP7, and M6 carries the
horizontal spread to the SRAM blocks. The parser sits near the south edge, the
egress near the north edge, and the mask unit between the centre and the
context block.

The receive stream (293 pins) is placed on the south edge and the streams to
and from the top (about 490 pins) on the north edge, both between the SRAM
blocks. At every second M5 track (0.096 um) they need about 28 um and 47 um of
edge. The ring and scan ports are placed on the west edge, clear of the delay
line, and ``clk`` and ``rst_n`` on the north edge, where the top's tree arrives.
The partition routes on M1 to M6, with its supply pins on M6.

Top
~~~

The 2048x39 link SRAMs are 20.33 x 166.6 um. They are never turned by
90 degrees, because a FinFET macro keeps its gate direction, so they set the
die height. They stand at the west and east ends, one per pair, with pins
facing inward. The partitions stand in one row along the south edge in port
order from west to east, so that each receive stream enters the die right
under its partition.

================================= ===================================================== ==========
Dimension                         Derivation                                            Size
================================= ===================================================== ==========
partition outline                 128.5 + 2 x 1.08 um margin by 107.0 + 2 x 1.08 um     130.7 x 109.2 um
die width                         2 x 1.08 + 2 x 20.33 + 4 x 130.7 + 5 x 8 um channels   about 606 um
die height                        166.6 + 2 x 1.0 um halo + 2 x 1.08 um margin          about 171 um
strip above the partitions        171 - 2.16 - 109.2 - 8 um channel                     about 52 um
================================= ===================================================== ==========

With the measured partition outline the die is 690.0 x 182.5 um (run 010).
The completion FIFOs, which stand over the junction of each pair 8 um above
the partitions, then set the height rather than the link SRAMs.

The five channels (three between partitions and one between each outer
partition and its link SRAM) are 8 um wide, within the allowed 12 um. The
strip above the partitions holds the two pairs (link unit logic, completion
FIFO SRAM, merge) and the top ring node, with the host-write, completion and
release pins of each pair on the north edge above it. Its 15,000 cells (about
2,400 um2) and two 256x64 SRAMs (1,404 um2) fill only about 14% of the strip,
which leaves room for the 512-bit buses and for the top registers that face
each partition, which stand in the strip right beside it. The ring, ring
clock, reset and scan ports are on the west edge, and ``clk`` on the north
edge. The top routes on M1 to M7 with M7
the only layer over the partitions, and M8 and M9 carry power only.

Clocking
--------

============ ===================== ========== ========== ==========================================
Clock        Source                func       shift      Domain
============ ===================== ========== ========== ==========================================
``clk``      top port, north edge  943 ps     10 ns      every core register and every SRAM
``ring_clk`` top port, west edge   10 ns      10 ns      ring nodes and their side of the crossings
============ ===================== ========== ========== ==========================================

``ring_clk`` is asynchronous to ``clk``. Single bits cross through the
two-stage synchroniser wrapper, and register accesses through the
request-acknowledge crossing with held data, so no multi-bit value is ever
sampled while it changes.

**Root gate.** Each partition has a clock gate (``ICGx1_ASAP7_75t_R``) at its
clock root. Only the two port handshakes reach its enable through logic: a
beat offered while ``rx_tready`` is high, and a slot offered while the slot
queue has room. Because the enable follows ``rx_tvalid`` in the same cycle,
the first edge after ``tvalid`` rises is never gated and no beat is lost, and
a slot offered to a sleeping partition is taken. The synchronised ring
request comes straight from its synchroniser flop. Every other wake term (the
partition's reset and its reset pipeline, the delay line, frame queue and
header queue, ops in flight, the clear walk, open batches, event FIFOs and an
install in progress) passes a flop on the ungated branch first. The gate is
clocked about 360 ps before the mean register arrival while a port term
arrives 40% of the period after it, so a long OR of every term missed setup by
119 ps after the clock tree (run 006). A registered term can only keep the gate
open one cycle longer, or pause the whole partition for one cycle after a
handshake, and a pause loses nothing because every gated register holds its
value. The ``rx_tready`` register, the wake register and the reset pipeline
sit on the ungated branch. The gate stays open through a reset and the clear
walk. A partition sleeps once its delay line is empty, nothing is in flight
and no batch is open. Open batches keep it awake until the sweeper has closed them,
between 3 and 4 sweeps (12,288 to 16,384 cycles with ``SWEEP`` at its reset
value of 16) after their last segment.

**Further gates.** The mask unit, the delay line, the merge, the link units
and the completion FIFOs have their own gates, and synthesis adds gates for
register groups of 4 or more flops that share an enable. Every partition flop
except the few on the ungated branch is behind the root gate, so well over the
required 85% of flops are gated.

**Tree balancing.** The top's tree reaches each partition's clock pin early by
the partition's own insertion delay (root gate plus partition tree, 350.6 ps
at SS as a mean over its registers). Partition and top registers therefore
see the clock at the same time, and the top registers that face a partition
can be placed right beside it. Each partition's ``clk`` pin is fed straight
from the clock port through a row of large clock buffers (about 60 um apart)
and then delayed to its target, rather than hung on the top's tree. The
``ring_clk`` pins are fed the same way from the ``ring_clk`` port, down the
middle of the channel beside each partition's west edge. On the
tree, the tree builder clocked the partitions as macros with their insertion
delay and delayed the top's registers by 450 ps to match, which brought the
top's registers to 918 ps and the partition pins to 567 ps. Every path
between the levels paid the 5% derate on both, and the receive valid inputs
missed setup by 19 ps (run 020, first tree). With the feed, the top's
registers come at about 690 ps and the partition pins at about 330 ps at
global route, and at 619 ps (SS mean) at sign-off. Where
the feed to the outer partitions is slower than the target allows, the top's
own tree is delayed at its root. The pins are balanced on placement estimates,
and routed wire moves them by up to 29 ps (run 020: ``u_port0`` and
``u_port3``, whose feeds are the longest, came 24.5 and 28.6 ps early at SS),
so the top's ECO balances them once more on extracted parasitics before its
timing repair. A pin early by more than half a delay buffer gets buffers
there. A late pin would need a faster feed, which only a new tree can give.

The tree builder balances the inputs of the clock gates, not the registers
below them, so register groups behind different gates can arrive over 100 ps
apart. After the tree, each group (the registers of one gate, or of one leaf
buffer if ungated) is delayed towards the latest group by buffers ahead of its
gate. This is done on placement estimates and again on global-route
parasitics, which keeps the port registers within the skew limit of 47 ps (5%
of the period) around the registers' mean arrival.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronised at
the top by a two-stage synchroniser in its own domain and then used as a
synchronous reset. Inside each partition the core reset passes two more flops
on the ungated clock. A core reset must be held for at least 4 ``clk`` cycles
and a ring reset for at least 4 ``ring_clk`` cycles. Either domain can be reset
while the other runs.

================ ===================================================================
Reset            Effect
================ ===================================================================
core alone       Drops all contexts, open batches, queued slots, frames in flight and
                 queued completions, and returns ``SLOT_ENABLE``, the counters,
                 ``SWEEP`` and ``UDP_PORT`` to their reset values. Then each partition runs its 256-cycle
                 clear walk and each link unit its 2048-cycle free-list build, in
                 parallel. ``rx_tready`` and ``relN_tready`` stay low until both are
                 done, and ``STATUS.ready`` rises in the ring domain after the ready
                 flag has been synchronised. A core access from the ring that was in
                 flight ends with an error response. Each receive port then drops
                 beats until a beat with ``tuser[1]``.
ring alone       Drops the ring word in flight and the install staging registers. A
                 core access that had already crossed completes in the core and its
                 result is discarded. ``ring_in_ready`` stays low until every node has
                 left reset.
================ ===================================================================

No port accepts a transfer while the logic behind it is in reset. After a core
reset the host must wait for ``STATUS.ready``, drop every slot it held before
the reset, make sure that no release offered before the reset is still waiting
on ``relN_*``, and then set ``SLOT_ENABLE``. Until then releases are taken and
discarded, and no slot is supplied. A release of slots from before the reset
would otherwise corrupt the rebuilt free list.

Power
-----

The static IR drop of 3% per rail is shared between the levels, because their
drops add. Each partition gets 1% on its own grid (M1, M2, M5 and M6, supply
pins on M6) and the top 2% from the bump map on M9 down to the partition pins.
The top's M7 straps over the partitions must stay at most about 35 um apart for
the partition share to hold. For the IR analysis the SRAMs are taken at the
project's fixed powers.

The top's bumps stand in six rows 30 um apart, VDD and VSS rows in turn, and
43.2 um apart along a row, with 16 um pads. M8 and M9 straps may be at most
2 um wide, and M9 is thin, so each pair of straps repeats every 5.4 um and a
pad lands on the three straps of its net beneath it. Each partition draws
about 28 mW, and with straps every 21.6 um the drop at its supply terminals
was 18 to 19 mV (2.6 to 2.8%, run 017).

======= ============================================ ========
Level   SRAMs                                        Power
======= ============================================ ========
port    4 x 256x64 at 2.0 mW, 4 x 64x64 at 1.5 mW    14.0 mW
top     2 x 2048x39 at 4.0 mW, 2 x 256x64 at 2.0 mW  12.0 mW
======= ============================================ ========

Standard-cell power with all ports idle must stay within 15% of the sustained
load. Once the traffic stops and the sweeper has closed the last batches, every
partition root gate and every unit gate at the top is closed. What still runs
is the top's clock tree up to the gates, the few ungated flops, the ring nodes
at 100 MHz and the leakage. The two figures come from the sustained workload
and from an idle period after it. No power run has been made yet.

Scan
----

Test is full scan with mux-D scan flops, chained per clock domain, so no chain
crosses clocks or levels. Each partition has four ``clk`` chains and one
``ring_clk`` chain, and the top has two and one, which gives the 23 chains on
the top's ``scan_in`` and ``scan_out`` ports (bits 4:0 partition 0, up to bits
19:15 partition 3, bits 22:20 the top). Chains within a domain are balanced by
the stitching step. In ``shift`` both clocks run at 100 MHz and ``test_mode``
forces every clock gate open through its test enable, so every flop shifts.

The scan ports are timed in ``shift``, with 40% of the 10 ns period on each
side. In ``func`` their setup is not timed, because ``scan_en`` is held low,
so the scan inputs reach only deselected SI pins, and the scan outputs are
read only by a tester, in shift. Their hold is timed in both modes. Timed at
the core period, the chains of the east partitions, which cross the die to
the west edge, missed output setup by 33.4 ps (run 018).

Budgets and margins
-------------------

=========================== ========================================================= =================
Budget                      Derivation                                                Margin
=========================== ========================================================= =================
header to decision          2 parse + 2 lookup + 22 mask + 1 unmask + 1 decide = 28,  0 to 2 cycles
                            plus up to 2 cycles of issue and mask waits
delay line                  64 beats, of which at most 33 are held while the oldest   31 beats, so a
                            frame waits for its decision                              27-cycle stall of
                                                                                      the top with
                                                                                      ``rx_tready`` at 4
                                                                                      free
partition rate              one eligible packet per 11 cycles against one mask per    1 cycle per packet
                            10 cycles (``ROUND_SLICES`` 1)
issue slots                 one op per 2 cycles, with one eligible packet and one     4 of 5 slots free
                            sweeper visit per 11 cycles (stated rate, ``SWEEP`` 16)
error close table           4 entries against one bad batched frame per 11 cycles,    1 entry, with 3
                            each live for about 25 cycles from raise to decision      live at most; owed
                                                                                      closes wait in the
                                                                                      frame queue
link SRAM accesses          per pair and 11 cycles: 2 pops, 2 link writes, at most    5 of 11 cycles
                            2 splices
free-list sequencer         2 pops of 2 cycles and 2 splices of 1 cycle per 11 cycles 5 of 11 cycles
slot pool                   64 open batches x 15 = 960 slots, plus 16 in the slot     1,072 slots
                            queues, of 2048
host release time           1,072 slots at 2 slots per 11 cycles per pair             about 5,900 cycles
completion FIFO             at most 2 completions per 11 cycles: 2 writes and 2 reads 7 of 11 cycles
frame queue                 32 entries against at most 32 frames of 2 beats in the    rx_tready at 2 free
                            delay line
host-write merge            2 lanes per cycle against 2 ports of 1 beat per cycle     catch-up at 2x
=========================== ========================================================= =================

The slot pool figure assumes the sustained workload's 32 flows per port, so
64 open batches per pair. The host must hand a batch back, on average, within
about 5,900 cycles (5.6 us) of its completion, or eligible packets start to
pass for lack of slots.

Partition port budgets are the project's own. Every other partition port
gets 40% of the period, because every partition port is registered inside
the partition and the facing top register stands right beside it. The
receive ports need more care, since the top gives the MAC 380 ps and the
wire from the die edge to the partition pin comes on top of that:

================= ========== ========== =====================================================
Partition port    Latest     Earliest   Reason
================= ========== ========== =====================================================
``rx_tdata``,     420 ps     -40 ps     the top's 380 ps plus about 30 ps of route from the
``rx_tkeep``,                           south edge and the clock offset at the pin (run 018)
``rx_tuser``,
``rx_tlast``
``rx_tvalid``     410 ps     -40 ps     the top's 380 ps plus the route; it also opens the
                                        root clock gate, which is clocked about 300 ps
                                        ahead of the registers, and at 380 ps that check
                                        missed by 1.4 ps in flat timing (run 021)
``rx_tready``     420 ps     0          driven from the ungated register beside the south edge
================= ========== ========== =====================================================

The earliest time is negative because the top's clock reaches the
partitions' registers later at FF than at SS, relative to its own registers.
In run 018, with the pins balanced at SS, the receive inputs missed hold at
FF by up to 27.1 ps while their setup at SS had about 10 ps to spare, so no
delay on the top's wire could serve both. With the hold margin inside the
partition, the hold buffers go where the receive paths have room, and the
top's receive wires stay bare.

Before routing, wires are estimated with a resistance and capacitance per
micron for each layer. The kit's own figures (its ``setRC.tcl``) were up to
55.5% over OpenRCX in resistance on M2 and 8.7% under it in capacitance on
M3 (run 019). The kit set-up therefore measures them at build time: it
routes a 40 x 40 um test block on the kit's tracks and rails, with straight
segments of 1 to 6 um on a share of each layer's tracks, extracts it with
the kit's RCX rules and divides by the wire length. A wire's capacitance
depends mostly on how often it has a neighbour at minimum pitch, so the
share matters. We use 0.45 on M2 and M3, falling to 0.2 on the top routing
layer, because short nets stay low. The share was chosen against run 019's
routed partition, where it puts every signal layer within 3.6% of RCX in
capacitance and 1.1% in resistance, and a block of a different density may
need it revisited. Vias keep the kit's resistance, since the RCX rules hold
none and extraction reads it back from the database.

The per-micron figures do not cover the shape of a net. On a net with 46 to
90 sinks the routed wire to the farthest sink took 33 to 77 ps where the
placement estimate gave 10 to 17 ps (run 019). Those nets feed the egress
descriptor queue's read select and the parser's entry writes, and their
post-CTS slack stood up to 150 ps above the routed one. The partition's flow
therefore limits fanout to 24, so placement buffers such nets into local
trees. On a global route of the same netlist, the placement estimate then
comes within 40 ps of the global-route estimate on 88.2% of the worst 600
endpoints (77.5% without the limit), and the tree step needs 2,941 hold
buffers instead of 6,149 (run 023).

Model checks
------------

The context pipeline and the slot life cycle are checked with two Murphi
models, ``model/murphi/ctx_pipeline.m`` and ``model/murphi/slot_life.m``,
using Rumur. ``make model`` generates both verifiers, compiles them with
``gcc -O2 -mcx16`` and runs them, and fails if either finds an error or runs
longer than five minutes. Both run with Rumur's deadlock check, which fails on
a state from which no rule leads anywhere else.

==================== ============= ============== ======== ===================================
Model                States        Rules fired    Time     Result
==================== ============= ============== ======== ===================================
``ctx_pipeline``     5,140,462     18,866,168     38 s     no error, no deadlock
``slot_life``        1,286,001     11,874,587     104 s    no error, no deadlock, liveness holds
==================== ============= ============== ======== ===================================

The times are for the machine on which the plan was written, with verifiers
built with ``--threads 4``. Most of the slot life cycle model's time goes to the
liveness proof, which runs on one thread after the search.

Context pipeline model
~~~~~~~~~~~~~~~~~~~~~~

The model steps the pipeline one clock cycle per rule. Ops are issued at most
every other cycle into a fixed-latency path, the state SRAM is a single port
that re-reads one cycle before the decision, and the decision selects between
the read and the write-back register by index, as described above. The
decision table is the interface's, reduced to the sizes below. A reference
applies every op at once in issue order, and after every decision the model
checks that the new state word and the action equal the reference's. This
also checks order, because a decision taken out of order would part from the
reference. The model further checks that every slot is in exactly one place
(free, slot queue or one open batch), that each closed batch's list runs from
its newest to its oldest slot through slots that it owns, and that every slot
queue entry is a queued slot.

The model has 2 flows hashed to 1 or 2 indices (both cases are start states),
3 slots, a slot queue of 2, a count limit of 2, an age limit of 1, packet
numbers modulo 3 and 2 segment lengths. The issue-to-decision latency is 3
cycles instead of about 25, so at most two ops are in flight. The ops between
issue and decision only read the connection ID at issue, so a longer path adds
states but no new interleaving at the decision stage. A run at latency 4 also
found no error (14,514,942 states in 114 s). The model leaves out the mask
unit's accept signal (an eligible packet may issue in any cycle the issue rule
allows), the link event FIFO (a slot is available whenever the queue holds
one), the keys, and the host (a closed batch's slots are free again at once,
which is the fastest possible reuse). An error close may name any slot.

As first written, with the write-back always in the cycle after the decision,
the model failed its one-access-per-cycle check on the state SRAM after 3,780
states. Two ops decided two cycles apart put the second op's re-read and the
first op's write-back into the same cycle of the single-port SRAM. With the
write given the port instead, it failed the data check after 8,994 states. A
packet decided two cycles after its flow's install got the word from before the
install and passed as if its flow were not installed. This is why the
write-back now waits a cycle when a re-read needs the port. The model then also
showed that at most one write-back is ever pending at a decision, so one bypass
register is enough. As a check of the model itself, removing the bypass made it
fail on the data check after 12,174 states.

Slot life cycle model
~~~~~~~~~~~~~~~~~~~~~

This model describes one pair as messages between two partitions, the link
unit and the host. A partition has a slot register, a slot queue, one flow
with its open batch, a link event FIFO and a close event register. The link
unit has the free list with its head, tail and empty flag and real next
pointers, a two-step pop, the slot supply with alternation, the completion
FIFO and the release splice. The host takes completions, holds batches and
releases them in any order. A core reset can happen in any state. It rebuilds
the free list, clears ``SLOT_ENABLE`` and marks the host's batches as stale,
while a release that the host is still offering survives it. The host may
release a stale batch until it notices the reset, then drops its stale batches
and sets ``SLOT_ENABLE``.

Each partition has an error close table and, ahead of it, error closes owed
by completed frames. A bad frame owes an error close for the open batch while
no close event waits, or for the batch whose close event waits, because a bad
frame completes after every close decided before it. An owed error close moves
into a free table entry in frame order, never holds a close event, and is
dropped when the close event with its oldest slot leaves or is the next to
leave. Waiting table entries issue in any order and carry their oldest slot
into the pipeline, which decides them in issue order and frees their entries
by index. A close event waits while any live table entry has its oldest slot,
and a waiting entry is dropped when the close event that it holds is the next
to leave.

Each message is checked on arrival against where its slot should be, so a
message that its state does not expect fails an assertion. The invariants are
that every slot is in exactly one place and that the free list runs from head
to tail through exactly the free slots. A pop that finds its slot anywhere but
on the free list fails, so no slot is handed out twice before its release. An
error close decision that finds an open batch with its oldest slot checks that
it is the batch with the bad frame, and a dropped entry checks that its batch
has closed. The liveness property is that from every state the model can reach
a state with ``SLOT_ENABLE`` set and every slot free again.

The sizes are 4 slots, slot queues of 2, a count limit of 2, link event FIFOs
of 2, a completion FIFO of 2, and per partition a table of one error close and
one owed error close, so that two error closes of a partition can still meet.
A table of two with one owed error close took 6.4 million states and did not
finish its liveness proof within ten minutes, so the model no longer has two
issued error closes in the pipeline at once. A first version, with slot queues of 1 and no
error closes, took 26 million states and 327 s. Making the host's bookkeeping
entries a symmetric type halved that, and undefining the next pointer of a
slot when it is popped, which had kept its stale value, brought it to about
150,000 states. The slot queues of 2, the error closes and the owed error closes were added
after that. The partitions and the error close entries are symmetric types as well.

With one flow per partition, the live entries of a partition always share their
oldest slot. The model leaves out the op-close FIFO and its reservations, and
the order of frames and closes at egress beyond the rule above.

The model found one fault in the plan and confirmed six rules by failing
without them. The state counts at an error, here and for the context pipeline,
are from verifiers built with ``--threads 1``, because with more threads the
count changes from run to run. ``make model-faults`` applies each change, kept
as a patch in ``model/murphi/faults/``, to a copy of its model and prints the
state count at the error.

============================ ==================================================================
Change to the model          What the model found (states to the error)
============================ ==================================================================
close event held while an    A batch closes, a bad frame of it sends an error close that issues,
error close is outstanding   and the batch completes. The host releases it at once, the spliced
removed                      slot is popped again and opens a new batch of the same flow as its
                             oldest slot, and the late error close then closes the new batch
                             (53,721). This is why egress holds the close event, a change to the
                             plan.
close event held only by     The same sequence, because the issued error close no longer holds
error closes that have not   the close event (49,233). This is why an issued entry holds the
issued                       close event until its decision.
splice allowed during a pop  A pop reads the head, a release splices a batch onto the head, and
                             the pop's head update drops the batch from the free list (1,554).
close event taken before     A close event overtakes its link event, and the late link event
earlier link events          writes the entry of a slot that has already left for the host
                             (132).
releases spliced before      A release from before the core reset is spliced onto the rebuilt
``SLOT_ENABLE``              free list, which already holds its slots (1,554).
host sets ``SLOT_ENABLE``    The stale release still offered on the stream is taken after the
with a stale release offered enable and corrupts the free list (4,746). This is a rule for the
                             host, given in the integration notes.
owed error closes kept when  A bad frame of a closing batch owes an error close, the close leaves
their batch's close leaves   and the owed error close survives, enters the table and issues. The
                             host releases the batch, its slot opens a new batch of the same flow,
                             and the error close closes it (61,037). Dropping the owed error close
                             only while the close waits is not enough.
============================ ==================================================================

Each counterexample against the design is a bench run in the test plan below
(``ctx_collide`` for the context pipeline, ``error_reuse``, ``pop_splice``
and ``slots`` for the slot life cycle). The last one in the
table is a rule for the host, which the bench's host model follows.

Test plan
---------

The self-checking testbench runs at the top with a host model that rebuilds
every batch from the host-write and completion streams alone, checks every
frame's bytes, descriptor and sequence number against the reference model, and
checks that no slot is handed out again before its release. Each run is
selected with ``+test=NAME``. Every run ends with every batch closed, every
completion checked and the counters read back over the ring. In every run each
ring response must leave within 200 ``ring_clk`` cycles of the cycle
``ring_in`` took its request, and an ``INSTALL`` answered with an error
response is written again.

=================== ======================================================================
Run                 What it covers
=================== ======================================================================
``workload``        The sustained workload: back-to-back 352-byte eligible packets on all
                    four ports across 32 flows per port, host always ready, releases a
                    fixed time after each completion. Prints ``rx_stall_cycles`` and
                    ``passed_eligible`` (both must be 0) and ``eligible_per_kcycle`` (at
                    least 90.9), and gives the activity for power.
``errors``          Frames with the MAC error bit, frames that end before or run past
                    their frame length, passing jumbo frames longer than 64 beats, and
                    every row of the decision table. Then 192 256-byte segments of 16
                    flows per port at one per 12 cycles, with the MAC error bit on
                    every segment of port 0, three in four on port 1, one in two on
                    port 2 and one in four on port 3, and ``rx_tready`` never low.
                    Last, eight open batches per port each take a bad segment that
                    ends after 3 beats, held back by both host-write streams and then
                    sent back to back, so that all four table entries are live and
                    the fifth error close waits in the frame queue. Then, with
                    ``hwN_tready`` held low, 30 batches age at ``SWEEP`` 1 behind 6
                    bad segments on port 2 (1,400 cycles), 30 at ``SWEEP`` 16 behind
                    8 on port 1 (12,000 cycles), and 32 bad 3-beat frames of 32
                    batches wait on port 3 (3,000 cycles). After each hold every
                    batch must complete within 2,000 cycles (plus two sweeps where
                    batches age) and 40 further frames must pass, with ``rx_tready``
                    never low for more than 2,000 cycles.
``install``         Flow installs and removals during traffic and over open batches.
                    Then, at ``SWEEP`` 1 on port 0, 39 installs over an open batch
                    written 0 to 12 cycles after the first beat of one of its
                    flow's segments, each of which must join the old batch. Then an
                    ``INSTALL`` on partition 3 while the MAC holds a frame's header
                    back for 3,200 cycles after its first beat.
``sweeper``         Sweeper visits colliding with packets of the same flow, and batches
                    aged out at the fastest sweep. Then, with ``hw1_tready`` held low and
                    a frame waiting at port 3's egress, 24 one-segment batches aged out
                    at ``SWEEP`` 1 and an ``INSTALL`` for a 25th flow behind their
                    closes, written again while it still waits, so that it is refused
                    and then taken.
``stalls``          Host-write stalls while same-flow packets arrive, then a stalled
                    completion stream until the completion FIFO fills and ``rx_tready``
                    falls.
``slots``           Slot exhaustion with the host holding every batch, late release, and
                    a core reset while the host holds batches and offers releases.
``core_reset``      A core reset alone in mid-frame and mid-traffic, a ring access in
                    flight across it, an install in the first ring cycle after it, and
                    frames from the first cycle ``rx_tready`` rises.
``ring_reset``      A ring reset alone in mid-traffic, a request offered during it and
                    taken in the first ready cycle, a request offered while the one ahead
                    of it waits for its response, and the register map with its error
                    responses.
``sleep``           A single frame after a long sleep, a core reset while asleep, and
                    slot supply to sleeping partitions.
``ctx_collide``     Ops at different flow indices decided two cycles apart, among them a
                    packet of an installed flow right after a sweeper visit or a
                    minimum-size QUIC frame of another flow, and same-flow packets in
                    consecutive decision slots, with ``SWEEP`` at 1 on ports 0 and 1
                    and at 3 on ports 2 and 3. Then ``SWEEP`` 1, 2, 3 and 5 on ports
                    0 to 3, each taking 1,500 256-byte segments of 16 flows at one
                    per 12 cycles, with ``rx_tready`` never low.
``pop_splice``      Releases arriving in the cycle after a pop has read the head, with a
                    nearly empty free list, and release bursts that wait behind link
                    events while both ports of a pair open one-segment batches.
                    Afterwards all 2048 slots of the pair must be handed out exactly
                    once.
``error_reuse``     A bad frame whose batch closes before the error close is decided,
                    with a host that releases at once and an empty slot queue, followed
                    by a new packet of the same flow. The new batch must stay open.
=================== ======================================================================

Besides the bench, a scan shift simulation runs through every chain, and a
short four-state simulation in Icarus checks that no control output is unknown
after reset. The bench's results are in the run records, not in this plan.
