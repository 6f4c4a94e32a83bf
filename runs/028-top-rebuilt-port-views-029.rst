Run 028: the top rebuilt, routed on run 027's partition and closed on run 029's
=================================================================================

Commit 2e146b6 changed the RTL after the top's layout of run 026, so the top
was built again from synthesis with ``make eco-rsc_top`` on the final views
of run 027's partition: 24,604 logic cells of its own, eight threads for the
stages and thirteen for detailed routing. While it routed, commits 852fd2c
and d91fb6c changed the partition's issue stage, and the partition was built
again as run 029 with run 027's pins and core, so that its LEF stayed the
same file (commit 50d8c43). The top's stages up to route follow that LEF
alone; run 029's timing views and clock latency reran only the final stage
and the two ECO stages, which re-time and repair the routed top against
them. Nothing in the top's own RTL changed after commit 2e146b6.

Stages
------

=============================== ============ ============ ===================================
Stage                           Setup at SS  Hold at FF   Note
=============================== ============ ============ ===================================
clock tree                      -19.2 ps     +3.4 ps      1,989 hold buffers
global route                    +1.4 ps      +8.2 ps      overflow 0, 382 hold buffers
detailed route                                            0 markers, 1 h 13 min
final, run 027's views          -38.7 ps     -17.2 ps
final, run 029's views          -38.7 ps     -25.6 ps
clock ECO                       -38.7 ps     -17.1 ps     11 buffers at the partitions' pins
timing ECO, first round         -15.2 ps     +2.7 ps      5 resized, 2 buffers, 26 hold buffers
timing ECO, second round        +13.7 ps     +2.7 ps      3 threshold swaps
=============================== ============ ============ ===================================

Detailed routing went 14,354, 2,042, 1,216, 31, 6, 6, then 0 markers on
thirteen threads, beside the partition's runs. Run 029's partition clocks
its registers 12.8 ps earlier at SS than run 027's (a mean latency of 345.2
against 358.0 ps, and 185.4 against 204.2 ps on ``ring_clk``), which is
most of the hold lost between the two final stages. The clock ECO set the
partitions' clock pins back against the top's registers::

    eco clock: before u_port0/clk slow 257.9 ps for 293.6 (-35.7)
    eco clock: before u_port3/clk slow 251.8 ps for 293.6 (-41.8)
    eco clock: u_port0/clk 1 buffers, now 282.4 ps for 293.6
    eco clock: 11 buffers, 18 nets to route again

Second timing round
-------------------

The first timing round met setup before its route and missed it after::

        final |       0 |       5 |        2 |      0 |     0 |    +0.0% |    6.782 |        0.0 |        0.0 |      0 | hw0_tdata\[84\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 26 hold buffers.
    corners: slow setup worst slack -15.2 ps

    Startpoint: rel0_tvalid (input port clocked by clk)
    Endpoint: u_pair0.u_link.release_live$_SDFFE_PN0P_
         1    3.2   74.7  150.4 1434.1 v hold13135/Y (HB4xp67_ASAP7_75t_R)
    u_pair0.u_link.release_live$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1474.0 1489.3  -15.2 (VIOLATED)
    u_pair0.u_cpl.taken$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1491.7 1492.1   -0.4 (VIOLATED)

Its hold repair runs with no setup margin, on parasitics estimated from
the global route of the nets it touches, and the path through a 150 ps hold
buffer lost 22 ps once routed and extracted. Rather than give the first
round's hold repair a setup margin, which would repeat it from the clock
ECO, the top's ECO now has a second round (commit 20d6b13). It starts from
the first round's result and its SPEF, repairs setup to 5 ps, repairs hold
only where it misses, and routes the touched nets again::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   13.748 |        0.0 |        0.0 |      0 | u_pair1.u_link.u_ram.u_ram/addr_in[6]
    [INFO RSZ-0033] No hold violations found.
    eco: 3 cells new or changed, 26 nets to route again

Sign-off
--------

``signoff run signoff/rsc_top.toml --record`` on the second round's
database (``build/signoff/rsc_top``), beside the own checks::

    PASS  slack        36 of 36 items passed, 591 s
    OPEN  mutants      1 of 2 items passed, 869 s
    PASS  ir           2 of 2 items passed, 1414 s
    FAIL  clocks       15 of 16 items passed, 1437 s
            fail port_skew/func/FF/clk: 0.048809 ns (at most 0.04715), u_pair0.u_cpl.taken$_SDFF_PN0_/CLK at 0.4033, mean 0.3545; 1 of 1604 port registers over
    PASS  drc          3 of 3 items passed, 1996 s
    SIGNOFF FAIL rsc_top (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +13.7 ps and hold at FF +2.7 ps in both modes, and static
IR drop 1.29% on VDD and 1.23% on VSS. One port register's clock comes
1.7 ps too late at FF; the top's ECO has no clock step for single
registers, and none was added in this run. The mutant score is the one
that ``tb/pending`` lists (23 of 30).

Own checks on this database:

=========================== ===========================================================
Check                       Result
=========================== ===========================================================
``targets-rsc_top``         pass: SLVT 0.6% of 36,176 cells, 91.8% of 7,627 flops gated, 8.0 um channels
``scan-sim-rsc_top``        pass: 23 chains
``idle-power-rsc_top``      pass: 1.7% of the sustained load (5.04 of 301.4 mW)
``views-rsc_top``           pass
``flat-timing``             fails in func: setup -16.9 ps at SS, hold -4.7 ps at FF
``correlation-rsc_top``     fails both figures
=========================== ===========================================================

Flat timing reads both levels' netlists and SPEF. Its setup misses are four
partition input registers behind the receive ports (worst
``u_port0/dl_write_data[193]``), and its hold misses 66 top registers of
the merge and link buffers fed by a partition's ``pay_*`` and ``evt_*``
outputs (worst ``u_pair1.u_merge.all_entries[479]`` from
``u_port2/pay_tdata[130]``). ``signoff``, which reads the partition's
timing views, passes the same paths, so the views read these boundary
paths 5 to 17 ps more kindly than flat timing.

``make correlation-rsc_top``, the first measurement at this level::

    M2       18.5%    0.1903    0.1820   +4.6%  0.8%    0.02987    0.02971   +0.5%  0.0%  FAIL not measured closely enough
    M3       30.3%    0.1697    0.1515  +12.0%  0.9%    0.03145    0.03128   +0.5%  0.0%  FAIL
    M4       25.9%    0.1890    0.2017   -6.3%  0.5%    0.01816    0.01803   +0.8%  0.0%  FAIL
    M5        7.8%    0.1700    0.1572   +8.2%  2.3%    0.01913    0.01899   +0.7%  0.0%  FAIL
    M6       17.2%    0.1778    0.2183  -18.6%  0.6%    0.01199    0.01187   +1.0%  0.0%  FAIL
    M7        0.3%    0.1559    0.2033  -23.3%  5.1%    0.01263    0.01251   +0.9%  0.0%  FAIL
    slack-compare: 47 of 200 within 40 ps of post-CTS (23.5%)
    slack-compare: post-CTS minus routed, median +76.0 ps, largest +140.0 ps at u_pair0.u_merge.g_port[1].u_buffe...

The top's per-layer resistance agrees within 1%, but its capacitance does
not: the long buses on M6 and M7 carry far more coupling than the kit's
per-layer figures, which fit the partition, and the post-CTS estimate is
76 ps optimistic at the median. Both misses stand in ``tb/pending``.

The rows for the port skew miss and flat timing now stand in
``tb/pending``, so a run of ``signoff`` on this database reads OPEN, not
FAIL. The layout picture (``runs/rsc_top_routed.png``) is the second
round's ``final_all`` image, scaled down with ImageMagick.

Not done in this run: ``make signoff`` as one command from a clean
checkout, a clock step for the late port register, and an ECO round on
flat timing.
