Run 023: the partition rebuilt with measured wire RC and a fanout limit
=======================================================================

This run rebuilds the partition from synthesis with three changes, and
``make signoff`` was started for it as one command on a work area holding
only the kit set-up.

* The kit set-up measures each layer's wire R and C with OpenRCX (commit
  fd2e9d5) instead of taking the kit's ``setRC.tcl``, which was up to 55.5%
  over RCX in resistance on M2 (run 019).
* ``rx_tvalid`` gets 410 ps instead of 380 ps (commit ca2a65b). In run
  021's flat timing, the root clock gate's enable in ``u_port3`` missed setup
  by 1.4 ps once the top's 21 ps input buffer and its route came ahead of
  the partition's path, which had been closed against 380 ps.
* The flow limits fanout to 24 (commit e053652).

Why the fanout limit
--------------------

Run 019 met post-CTS slack correlation on only 84.0% of the worst
endpoints. Reading the worst misses on its CTS and routed databases showed
the same netlist on both sides, with the difference in the wires of a few
high-fanout nets. For ``u_egress.read_descriptor[41]``, driven through the
descriptor queue's head pointer::

    net driver            fanout  wire to next stage, CTS estimate  routed
    _40547_/Y (INVx8)     48      16.4 ps                            77.0 ps
    place4609/Y (BUFx5)   59      25.2 ps                            64.8 ps
    place4607/Y (BUFx5)   46      17.6 ps                            50.1 ps
    slack                         187.6 ps                           29.6 ps

The new RC alone does not help: re-timing run 019's CTS database with it
gives 82.8% (median +15.5 ps instead of +11.1 ps), since it lowers the
resistance. To judge a fix before routing, ``make estimate-compare-rsc_port``
compares the placement estimate with the global-route estimate on one
global-routed database (the worst 200 endpoints of each path group). That
figure follows the real one: 81.0% on run 019 against its 84.0%.

The first build of this run, without the limit, gave 77.5% there and needed
6,149 hold buffers after the tree. A second build from the same netlist
with ``set_max_fanout 24`` in the flow's constraints, run to global route
beside it, gave 88.2% and 2,941 hold buffers, so it replaced the first
before detailed routing.

================================= ============ ============== =============
Figure (flow, both corners)       Run 019      023, no limit  Run 023
================================= ============ ============== =============
cells after synthesis             34,151       34,151         34,151
setup WNS at SS after the tree    +3.4 ps      +2.9 ps        +0.2 ps
hold WNS at FF after the tree     +15.0 ps     +14.2 ps       +14.6 ps
hold buffers after the tree       4,124        6,149          2,941
setup WNS at SS, global route     +3.0 ps      +0.4 ps        +1.8 ps
hold WNS at FF, global route      +13.7 ps     +15.0 ps       +15.0 ps
cells at global route             45,539       45,369         45,774
placement vs global-route         81.0%        77.5%          88.2%
estimate within 40 ps
================================= ============ ============== =============

Route and ECO
-------------

Detailed routing took 3 h 29 min on eleven threads (``DRT-0199``: 19,173,
3,353, 2,540, 204, 10, 8, 8, then 2 and 1 for eleven passes, then 0). On
its extracted parasitics the routed partition meets setup by 2.5 ps at SS
and hold by 6.3 ps at FF (flow, both corners), with the worst setup
endpoint at a clock gate enable (``_59544_/ENA``).

The timing ECO asks for 5 ps of setup margin, so it swapped the threshold
of two cells (``_59544_/ENA`` to +10.0 ps) and routed their seven nets
again. That route stopped in its first pass, twice in the same place::

    [ERROR DRT-1231] Pin u_frame_queue.close_data\[12\]\[14\]$_DFF_P_/D does not have access point
    Error: eco_timing.tcl, 108 DRT-1231

The same script routed run 019's ECO without trouble. The cause is not yet
known, so the ECO database was not written and the partition's views for
the top were not made from it. ``make signoff`` stopped there.

One of the two swapped cells was a flop (``_59561_``, now SLVT). Its new
master sent all five of its nets back to the router, among them the clock
leaf net and a scan enable net of 24 sinks, and the other cell added two.
The ECO now keeps every flop and clock gate as it is
(``flow/common/eco_timing.tcl``), since the routed partition already meets
timing and a cell on a clock leaf is the costliest one to touch after
routing. That ECO was started at the end of this run and its result is not
part of this record.

Correlation
-----------

``make correlation-rsc_port`` on the routed database before the ECO (the
tree database against ``6_final``)::

    slack-compare: 529 of 585 worst routed endpoints within 40 ps of post-CTS (90.4%)
    slack-compare: post-CTS minus routed, median +15.1 ps, largest -246.4 ps at _59551_/ENA
    slack-compare: PASS (at least 90% needed)
    M5       12.3%    0.1579    0.1670   -5.5%    0.01913    0.01898   +0.8%  FAIL
    rc-fit: FAIL within 5.0% on every judged signal layer

================================ ================ ================
Figure                           Run 019          Run 023
================================ ================ ================
post-CTS slack within 40 ps      84.0%            90.4%
largest C error (layer)          -8.7% (M3)       -5.5% (M5)
largest R error (layer)          +55.5% (M2)      +1.1% (M6)
================================ ================ ================

Every layer but M5 is within 2.0% in capacitance. The kit set-up fills 0.2
to 0.3 of the upper layers' tracks in its test block, and M5 carries more
neighbours than that here, so its share needs raising. That is left for the
next rebuild.

Sign-off before the ECO
-----------------------

``signoff run signoff/rsc_port.toml`` on the routed database before the ECO
(``build/signoff/rsc_port_023_final``, 27 minutes beside the ECO)::

    SIGNOFF PASS rsc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup at SS is +2.5 ps and hold at FF +5.8 ps over 54,743 endpoints, the
static drop 0.48% (3.38 mV), the worst clock slew 42.6 ps and mutants 90%
(control logic 100%).

What was not run
----------------

The ECO with flops and clock gates kept was run once and stopped in its
setup repair, which tried to buffer the swapped flop's output net and
cannot put a buffer ahead of a load that must not be touched::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'fq_read_ptr\[1\]$_SDFFE_PN0P_/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _01280_

So the partition has no working ECO stage yet. Its sign-off, its views and
the whole top were not built in this run.
The top was built to global route in a work area of its own, on views of
this run's global-routed partition (setup +6.4 ps and hold +9.3 ps, 635
hold buffers, flow, both corners); on that top the placement estimate is
within 40 ps of the global-route estimate on only 61% of the worst
endpoints, mostly the host-write merge's output registers, whose select
nets run the length of the strip. The top has no correlation bar and its
flow was left unchanged.
