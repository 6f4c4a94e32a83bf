Run 012: rsc_port to GDS and its first whole signoff run
=========================================================

The partition was rebuilt from a clean work area with ``make final-rsc_port``
(eight threads) on RTL 258c574 and the flow of commit 5435588, in which the
scan chains are re-ordered along the clock tree after CTS. An identical run
(011) reached GDS on a machine that was later replaced, and its database was
lost with it. Placement and the tree repeated its figures exactly; detailed
routing did not repeat pass for pass.

============================== ============ ============
Figure                         Run 008      Run 012
============================== ============ ============
hold buffers after the tree    10,182       3,133
setup WNS at SS after the tree -11.3 ps     +3.4 ps
hold WNS at FF after the tree  -0.9 ps      +15.0 ps
setup WNS at SS, global route  -20.2 ps     +1.2 ps
hold WNS at FF, global route   +14.7 ps     +13.3 ps
global-route overflow          0            0
wire length, global route                   416,135 um
detailed-route violations      not finished 0
setup WNS at SS, extracted                  -18.1 ps (1 endpoint)
hold WNS at FF, extracted                   +11.4 ps
standard cells at the end                   47,470 (7,247 um2)
============================== ============ ============

Detailed routing took 4 h 25 min (``DRT-0199``: 19,220, 3,164, 2,412, 198,
43, 16, then 2 and 1 for eight passes, then 0). This machine ran it about
three times slower than run 011's.

``signoff run signoff/rsc_port.toml --out build/signoff/rsc_port_012``::

    SIGNOFF FAIL rsc_port (not signed off): 23 passed; failed: structure, crossings, slack, electrical, record
    fail constant_output: 10 constant outputs not listed under [[allow]] what = "constant_output": evt_close_data[0], evt_close_data[1], pay_tuser[1], pay_tuser[2], pay_tuser[58] and 5 more
    fail unlisted/func: 1028 crossings with no [[crossing]] entry: u_ring.core_addr[9] (ring_clk) to u_ring.u_req_ack.busy_q (clk), ...
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    fail setup/func/SS: -0.018063 ns (at least 0), _59560_/QN to evt_close_data[9]$_DFF_P_/D; 1 of 21639 endpoints miss

DRC, LVS, routing, grid, IR drop, power, equivalence, gate-level simulation,
bench, coverage and mutants passed. The misses are listed in ``tb/pending``.
The constant outputs are descriptor fields that are zero at a partition by
design (port number, reserved bits) and need ``[[allow]]`` entries with their
reason. The crossings are the ring node's request-acknowledge handshake with
held data, which needs its ``[[crossing]]`` entries. The scan outputs need an
output buffer, and the one setup miss of 18 ps is for the timing ECO stage
(``make eco-rsc_port``), which exists but has not been run.

``make correlation-rsc_port`` failed: 191 of the 587 worst routed endpoints
(32.5%) were within 40 ps of their post-CTS slack, against 90% needed. The
median difference is +11.9 ps, but the ring output ports differ by up to
5.1 ns, which points at the two runs treating the ring output budget
differently, not at the RC values. The RC fit printed no result and has to be
looked at. Targets, idle power, flat timing and the scan shift simulation were
not run on this database.

The run's figures line::

    synth_cells=36488 cell_area_um2=7161.9 wire_length_um=3.3087e+05 power_mw=28.401 setup_slack_ns=-0.018063 hold_slack_ns=0.011398 timed_endpoints=54743

The ``record`` check failed because the run was not made with ``--record``,
so ``runs/signoff.csv`` has no row for the partition yet.
