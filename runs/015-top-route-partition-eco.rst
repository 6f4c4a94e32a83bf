Run 015: rsc_top routed to GDS, the partition's timing ECO tried in place
=========================================================================

The top was routed from run 014's global-route database (views of the
partition's clock-tree database, ``ABSTRACT_SOURCE=4_cts``) with ``make
final-rsc_top``, now on eleven threads for detailed routing (commit 4d34f7f).
Beside it the partition's timing ECO (``make eco-rsc_port``) ran in place on
run 013's routed database. The top reached GDS and went through ``signoff``
and the project's own checks. The ECO did not finish and was stopped, so the
partition stays as run 013 left it.

Top detailed route
------------------

Detailed routing took 2 h 00 min on eleven threads. Violations went 16,568,
2,790, 2,141, 88, 16, 11, 11, then 2 through all 64 passes. The two left
are on M6 at the west edge, where the ``ring_clk`` pin sits one track from
``ring_out_data[47]`` and ``scan_en``::

    violation type: Metal Spacing
        srcs: net:ring_clk net:ring_out_data[47]
        bbox = (0.0000, 180.7680) - (0.1790, 180.8000) on Layer M6

The clock net is routed with wider spacing than a signal, but the pin placer
put its pin on the common pitch among the ring and scan pins. The fix
belongs in ``flow/rsc_top/pins.tcl`` (a clock pin with free tracks either
side) and needs the top placed again. The final stage gave 616,642 um of
wire, 474,419 vias and, with the flow SDC, -96.2 ps of setup at SS and
-23.0 ps of hold at FF. The worst slew is 440 ps at ``detour_buffer8560/A``.

Why the receive inputs miss at the top
--------------------------------------

Run 014 blamed the wire from the south edge. On the global-route database
(``build/tmp`` script, placement parasitics) the wire is one BUFx12f, 24 ps.
The loss is the clock offset::

    721.9  u_ring.hs_rdata[3]/CLK   (the SDC's mean-arrival reference)
   +380.0  input external delay
    +30    port buffer and wire      -> 1131.8 at u_port0/rx_tvalid
    275.8  u_port0/clk (+943 - 28 uncertainty - 125.6 view setup) -> 1065.2
    -66.6  slack

Inside the partition ``rx_tvalid`` reaches the root clock gate's enable
(input buffer, AO21, OR4: 143 ps) with +38.5 ps, because the gate is
clocked 74 ps after the partition pin, 308 ps ahead of its registers. The
top's tree was balanced at CTS for a pin arrival of 304.8 ps (top registers
678.9 ps minus the partition's 374.1 ps), reached 298 ps, and by global
route the top registers had moved to about 722 ps while the pin fell to
276 ps: the partition sees the top's receive budget about 72 ps late. The
other misses of that kind are ``hw0_tready`` into the merge's output clock
gate (-30.5 ps) and ``cpl0_tready`` into the completion skid gate (-15.0 ps),
both port terms of a clock gate's enable. The top's tree has to be balanced
again after global route, and the flow SDC has to carry the same port
budgets as sign-off. No RTL change is called for yet.

Partition timing ECO
--------------------

The repair itself is small: ``repair_design`` buffers the one net whose
seven pins were at 322 ps, and one VT swap takes the -13.3 ps endpoint to
+11.6 ps (estimated). Two cells change and seven nets lose their wires. But
the detailed route of a read-back database visits every tile in its first
pass and raises markers on wires that were clean when written::

    [INFO DRT-0199]   Number of violations = 1126.
    Viol/Layer          M1     M2     M3     V3     M4     M5
    Metal Spacing      351    683     11      0      0      0

========================= ================ ================
ECO detailed route        4 threads        11 threads
========================= ================ ================
pin access                15.5 min         about 5 min
first pass                80 min, 1,126    32 min, 1,126
second pass               (stopped at 10%) 28 min, 1,032
third pass                                 stopped at 60%, 1,032
========================= ================ ================

After the second pass all 1,032 markers were metal spacing (351 on M1, 681
on M2) between signal wires and VDD, VSS or cell pins, spread over the die,
none near the two changed cells. The same wires pass signoff's DRC in run
013, so the router and the written database disagree about them. The ECO
stage cannot be used until that is understood. Until then the partition's
last setup endpoint and the seven slew pins are fixed only by a rebuild.

Sign-off of the top
-------------------

``signoff run signoff/rsc_top.toml -D
port_views=build/flow/rsc_port_abstract_pre_eco -j 10 --record --out
build/signoff/rsc_top_015`` judged the routed top with views written from
the routed partition (one corner a session). A first run with the views of
the partition's tree database (``--out build/signoff/top_015a``) was
stopped once the second one was under way. Where both had finished, only
slack differed: hold at FF was -23.0 ps with the tree's views and -44.6 ps
with the routed ones, now led by ``scan_in[4]`` into ``u_port0``.

It took 78 minutes on ten threads, DRC the longest part (266 of the die's
1,330 windows, 4,684 s)::

    SIGNOFF FAIL rsc_top (not signed off): 22 passed; failed: routing, ir,
      slack, clocks, electrical, levels; open: mutants
    fail setup/func/SS: -0.096211 ns, u_pair1.u_merge.g_port[0].u_buffer.stored[0]$_SDFF_PN0_/QN
         to hw1_tdata[11]$_DFF_P_/D; 376 of 16905 endpoints miss
    fail hold/func/FF: -0.044567 ns, scan_in[4] to u_port0/scan_in[4]; 234 of 16919 endpoints miss
    fail output_hold/func/FF: -0.011466 ns, cpl0_tdata[42]; 310 of 1614 endpoints miss
    fail slew/func/SS: 122 pins over; worst detour_buffer8560/A 0.4401 ns (at most 0.32)
    fail drop/VDD: 2.6241 % (at most 2), 18.4 mV at u_port0
    fail drop/VSS: 2.7611 % (at most 2), 19.3 mV at u_port1
    fail port_skew/func/SS/clk: 0.11758 ns (at most 0.04715); 1481 of 1605 port registers over
    fail slew/func/TT: 102.88 ps (at most 60), u_pair0.u_merge.sent_beats[2]$_SDFF_PN0_/CLK
    fail levels rsc_port: build/signoff/rsc_port_013/report.json says FAIL
    fail pending/*: nothing fails under the pending row rsc_top:routing: remove the row

Equivalence, RTL comparison, gate-level simulation, bench, coverage,
structure, crossings, placement, macros, grid, LVS, DRC, corners,
parasitics, power, SDC, constraints and exceptions pass. The routing check
failed only on the stale pending row (since removed); the two router
markers are on a clock net's non-default spacing, which ``signoff`` holds to
the LEF spacing. Mutants stay open at 22 of 30. The figures went into
``runs/signoff.csv`` (setup -96.2 ps, hold -44.6 ps, 616,643 um of wire,
144.5 mW).

Own checks
----------

========================== =============================================== =========
Check                      Result                                          Verdict
========================== =============================================== =========
flat timing, func, SS      setup WNS -96.2 ps, TNS -12,561 ps              FAIL
flat timing, func, FF      hold WNS -53.5 ps, TNS -8,651 ps                FAIL
flat timing, shift, SS     setup WNS +2,254.6 ps                           PASS
flat timing, shift, FF     hold WNS -32.7 ps, TNS -6,494 ps                FAIL
flat timing, every run     2 unconstrained endpoints (the first stages of  FAIL
                           the two reset synchronisers)
targets, rsc_top           SLVT 0.4%, clock-gated flops 91.8%, channel     PASS
                           8.0 um, utilisation 73.4%
idle power, rsc_port       0.3% of the sustained load (0.242 of 70.2 mW)  PASS
idle power, rsc_top        1.2% of the sustained load (3.64 of 305.4 mW)   PASS
scan shift, rsc_top        23 chains (20 through partition models)         PASS
========================== =============================================== =========

Flat hold at FF misses at the receive registers of ``u_port2`` (-41.0 ps at
``u_rx.in_user[1]``), the other side of the same clock offset: with the
partitions' own netlists and SPEF, ``u_port2``'s registers see the top's
zero minimum input delay about 40 ps late. The top's own ``clk`` chains hold
3,698 and 3,697 flops against about 2,530 in a partition chain, so they set
the shift length of every pattern.

Next
----

The next build of both levels should carry, in one pass: the top's tree
balanced again after global route against the routed partition's latency;
the flow SDC with sign-off's port budgets and minimum delays, so that hold
is repaired on the top's outputs and partition boundaries; room around the
``ring_clk`` pin; more bumps or straps over the partitions for the top's IR
drop; and the flow's wire RC fitted to the extraction (run 013's
correlation). The ECO stage needs the read-back markers understood first.

Not done
--------

The partition is not signed off (run 013's FAIL stands), the top's
``signoff`` fails, and the ECO stage does not work on a routed database.
The top was routed against views of the partition's tree database; its
timing repair never saw the routed partition.
