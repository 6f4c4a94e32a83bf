Run 031: the top on run 030's partition
========================================

Run 030 rebuilt the partition on the RTL of commit 45aa4cf with run 027's
pins and core, so its LEF abstract is the same file and the top's layout
of run 028 stays valid up to route (nothing in the top's own RTL
changed). ``make eco-rsc_top`` wrote the new partition's timing views,
one corner a session, and reran the top's final stage and its ECO stages
against them, on eight threads and eleven for the ECO routes.

Run 028 failed signoff's port skew at FF on one register,
``u_pair0.u_cpl.taken``, 48.8 ps after the port registers' mean against
47.15 ps allowed. It sits under a leaf buffer that ``register_balance.tcl``
had put behind three single-fanout buffers. The top's clock ECO now also
takes such buffers out above port registers that arrive more than three
quarters of the allowance after their mean at FF, until they lie within
half of it (commit f32ce21)::

    eco clock: 2168 port registers, mean arrival 333.8 ps at FF, 147 more than 35.4 ps late
    eco clock: register_balance_buffer12616 out (BUFx4_ASAP7_75t_L, 13.5 ps at FF) above u_ring.u_req_ack.ack_q$_SDFFE_PN0P_/CLK
    eco clock: u_pair0.u_cpl.taken$_SDFF_PN0_/CLK 350.3 ps, now about 350.3 ps for a mean of 333.8 at FF
    eco clock: 31 buffers added or taken out, 36 nets to route again

Twenty-four buffers came out, two above each of twelve leaves, and seven
went in at the partitions' clock pins.

A first try of the timing ECO also read an early derate of 0.90 on the
partitions' views, to cover the 7.4 ps by which run 028's views read hold
more kindly than flat timing. Its first round inserted 383 hold buffers in
the top's strip, rerouted 5,137 nets and held 624 routing markers for
sixty passes, so it was stopped and the derate taken out (commit
01949e3). The ECO route also met DRT-1231 on
``u_pair0.u_merge.candidate[96]`` and went on after taking that net's
wires out (``flow/common/eco_route.tcl``).

Stages
------

=============================== ============ ============ ===================================
Stage                           Setup at SS  Hold at FF   Note
=============================== ============ ============ ===================================
final, run 030's views          -38.7 ps     -20.4 ps     partition latency 366.8 ps at SS
clock ECO                       -38.7 ps     -17.1 ps     7 buffers at the partitions' pins, 24 out
timing ECO, first round         +8.9 ps      +0.8 ps      5 resized, 3 buffers, 189 hold buffers
timing ECO, second round        +8.9 ps      +0.8 ps      no change
=============================== ============ ============ ===================================

The partition now clocks its registers 21.6 ps later at SS than run 029's
(366.8 against 345.2 ps), so the targets for its clock pins moved earlier
(272.0 ps at SS) and the pins, which the clock ECO can only delay, end 6.6
to 12.6 ps after them. The first timing round's route went 7,896, 486,
185, then 1 and 0 markers. The earlier clocks of the twelve leaves cost
hold on the paths they launch, which is most of the 189 hold buffers (26
in run 028).

Sign-off
--------

``make signoff-rsc_top SIGNOFF_ARGS=--record`` on the second round's
database (33 minutes beside the other checks)::

    PASS  slack        36 of 36 items passed, 570 s
    OPEN  mutants      1 of 2 items passed, 924 s
    FAIL  clocks       16 of 17 items passed, 1477 s
            fail pending/port_skew/func/FF/clk: nothing fails under the pending row rsc_top:clocks:port_skew/func/FF/clk: remove the row
    PASS  drc          3 of 3 items passed, 1990 s
    SIGNOFF FAIL rsc_top (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Port skew passes, so the pending row of run 028's miss failed the check
and was removed. ``signoff run signoff/rsc_top.toml --only clocks`` then
passed (16 of 16 items, 982 s), so with the row gone the top stands at
SIGNOFF OPEN, on the mutants alone.

=========================== ============== ==============
Figure                      Run 028        Run 031
=========================== ============== ==============
setup at SS                 +13.7 ps       +8.9 ps
hold at FF                  +2.7 ps        +0.8 ps
port skew at FF (47.15 ps)  48.8 ps        39.5 ps
static IR drop              1.29%          1.30%
placed cells                               36,180
wire length                 546 mm         547 mm
mutants (all, control)      23/30, 18/20   23/30, 18/20
=========================== ============== ==============

Own checks
----------

============================ =================================================================
Check                        Result on run 031
============================ =================================================================
``targets-rsc_top``          pass: SLVT 0.6% of 36,180 cells, 91.8% of 7,627 flops gated, widest
                             channel 8.0 um
``scan-sim-rsc_top``         pass: 23 chains
``idle-power-rsc_top``       pass: 1.7% (5.011 of 302.8 mW)
``views-rsc_top``            pass
``flat-timing``              fails: func setup -23.4 ps at SS (TNS -1009.1 ps, 109 endpoints, all
                             partition receive registers ``dl_write_data``); hold -7.1 ps at FF
                             (TNS -175.3 ps, 91 endpoints, top merge registers fed by ``pay_*``)
``correlation-rsc_top``      fails: 107 of 200 within 40 ps (53.5%), post-CTS +22.4 ps optimistic
                             at the median; C off the RCX fit by +4.6% (M2) to -23.2% (M7)
============================ =================================================================

Flat timing reads both levels' netlists and parasitics and counts the
receive ports' 380 ps from the mean of every register, the partitions'
included. The failing setup paths run from ``rxN_tdata`` through the top's
input buffer and up to ten hold buffers that the partition put on its
receive inputs, into registers that the partition clocks early. Signoff
on the partition's views passes them, and the flat setup miss grew from
-16.9 ps in run 028 as the partition's clock latency grew. Neither miss
was mended: the hold margin for the views was tried and taken out above,
and the setup side needs the partition's receive inputs budgeted against
the flat mean.

``make correlation-rsc_top``::

    layer    share    C flow     C RCX   C err    +-     R flow      R RCX   R err    +-  verdict
    M2       18.6%    0.1903    0.1820   +4.6%  0.8%    0.02987    0.02971   +0.5%  0.0%  FAIL not measured closely enough
    M3       30.3%    0.1697    0.1516  +12.0%  0.9%    0.03145    0.03128   +0.5%  0.0%  FAIL
    M4       25.9%    0.1890    0.2017   -6.3%  0.5%    0.01816    0.01803   +0.8%  0.0%  FAIL
    M5        7.7%    0.1700    0.1570   +8.3%  2.3%    0.01913    0.01899   +0.7%  0.0%  FAIL
    M6       17.2%    0.1778    0.2180  -18.4%  0.6%    0.01199    0.01187   +1.0%  0.0%  FAIL
    M7        0.3%    0.1559    0.2030  -23.2%  5.0%    0.01263    0.01251   +0.9%  0.0%  FAIL
    slack-compare: 107 of 200 within 40 ps of post-CTS (53.5%)
    slack-compare: post-CTS minus routed, median +22.4 ps, largest +136.6 ps at hw0_tdata[403]$_DFF_P_/D

The wires are those of run 028, so the RC fit is nearly the same; the
slack figure moved from 23.5% because the ECOs changed the routed slack.

Not run
-------

``make signoff`` did not run as one command. A CI rehearsal of commit
01949e3 ran beside these checks.
