Run 020: the top on the routed partition's views, with the partitions fed from the clock port
===========================================================================================

The top was built again from synthesis (``make eco-rsc_top``) on views
written from run 019's routed partition, one corner a session. Two changes
came in with it: the scan outputs are no longer timed for setup in
functional mode (commit 097906d, the same treatment as the scan inputs),
and, after a first tree, the partitions' ``clk`` pins were taken off the
tree.

The first tree
--------------

With the partitions on the tree as before, the tree builder clocked them as
macros and used their insertion delay from the timing views. It delayed the
top's register tree by 17 buffers (about 450 ps) to match, and register
balancing then lifted the registers' mean to the latest group::

    register balance: 138 groups, registers' mean 754.8 ps, latest group 842.9 ps, target 822.9 ps
    port clocks: u_port3/clk 7 buffers, 293.6 to 468.0 ps for 480.0 (top registers 830.6, partition 350.6)
    corners: slow setup worst slack -44.9 ps

All four misses were ``u_portN/rx_tvalid``: a port, one buffer and the
partition pin. With 830 ps of latency on the launching side and 470 ps on
the capturing side, the 5% derates cost the path about 65 ps, where the
partition's own run had paid about 25. On global-route parasitics the top's
registers sat at 918 ps and the pins at 567 ps, and a single-corner check
in functional mode gave -19.0 ps on ``u_port1/rx_tvalid`` and -20.2 ps on a
merge output gate's enable. Detailed routing of
this tree was stopped after 40 minutes.

Partitions fed from the clock port
----------------------------------

The partitions' ``clk`` pins now leave the net before the tree, with the
SRAMs' pins (``flow/rsc_top/detach_sram_clocks.tcl``). After the tree, each
pin gets a row of BUFx12 buffers about 60 um apart from the clock port, and
if the outer partitions' feeds arrive after their target, the top's own
tree is delayed at its root (``flow/rsc_top/cts_balance.tcl``)::

    port clocks: u_port0/clk fed from the clock port through 6 buffers, 287 um
    port clocks: u_port1/clk fed from the clock port through 4 buffers, 127 um
    register balance: 137 groups, registers' mean 475.9 ps, latest group 537.0 ps, target 517.0 ps
    port clocks: 4 buffers at the root of the top's tree, latest partition pin 245.0 ps for 256.1
    port clocks: u_port1/clk 4 buffers, 151.4 to 255.6 ps for 256.1 (top registers 606.7, partition 350.6)

The tree and global-route stages of this version were first run in a work
area of their own (global route on two threads), judged there, and their
results copied into the build for detailed routing, since the scripts and
their inputs were the same.

========================================== ============ ============
Figure (flow, both corners)                First tree   Fed pins
========================================== ============ ============
top registers' mean latency, tree step     830.6 ps     606.7 ps
top registers' mean latency, global route  917.9 ps     687.1 ps
partition ``clk`` pins, global route       562 to 570   330 to 331
setup WNS at SS after the tree             -44.9 ps     -11.4 ps
hold WNS at FF after the tree              +9.8 ps      +9.9 ps
hold buffers in the tree step              2,921        1,254
setup WNS at SS, global route              -9.3 ps      -12.9 ps
hold WNS at FF, global route               +9.9 ps      +10.0 ps
hold buffers at global route               495          739
``rx_tvalid`` setup, func SS only          -19.0 ps     +17.2 ps
========================================== ============ ============

The flow's own figure at global route is no better, because with both
corners loaded the port budgets are measured from a register that is near
the mean at both corners; sign-off loads one corner at a time.

Detailed route and ECO
----------------------

Detailed routing on thirteen threads took 1 h 57 min, beside a CI run
(violations 14,641, 2,267, 1,676, then down to 0). The final stage, with
the flow SDC and both corners, gave -12.1 ps of setup at SS and -3.2 ps of
hold at FF. The ECO resized three cells and added 11 hold buffers::

    eco: 22 cells new or changed, 41 nets to route again
    corners: slow setup worst slack -11.2 ps
    corners: fast hold worst slack -1.4 ps

Its route went 48, 9, 6, 0 violations in four passes over the whole die
(33 minutes).

Sign-off
--------

``signoff run signoff/rsc_top.toml --record`` with every check but ``drc``
(``build/signoff/rsc_top_020``, on nine threads), and ``drc`` in a run of
its own (``build/signoff/rsc_top_020_drc``):

    SIGNOFF FAIL rsc_top (not signed off): 24 passed; failed: ir, slack, clocks; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

``ir`` and ``clocks`` failed only because they now pass under their
pending rows (static drop, port skew, clock slew), and ``slack`` also under
the output-setup row; those rows were removed and the setup and hold rows
given the new figures. What is left in ``slack`` is two setup endpoints
and one hold endpoint, below. A run of ``slack``, ``clocks`` and ``ir``
alone with the corrected rows (``build/signoff/rsc_top_020_pending``) gave
``slack`` open on those three items and ``ir`` and ``clocks`` passing::

    SIGNOFF PARTIAL rsc_top (not signed off): 2 passed; open: slack; not run: lock, design, ... Equivalence, RTL comparison, gate-level
simulation, LVS, crossings, routing, grid, placement, the bench (99.1% of
lines, 98.9% of branches) and ``levels`` pass.

=============================== ========================== ==========================
Item                            Run 018                    Run 020
=============================== ========================== ==========================
Setup at SS                     -20.5 ps, 17 endpoints     -16.3 ps, 2 endpoints
Output setup at SS              -33.4 ps, 3 endpoints      passes
Hold at FF                      -27.1 ps, 684 endpoints    -1.4 ps, 1 endpoint
Port-register skew at SS        118.6 ps on 4 registers    passes
Clock slew at TT (limit 60 ps)  68.1 ps on 1 pin           passes (39.6 ps)
Static IR drop VDD, VSS         1.29%, 2.61%               1.30%, 1.24%
Top registers' mean latency     903 ps at global route     687 ps there, 619 ps signed
Wire                            541,949 um                 541,016 um
Mutants (all, control)          22 of 30, 18 of 20         22 of 30, 18 of 20
=============================== ========================== ==========================

The setup miss is ``rx3_tvalid`` into ``u_port3``, a port, one BUFx12f and
the partition pin::

    0.6595 ^ u_pair0.g_close[1].u_queue.g_entry[0].stored[58]$_DFF_P_/CLK   (reference register)
    1.0672 v u_port3/rx_tvalid (rsc_port)                                    data arrival
    1.1891 ^ u_port3/clk (rsc_port)                                          after 6 feed buffers and 2 delay buffers
    -0.1102  library setup time
    -0.0163  slack (VIOLATED)

The pin was balanced on global-route parasitics. Routed, it comes about
18 ps ahead of its target against the top's registers, so the receive
valid input loses that much, and the partition's event outputs into the
top's link event buffer gain it on setup and lose it on hold (-1.4 ps at
FF, ``u_port3/evt_link_data[10]``). Both misses ask for the same change,
the partition pins balanced once more on the extracted parasitics, in the
ECO step ahead of its repair. That needs another ECO route and sign-off
run, and was not done in this run.

Flat timing (``make flat-timing``): func SS setup -13.0 ps (TNS -22.1 ps,
``u_port3/u_root_gate.u_icg/ENA``, the same receive valid path into the
root gate), func FF hold -42.1 ps (TNS -615.7 ps), shift SS setup passes,
shift FF hold -24.2 ps (TNS -578.8 ps). The two worst hold endpoints are
``scan_out[22]`` and ``ring_in_ready``, outputs of the top's ``ring_clk``
registers: flat timing measures their budget from the mean over all
``ring_clk`` registers, the partitions' included, and the partitions'
``ring_clk`` pins come 116 to 253 ps after their target (run 020 tree
step), because they still hang on the tree. The other 166 misses (-8.5 ps
at worst) are top registers fed from partition outputs, where flat timing
reads the partitions' own registers and wires rather than their views.

``make targets-rsc_top`` passes (SLVT 0.7% of 34,960 cells, 91.8% of
7,627 flops gated, channels 8.0 um), ``make scan-sim-rsc_top`` shifts all
23 chains, and the top's idle standard-cell power is 1.6% of the sustained
load (4.87 of 305.7 mW, an estimate from 98% of flops annotated).

The partition's correlation was measured again on run 019's database
(``make correlation-rsc_port``): post-CTS slack is within 40 ps of the
routed slack on 84.0% of the worst 586 endpoints (77.8% in run 013), and
the flow's wire resistance is still up to 55.5% over the extracted one on
M2. Most misses are high-fanout select nets, such as the head pointer of
the egress descriptor queue, whose routed wires cost 40 to 70 ps a stage
more than the placement estimate.

The layout picture (``runs/rsc_top_routed.png``) is the flow's
``final_all`` report image of this run, scaled down with ImageMagick.

What was not run
----------------

The ``drc`` check of this run was started beside the others on three
threads. It splits the die into 266 windows and had finished 39 of them
after 38 minutes, so it could not end before this record was written, and
it has no result. The partition pins were not balanced again on the
extracted parasitics, so the two setup endpoints and the hold endpoint
above stay open.
