Run 022: the partitions' ring_clk pins fed from their port (tree and global route only)
=====================================================================================

In run 020 the partitions' ``ring_clk`` pins still hung on the top's tree.
The tree builder clocked them as macros with their insertion delay, put
delay chains ahead of the top's ring registers, and the pins came 120 to
253 ps after their target at SS once routed (run 021, clock ECO log). At
100 MHz that costs no setup, but flat timing measures the top's ring
outputs against the mean over every ``ring_clk`` register and missed their
hold by 42.1 ps (run 020).

The ``ring_clk`` pins now leave the net before the tree with the ``clk``
pins (``flow/rsc_top/detach_sram_clocks.tcl``), and ``cts_balance.tcl``
feeds every partition clock pin the same way: a row of BUFx12 about 60 um
apart from the clock port, along the top of the strip and then down to the
pin. The ``ring_clk`` pins sit on the partitions' west edges, so their
feeds come down the middle of the channel beside them. The root delay of
the top's own tree now runs for each clock. The old detour buffers for
``ring_clk`` are gone.

The tree and global-route stages were run in a work area of their own from
run 020's placed database (global route on two threads), to judge the
change before a detailed route::

    port clocks: u_port0/ring_clk fed from its port through 4 buffers, 172 um
    port clocks: u_port3/ring_clk fed from its port through 12 buffers, 652 um
    port clocks: 19 buffers at the root of the top's ring_clk tree, latest partition pin 511.5 ps for 505.1
    port clocks: u_port0/ring_clk 12 buffers, 197.0 to 498.1 ps for 505.1 (top registers 709.7, partition 204.6)
    port clocks: u_port3/ring_clk 0 buffers, 511.5 to 511.5 ps for 505.1 (top registers 709.7, partition 204.6)

The feed to ``u_port3`` is the longest, so the top's ring registers are
delayed to about 710 ps to meet it, and the nearer partitions get delay
buffers at their pins (23 in all). That costs nothing in a 10 ns domain,
and the crossings to ``clk`` are timed without clock latency.

================================================ ================= =================
Figure                                           Run 020           Run 022
================================================ ================= =================
``ring_clk`` pins against target, SS             +120 to +253 ps   -18 to -5 ps
``ring_clk`` pins against target, FF             +96 to +167 ps    -7 to +18 ps
``clk`` pins against target, SS                  -29 to +1 ps      +1 to +8 ps
setup WNS at SS after the tree (flow)            -11.4 ps          -11.4 ps
hold WNS at FF after the tree (flow)             +9.9 ps           +9.9 ps
hold buffers in the tree step                    1,254             1,296
setup WNS at SS, global route (flow)             -12.9 ps          -10.9 ps
hold WNS at FF, global route (flow)              +10.0 ps          +9.9 ps
hold buffers at global route                     739               731
================================================ ================= =================

The pin figures for run 020 are from its routed database (clock ECO of run
021, before its buffers); those for run 022 are on placement estimates of
the global-routed database. On the same estimates the worst setup endpoint
is a link SRAM address (-6.9 ps, both corners loaded) and the smallest hold
slack into a partition's ring inputs is 66.9 ps.

What was not run
----------------

This version was not routed: detailed route, the ECO and sign-off of the
top take about five hours and were left for the next rebuild. Flat timing
was therefore not measured with it.
