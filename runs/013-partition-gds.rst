Run 013: rsc_port to GDS again, with the sign-off fixes of run 012
===================================================================

The machine was replaced again, so the partition was rebuilt from a clean
work area with ``make final-rsc_port`` on RTL 258c574 (the top's ring node
has a comment changed since) and the flow of commit 0724010. Placement, the
tree and repair ran on eight threads, detailed routing on eleven
(``ROUTE_CORES``, new). Against run 012 the flow changed in one place: the
scan restitch after the tree now gives each ``scan_out`` a port buffer of
its own. In run 012 the restitch had removed the buffer that placement put
there, and signoff failed ``electrical/port_buffers`` on ``scan_out[0:3]``.

The constant outputs and the ring node's crossings were listed in
``signoff/rsc_port.toml`` first, and checked on this run's tree database
before routing (``--only structure,crossings``, both pass). The ten constant
outputs are the descriptor's and the completion word's port field, which the
top fills in, and descriptor bits 63:58, which are reserved. The crossings
are the four-phase handshake: request, acknowledge and the core's ready flag
into synchronisers, and the held address, write flag, write data, staging
registers, read data and error flag as qualified data.

Figures
-------

============================== ============ ============
Figure                         Run 012      Run 013
============================== ============ ============
setup WNS at SS after the tree +3.4 ps      +3.4 ps
hold WNS at FF after the tree  +15.0 ps     +15.0 ps
hold buffers after the tree    3,133        3,133
setup WNS at SS, global route  +1.2 ps      +2.2 ps
hold WNS at FF, global route   +13.3 ps     +12.8 ps
global-route wire              416,135 um   416,305 um
detailed-route time            4 h 25 min   3 h 41 min
setup WNS at SS, extracted     -18.1 ps     -13.3 ps
hold WNS at FF, extracted      +11.4 ps     +9.6 ps
============================== ============ ============

Detailed routing went 18,931, 3,094, 2,468, 192, 9, then 4 to 1 for
nineteen passes, then 0 (``DRT-0199``).

Sign-off
--------

``signoff run signoff/rsc_port.toml --record --out
build/signoff/rsc_port_013`` took 24 minutes::

    SIGNOFF FAIL rsc_port (not signed off): 25 passed; failed: electrical, record; open: slack
    fail slew/func/FF: 7 pins over; worst _47513_/A2 0.3222 ns (at most 0.32), _47511_/B 0.3222 ns (at most 0.32)
    fail pending/port_buffers: nothing fails under the pending row rsc_port:electrical:port_buffers: remove the row
    fail setup/func/SS: -0.013266 ns (at least 0), _59560_/QN to evt_close_data[9]$_DFF_P_/D; 1 of 21639 endpoints miss
    fail pending/*: nothing fails under the pending row rsc_port:record: remove the row

    figures: ... synth_cells=36488 cell_area_um2=7164.9 wire_length_um=3.3099e+05 power_mw=28.403
             setup_slack_ns=-0.013266 hold_slack_ns=0.009577 timed_endpoints=54743

Structure, crossings, port buffers and the record now pass; the two pending
rows that failed are the ones these fixes made stale, and they are removed.
The figures went into ``runs/signoff.csv``. DRC, LVS, routing, IR drop,
equivalence, RTL comparison, gate-level simulation, bench, coverage and
mutants pass as in run 012. What is left is one setup endpoint and one net
whose seven loads see 2 ps more slew than the limit at FF after extraction.

Timing ECO, on a copy
---------------------

``eco_timing.tcl`` was run on a copy of this database (four threads, outside
the build), since the sign-off above was still reading the build. Its first
try stopped at ``detailed_route`` (``DRT-0509``: the layer flags are gone;
``set_routing_layers`` now names them), and asked for 227 hold buffers,
because it repaired hold to the flow's 15 ps margin on a database that met
hold at +9.6 ps. It now repairs only misses, and runs ``repair_design``
first for the slew. The second try resized one cell for the setup endpoint,
added one buffer for the slew and found no hold miss::

    eco: 2 cells new or changed, 7 nets to route again

Its detailed route did not finish. The router's first pass ran over the
whole die although only seven nets had lost their wires (10% of the pass,
with no violation, in 8 min 38 s on four threads), and the try was stopped
to land this work. The ECO's slack after routing is therefore not known,
and the stage has to be made to route only around the changed nets (a
region for the router, or the changed nets alone) before it is used.

Correlation
-----------

``make correlation-rsc_port`` fails, now with figures. The RC fit stopped on
``TAPER`` in the routed DEF in run 012 and reports since that fix::

    layer    share    C flow     C RCX   C err     R flow      R RCX   R err  verdict
    M2       18.4%    0.1845    0.1960   -5.8%    0.04623    0.02972  +55.5%  FAIL
    M3       40.9%    0.1540    0.1679   -8.3%    0.03633    0.03127  +16.2%  FAIL
    M4       23.2%    0.1894    0.1838   +3.1%    0.02031    0.01799  +12.9%  FAIL
    M5       12.0%    0.1716    0.1623   +5.7%    0.01930    0.01898   +1.7%  FAIL
    M6        5.6%    0.1761    0.1673   +5.3%    0.01186    0.01186   +0.0%  FAIL

The flow's capacitance is within 3 to 8% of the extracted one, and its
resistance is high on M2 to M4. The slack comparison read the port budgets
with ideal clocks in run 012, and kept the last of an endpoint's group
paths, which put a ring output register 5 ns apart. With both fixed::

    slack-compare: 456 of 586 worst routed endpoints within 40 ps of post-CTS (77.8%)
    slack-compare: post-CTS minus routed, median +13.0 ps, largest -241.0 ps at _59551_/ENA

Targets
-------

``make targets-rsc_port`` on the extracted database::

    info  rsc_port core utilization 58.4% (no limit)
    PASS  rsc_port SLVT share of 44588 cells 0.5% (at most 25%)
    PASS  rsc_port flops behind clock gates, of 10435 99.4% (at least 85.0%)
    info  rsc_port clk skew at slow 355.3 ps (no limit)
    info  rsc_port clk latency at slow 422.0 ps (no limit)
    info  rsc_port ring_clk skew at slow 131.8 ps (no limit)

The clock skew counts the SRAMs' own buffers, which are clocked about one
gate ahead of the registers around them on purpose (run 004).

``make scan-sim-rsc_port`` shifted a pattern through all five chains of the
routed netlist, each ending in its new port buffer::

    chain 0 on clk: 2527 flops, 2527 inversions, 97 bits out, 0 wrong
    chain 4 on ring_clk: 325 flops, 325 inversions, 96 bits out, 0 wrong
    PASS scan shift: 5 chains

Not run on this database: idle power and flat timing, which need the routed
top.
