Cuitzeo-RSC integration notes
=============================

Cuitzeo-RSC is delivered as one hard block, ``rsc_top``, which contains four
placed copies of the partition ``rsc_port``. It is 690.0 x 182.5 um (run 010 of the run records) and sits
between the four MACs on its south edge and the DMA engines across the die to
the north. Ports, formats and registers are specified in the Cuitzeo-RSC
interface, and the design itself in the Cuitzeo-RSC design plan. These notes
cover what chip integration has to do to place, connect, bring up and test the
block.

Instantiation
-------------

The block has no parameters. It is instantiated once, with its pins on the
following edges.

================================ ========== ============================================ =======================
Ports                            Edge       Connects to                                  Timing
================================ ========== ============================================ =======================
``rx0_*`` to ``rx3_*``           south      MAC of port 0 to 3, each under its partition 380 ps in and out
``hw0_*``, ``hw1_*``             north      host-write DMA of port pair 0 and 1          470 ps in and out
``cpl0_*``, ``cpl1_*``           north      completion DMA of pair 0 and 1               470 ps in and out
``rel0_*``, ``rel1_*``           north      slot release from the host, pair 0 and 1     470 ps in and out
``ring_in_*``, ``ring_out_*``    west       configuration ring of the NIC                4 ns of 10 ns
``clk``                          north      core clock                                   943 ps period
``ring_clk``, resets, scan       west       ring clock, reset controller, test access    see below
================================ ========== ============================================ =======================

The receive ports face MACs that abut the south edge. Port ``N`` is placed
under partition ``N``, and the partitions stand in port order from west to
east. Pair 0 (ports 0 and 1) is served from the west half of the north edge and
pair 1 (ports 2 and 3) from the east half. The block uses M1 to M7 for signals.
M8 and M9 carry its power grid, and its supply is taken from the bump map on
M9.

The block's static IR drop budget is 3% per rail from its M9 bumps down, 2% in
the top and 1% in each partition. For a chip-level IR analysis the block's SRAMs should be taken at
2.0 mW per 256x64, 1.5 mW per 64x64 two-port and 4.0 mW per 2048x39.

Clocks
------

``clk`` runs at 1.06 GHz in functional mode. ``ring_clk`` runs at 100 MHz and
is asynchronous to ``clk``, so the chip constraints must not time paths
between them. The block's own crossings are synchronisers and a four-phase
request-acknowledge handshake with held data. In scan shift both clocks run at
100 MHz. Uncertainty is 28 ps for setup and 8 ps for hold in every mode.

The block gates its own clocks. Each partition has a gate at its clock root
that wakes combinationally on ``rxN_tvalid``, so the MAC needs no wake-up
request and no idle gap before a frame.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous, active-low inputs.
Each is synchronised inside the block. A core reset must be held for at least
4 ``clk`` cycles and a ring reset for at least 4 ``ring_clk`` cycles, with the
clock running. The two can be released in either order, and either can be
asserted alone while the other domain runs.

At power-up we recommend the following order:

#. Assert both resets with both clocks running, and release them.
#. Poll the top ``STATUS`` register until ``ready`` is set. This takes the
   2048-cycle free-list build plus a few ring cycles for the flag to cross.
#. Set ``SLOT_ENABLE`` to 3.
#. Write ``UDP_PORT`` and ``SWEEP`` in each partition if their reset values
   (443 and 16) do not suit, and install the flows.

Until ``STATUS.ready`` is set, every core register answers with an error
response, ``rxN_tready`` is low and ``relN_tready`` is low.

After a core reset alone, the block has forgotten every flow, batch and slot.
The host must then do the following before it sets ``SLOT_ENABLE`` again:

* wait for ``STATUS.ready``,
* finish with or drop every batch it holds from before the reset, and send no
  release for them, because their slots are handed out again once
  ``SLOT_ENABLE`` is set,
* make sure that any release it offered on ``relN_*`` before the reset has
  been accepted, because an AXI4-Stream transfer cannot be withdrawn once
  ``tvalid`` is high.

Releases that arrive before ``SLOT_ENABLE`` is set are accepted and
discarded. A release of pre-reset slots that arrived after it would corrupt
the rebuilt free list. The flows must then be installed again.

A ring reset alone clears the install staging registers, so an install that
was being staged must be staged again. Core state, flows and batches are not
affected.

Configuration ring
------------------

The ring carries one request at a time. The NIC's ring master must present a
request on ``ring_in_*`` and hold it until ``ring_in_ready`` is high, and then
wait for the response on ``ring_out_*`` before it offers the next one.
``ring_in_ready`` stays low while a request is in flight and during a ring
reset, so a request offered early is taken on the first ready cycle and never
lost. Every accepted request gets exactly one response within 200 ``ring_clk``
cycles. An error response to a core register during a core reset or bring-up
means the request had no effect, and it may be repeated once ``STATUS.ready``
is set.

A flow install is a sequence of ring writes to one partition (``node`` 1 to 4
for ports 0 to 3): ``INST_CID0``, ``INST_CID1``, ``INST_KEY0`` to
``INST_KEY3``, and then ``INSTALL`` with the flow index. The flow index is the
hash of the connection ID given in the interface. The install takes effect in
order with the packets, so packets that arrived before the ``INSTALL`` write
was taken are decided against the old flow. The response comes once the
partition has taken the install, which may still wait there for those packets
while traffic stalls. A second ``INSTALL`` to the same partition in that time
is answered with an error response and had no effect, so the host writes it
again. The staging registers may be rewritten as soon as the response to
``INSTALL`` has arrived.

Host duties
-----------

The host buffer of each pair is 2048 slots of 2 KB, 4 MB in all, addressed as
``slot * 2048 + beat * 32``. The host owns a batch's slots from its completion
until it releases them, and must release each completed batch exactly once,
with the newest and oldest slot from the completion. The design keeps 1,072
slots per pair for slots that the host holds or that are in flight. At the full
rate of both ports of a pair, the host must release a batch on average within
about 5,900 ``clk`` cycles (5.6 us) of its completion, or eligible packets start
to pass through uncoalesced. The host restores per-flow order between the
host-write and completion streams with the per-port sequence numbers.

Test
----

Test is full scan with 23 chains. ``scan_in[4:0]`` and ``scan_out[4:0]`` serve
partition 0, bits 9:5 partition 1, bits 14:10 partition 2, bits 19:15
partition 3, and bits 22:20 the top. In each partition's group the first four
chains are on ``clk`` and the last on ``ring_clk``. Of the top's own chains,
bits 21:20 are on ``clk`` and bit 22 on ``ring_clk``. ``scan_en`` selects shift, and
``test_mode`` forces every clock gate open. Both must be held low in
functional mode. Shift runs at 100 MHz on both clocks.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases,
after the timing ECO, into ``build/views/rsc_port/`` and
``build/views/rsc_top/``. ``make views-rsc_port`` and ``make views-rsc_top``
build one level each, and each first brings its level's flow up to date. The
top's views are written with the partition's views in its four places, so
``views-rsc_top`` builds ``views-rsc_port`` first. Each folder holds the
following files, with ``LEVEL`` standing for ``rsc_port`` or ``rsc_top``.

===================== ==========================================================
File                  Contents
===================== ==========================================================
``LEVEL.gds``         layout, the top's with the partition's merged in
``LEVEL.lef``         abstract for placement (see below)
``LEVEL_slow.lib``    timing model at SS (0.63 V, 100 C)
``LEVEL_fast.lib``    timing model at FF (0.77 V, 0 C)
``LEVEL.v``           Verilog netlist after the ECO
``LEVEL.spef``        parasitics of the routed level, extracted with OpenRCX
``LEVEL.func.sdc``    constraints of functional mode
``LEVEL.shift.sdc``   constraints of scan shift
===================== ==========================================================

The top's netlist and SPEF stop at the partition's pins. For flat timing,
read ``rsc_top.v`` and ``rsc_port.v``, link ``rsc_top``, and read
``rsc_top.spef`` and then ``rsc_port.spef`` once for each of ``u_port0`` to
``u_port3`` with ``-path``.

The LEF gives the pins and blocks every layer that the level routes on over
the whole block, which is M1 to M6 for ``rsc_port`` and M1 to M7 for
``rsc_top``. Above that the top's LEF shows its grid as drawn: the M9 straps
are its ``VDD`` and ``VSS`` pins, and the M8 straps are obstructions of
their own size.

Each timing model is written with its own corner's libraries alone, on the
extracted parasitics, and with the level's clock tree propagated. Every arc
therefore contains the clock insertion delay, which the clock pins also carry
as ``min_clock_tree_path`` and ``max_clock_tree_path``. Neither test control
is held while the models are written, so they hold the arcs of both modes,
and ``scan_en`` and ``test_mode`` have setup and hold arcs to both clocks.
The chip's constraints select the mode with their own case analysis. The
models cannot see that a low ``scan_en`` deselects the scan inputs, so in
functional mode the chip should time the scan ports for hold only, as the
top's own functional file does. The ports are modelled without a driving
cell. Figures in the timing models rest on the kit's SRAM models, which have
a typical view only, so the SRAM delays in them are estimates.

The SDC files are the block's mode constraints, read on the final database
with the extracted parasitics of both corners and written out again by the
timer, so they need none of the sign-off tool's procedures. Each port budget
counts from the register whose clock arrival is nearest the mean at both
corners, and names that register's clock pin with ``-reference_pin``, so the
files must be read with the level's netlist. Times are in ps and capacitances
in fF, as in the kit's Liberty. Note that OpenSTA passes no clock through a
clock gate whose test enable is held at 1, so in OpenSTA the shift file
leaves the registers behind the clock gates unclocked.
