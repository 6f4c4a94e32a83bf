Run 018: the top with split gates, balanced register groups and a denser grid
=============================================================================

The top was built again from synthesis (``make final-rsc_top``) on the views
of run 016's signed-off partition, with the changes that run 017's misses
called for (commits 377c6e0 to the global-route layer setting):

* clock gates of more than 96 registers are split by cluster before the
  tree (``flow/common/split_gates.tcl``, 50 gates added, each output gate of
  the merges into eight);
* after the tree, loads more than 50 um from their clock driver get
  repeaters (``flow/rsc_top/clock_wires.tcl``, 32 added), and each group of
  registers behind one gate or leaf buffer is delayed towards the latest
  group (``flow/rsc_top/register_balance.tcl``), on placement estimates and
  again on global-route parasitics;
* global route adds repeaters on signal wires over 150 um;
* M8 and M9 straps repeat every 5.4 um instead of 21.6 um, and the bump map
  feeds the three straps of a pad's net under each pad.

Clock tree and global route
---------------------------

In the tree step the register groups spread from 745 to 822 ps (mean
against latest group); 430 buffers brought every group within 20 ps of the
target::

    register balance: 139 groups, registers' mean 745.3 ps, latest group 821.7 ps, target 801.7 ps
    register balance: 430 buffers
    register balance: 139 groups, registers' mean 807.2 ps, latest group 823.4 ps, target 803.4 ps
    register balance: 2 buffers

On global-route parasitics the groups had moved apart again, and 108 more
buffers closed them::

    register balance: 139 groups, registers' mean 883.4 ps, latest group 918.7 ps, target 898.7 ps
    register balance: 105 buffers

The first global route stopped on GRT-0116 with 4 overflows on M2 and M4 at
15% usage, and the router asked for a smaller layer reduction. At 20%
instead of 25% it routed with none. Hold repair in the tree step took 3,257
buffers (4,647 in the split-gate trial of run 017) and at global route 251
(950 in run 017). The last incremental global route took 31 s.

At global route, after the stage's repair, setup at SS was -23.7 ps over 4
endpoints (TNS -62.6 ps, worst ``u_port0/rx_tvalid``) and hold at FF
+5.6 ps, against -67.4 ps (TNS -187 ps) and -8.0 ps in run 017, with no
overflow.

Detailed route and final
------------------------

Detailed routing on eleven threads was slower than in run 017: the first
pass took 38 minutes (27 in run 017) and the second 27 (14). The M7 straps
now carry four times as many vias up to M8, which the router has to work
around. Violations went 13,827, 2,372, 1,614, 90, 14, 14, then 0, in
2 h 28 min. The final stage, with the flow SDC, gave -32.4 ps of setup at
SS (TNS -208 ps) and -19.1 ps of hold at FF (run 017: -66.1 and -8.5 ps), so
the routed clock moved against global route once more. The top's timing ECO
(``make eco-rsc_top``), written for this run, has not been run yet.

Sign-off and own checks
-----------------------

``signoff run`` on this GDS with every check but ``drc`` (``--only``, so
no sign-off verdict is possible, ``build/signoff/rsc_top_018``), and ``drc``
alone in a run of its own::

    SIGNOFF FAIL rsc_top (not signed off): 23 passed; failed: electrical, record; open: mutants, ir, slack, clocks

``electrical`` failed only because slew now passes under its pending row,
and ``record`` on run 017's figures in ``runs/signoff.csv``; the row was
removed and the figures updated. Equivalence, LVS, routing, grid, gate-level
simulation, the bench, coverage and ``levels`` pass.

=============================== ========================== ==========================
Item                            Run 017                    Run 018
=============================== ========================== ==========================
Setup at SS                     -38.6 ps, 1 endpoint       -20.5 ps, 17 endpoints
Output setup at SS              -10.0 ps, 1 endpoint       -33.4 ps, 3 endpoints
Hold at FF                      -7.1 ps, 60 endpoints      -27.1 ps, 684 endpoints
Slew at SS (limit 320 ps)       11 pins, worst 353 ps      passes
Port-register skew at SS        83.2 ps, 1,466 registers   118.6 ps, 4 registers
Clock slew at TT (limit 60 ps)  117.6 ps on 4 pins         68.1 ps on 1 pin
Static IR drop VDD, VSS         2.62%, 2.76%               1.29%, 2.61%
Wire                            561,832 um                 541,949 um
Mutants (all, control)          22 of 30, 18 of 20         22 of 30, 18 of 20
=============================== ========================== ==========================

The register groups now stand within 20 ps of each other, and only four
port registers miss their skew limit, all of them registers that the tree
left far from their leaf buffer and that a clock repeater now drives late
(worst ``u_pair1.u_cpl.taken``, 118.6 ps after the mean). Such a register
should be moved to a nearer leaf net, not repeated. The denser grid halved
the drop at the partitions' terminals (VDD 9.1 mV, VSS 8.6 mV); what is left
on VSS is one row of cells above ``u_port3`` (y = 131.2 um, 501 cells over
12 mV, worst 18.3 mV), whose rail is fed from too few vias there.

Hold got worse. Balancing the groups raised the top's registers' mean from
810 to 903 ps at global route, and every partition clock pin was delayed as
much. The longer clock paths spread the corners apart, so at FF the
partitions' registers come later against the top's mean than at SS, where
they are balanced. The receive inputs into ``u_port0`` now have +9.9 ps of
setup at SS and -27.1 ps of hold at FF, a window that no delay on the top's
wire can serve. The receive budget of the partition (380 ps) and the
partition pins' balance at one corner only are the causes; both need the
partition rebuilt, or the pins balanced for the hold window at FF.

Flat timing (``make flat-timing``): func SS setup -32.3 ps (TNS -372 ps),
func FF hold -43.4 ps (TNS -6,045 ps), shift SS setup passes, shift FF hold
-28.2 ps (TNS -3,955 ps). ``make targets-rsc_top`` passes (SLVT 0.7% of
37,778 cells, 91.8% of flops gated, channels 8.0 um), ``make
scan-sim-rsc_top`` shifts all 23 chains, and the idle power of the top is
1.8% of the sustained load (5.64 of 305.4 mW). ``make xcheck``, ``make
scan-sim-rsc_port`` and ``make model`` were run again on the same commits
and pass.

What was not run
----------------

The top's timing ECO. The ``drc`` check of this run was started apart from
the others; its result is in ``build/signoff/rsc_top_018_drc`` and is
given in the README only if it finished before this record was written.
