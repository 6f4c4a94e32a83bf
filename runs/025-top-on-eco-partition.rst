Run 025: the top rebuilt on the ECO partition of run 024
========================================================

``make eco-rsc_top`` on run 024's partition: its views written from the ECO
database (one corner a session, from an SDC without ``set_driving_cell``),
then the top from synthesis through the clock tree, global and detailed
routing, the final report and both ECO stages. The top's flow is that of
run 021 with the ring clock feeds of run 022 (commit 83780fc), the timing
ECO of run 024 (commit 4fe50e6), and eight threads for its stages up to
global route (thirteen for detailed routing, eleven for the ECOs).

Flow figures (both corners loaded)
----------------------------------

=========================================== ==================
Stage                                        Result
=========================================== ==================
clock tree, before repair                    setup -156.4 ps, hold -68.0 ps
clock tree, after repair                     setup +2.1 ps, hold +8.9 ps, 2,142 hold buffers
global route                                 setup +0.2 ps, hold +9.6 ps, overflow 0
detailed route (1 h 52 min, 13 threads)      14,753, 2,173, 1,651, 45, then 0 markers
routed, extracted                            setup -31.7 ps (TNS -266.1 ps), hold -10.9 ps
clock ECO (3 buffers)                        setup -31.7 ps, hold -10.9 ps
timing ECO (11 resized, 5 hold buffers)      setup +6.7 ps, hold -2.6 ps (final report)
=========================================== ==================

The routed top missed setup at SS on 35 endpoints, the worst
``u_pair1.slot_enable`` (-31.7 ps), and hold at FF on 6, the worst
``cpl1_tvalid`` (-10.9 ps). In run 021 the routed top came out at -12.1 ps
after its clock ECO.

The clock ECO measured the partition clock pins on the extracted
parasitics and put one buffer ahead of ``u_port0/clk`` (-15.1 to +10.5 ps
against its target at SS), one ahead of ``u_port3/clk`` (-23.6 to +2.2 ps)
and one ahead of ``u_port2/ring_clk`` (-22.3 to +3.0 ps); the other pins
were within 17.5 ps and late, which it only reports. At FF every
partition ``clk`` pin comes 27 to 34 ps after its target, since the target
comes from the top's registers, which the tree balances at SS.

The timing ECO then repaired setup with eight threshold swaps and three
upsizes (+6.8 ps, worst now ``u_pair0.u_merge.u_out_gate.u_icg/ENA``) and
hold with five buffers (worst +0.2 ps at ``u_pair1.u_link.head[10]``).
Its route took the nets of the 13 changed cells and 303 nets of their
neighbours (``eco: 13 cells new or changed, 336 nets to route again``):
1,327 markers on reading the routed database back, then 31, 2, 2 and 0.
On the final report, with the five hold buffers routed, hold at FF is
-2.6 ps (flow, both corners), so the top does not meet hold yet; the
worst paths were not read in this run.

The layout picture (``runs/rsc_top_routed.png``) is the final report's
``final_all`` image of this run, scaled down with ImageMagick.

Sign-off
--------

``signoff`` was not run on the ECO database in this run.

``signoff run signoff/rsc_top.toml -j 6`` on a copy of the routed
database before both ECO stages (``build/signoff/rsc_top_025_final``,
beside the ECOs) had passed lock, size, design, structure, equiv,
crossings, bench, grid, coverage, placement, lvs, gatesim, power, rtl,
parasitics, electrical, corners, ir, macros, exceptions, clocks,
constrained, sdc and routing, and left ``mutants`` open with the same
eight survivors as run 021 (22 of 30 caught, 73%, at least 85% needed);
``drc`` had not finished when the session's runs ended, so that run gave
no verdict. Its ``slack``
failed, as the flow had shown::

    fail setup/func/SS: -0.031739 ns (at least 0), u_pair1.slot_enable$_SDFFE_PN0P_/QN to u_pair1.slot_enable$_SDFFE_PN0P_/D; 24 of 16955 endpoints miss, by 0.2778 ns in all
    fail hold/func/FF: -0.002733 ns (at least 0), u_port0/evt_link_data[17] to u_pair0.u_link.g_event[0].u_buffer.g_entry[0].stored[17]$_DFF_P_/D; 11 of 16969 endpoints miss, by 0.01769 ns in all

What was not run
----------------

``signoff`` on the ECO database, flat timing, ``make targets-rsc_top``,
``make scan-sim-rsc_top`` and the top's idle power were not run on this
build.

A probe on the ECO database (``report_checks -path_delay min`` at FF, both
corners' parasitics) finds two endpoints under zero: the completion
stream's skid register in ``u_pair1`` from ``cpl1_tready`` (-2.6 ps) and
``u_pair1.u_link.head[10]`` (-1.5 ps). The ECO had repaired hold to
+0.2 ps before routing its buffers, so the top's timing ECO now repairs
hold to a margin of 5 ps (``TOP_ECO_HOLD_MARGIN`` in ``mk/top.mk``). That
change was committed after this run and has not been run: ``make`` reruns
the top's timing ECO stage from run 025's clock ECO database.
