Run 030: the partition on the RTL of commit 45aa4cf
=====================================================

Commit 45aa4cf changed two units of the partition. The ring node now
answers an ``INSTALL`` once the core holds it, instead of when the issue
stage takes it, so a stalled receive port or egress can no longer hold a
ring response past 200 ``ring_clk`` cycles. Egress keeps a table of four
error closes instead of one, so bad batched frames at one per 12 cycles
no longer hold ``rx_tready`` low. Run 029's partition no longer held the
design, so it was built again from synthesis with ``make eco-rsc_port``,
keeping run 027's pins and core, on eight threads for the stages and
eleven for detailed routing and the ECO.

The clock ECO stopped once in detailed routing::

    eco clock: clkbuf_regs_0_clk out (BUFx8_ASAP7_75t_L, 22.9 ps) above core_rst_n$_DFF_P_/CLK
    eco clock: delaybuf_53_clk out (BUFx8_ASAP7_75t_L, 22.8 ps) above core_rst_n$_DFF_P_/CLK
    [ERROR DRT-1231] Pin u_ring.stage_q\[3\]\[13\]$_SDFF_PN0_/SE does not have access point

The scan enable net of that register was not touched by the ECO, but a
rerouted clock wire took its pin's access. The ECO's detailed routes now
run through ``flow/common/eco_route.tcl``, which takes out the wires of
each net the router names and routes again (commit f32ce21). The rerun
stopped once more on the same pin, took out its net (``net6946``) and
routed clean.

Stages
------

========================= ============ ============ ==========================================
Stage                     Setup at SS  Hold at FF   Note
========================= ============ ============ ==========================================
synthesis                                           34,676 logic cells, 10,522 flops (+80)
floorplan                                           54.3% of the kept core
clock tree                -21.0 ps     +14.7 ps     4,517 hold buffers
global route              -30.0 ps     +15.0 ps     overflow 0, 60 hold buffers
detailed route            -4.0 ps      -2.7 ps      0 markers, 1 h 12 min
clock and timing ECO      +2.0 ps      +6.6 ps      2 clock buffers out, 16 cells resized, 4 hold buffers
========================= ============ ============ ==========================================

The 80 new flops are the error close table. The worst path at global
route ran from the receive handshake into the root clock gate's enable
(``u_root_gate.u_icg/ENA``), which was also the last to close in earlier
runs. Detailed routing went 11,625, 2,412, 2,257, 185 and 1 marker in its
first five passes, then held 1 marker until the seventeenth and ended at 0.
The clock step found 278 registers more than 35.4 ps after the mean
(366.7 ps at SS) and could take out buffers above one of them only,
``core_rst_n``; the rest sit in the gated tree, where no single-fanout
buffer stands above them.

Sign-off
--------

``make signoff-rsc_port SIGNOFF_ARGS=--record`` on the ECO's database::

    PASS  slack        36 of 36 items passed, 153 s
    PASS  ir           2 of 2 items passed, 922 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================== ============== ==============
Figure                      Run 029        Run 030
=========================== ============== ==============
setup at SS                 +17.7 ps       +1.7 ps
hold at FF                  +8.3 ps        +6.6 ps
port skew (limit 47.15 ps)                 44.4 ps
static IR drop              0.49%          0.49%
wire length                 306 mm         322 mm
power (workload)            28.40 mW       28.49 mW
mutants                                    90%
=========================== ============== ==============

Own checks on the final database: ``make targets-rsc_port`` (SLVT 0.8% of
46,557 cells, 99.4% of 10,522 flops behind clock gates), ``make
scan-sim-rsc_port`` (5 chains), ``make idle-power-rsc_port`` (0.4%, 0.248
of 69.6 mW), ``make views-rsc_port`` and ``make xcheck`` pass.

Correlation
-----------

``make correlation-rsc_port`` fails on both figures::

    layer    share    C flow     C RCX   C err    +-     R flow      R RCX   R err    +-  verdict
    M2       18.5%    0.1902    0.1833   +3.8%  1.1%    0.02987    0.02974   +0.4%  0.0%  FAIL not measured closely enough
    M3       42.2%    0.1693    0.1616   +4.7%  0.7%    0.03145    0.03129   +0.5%  0.0%  FAIL not measured closely enough
    M4       21.4%    0.1864    0.1849   +0.9%  0.7%    0.01816    0.01800   +0.9%  0.0%  PASS
    M5       11.3%    0.1678    0.1693   -0.8%  1.4%    0.01913    0.01899   +0.8%  0.0%  PASS
    M6        6.6%    0.1650    0.1824   -9.6%  1.4%    0.01199    0.01187   +1.0%  0.0%  FAIL
    slack-compare: 163 of 200 within 40 ps of post-CTS (81.5%)
    slack-compare: post-CTS minus routed, median +17.2 ps, largest +91.2 ps at dl_write_data[191]$_DFF_P_/D

The per-layer fits move with the layout again: M5, which missed by 6.4%
in run 029, now lies within 1%, and M6 went from -2.8% to -9.6%. The
post-CTS estimate of the 200 worst routed endpoints is 17.2 ps
optimistic at the median, against 5.5 ps in run 029, and the receive
registers behind the partition's input hold buffers (``dl_write_data``)
make most of the 37 endpoints outside 40 ps. Neither figure was mended:
both need new per-layer values and stage margins and another build of
both levels. The misses stand in ``tb/pending``.

Not run
-------

``make signoff`` did not run as one command: its steps ran through
``make`` side by side with the top's ECO to save time.
