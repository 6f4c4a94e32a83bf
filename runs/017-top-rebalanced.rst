Run 017: the top rebuilt on the signed-off partition, its clocks balanced at global route
=========================================================================================

The top was built again from synthesis (``make final-rsc_top``), now on the
views of run 016's signed-off partition (``ABSTRACT_SOURCE=6_final``, one
corner a session), with the changes that run 015 called for (commit
f64188b):

* ``flow/rsc_top/grt_balance.tcl`` measures the partitions' ``clk`` pins
  against the top registers' mean on global-route parasitics, before the
  stage's repair, and delays early pins by buffers;
* the flow SDC times the scan inputs at the shift period, so that repair
  adds the hold delay that both modes need on them;
* ``rst_n`` and ``ring_rst_n`` get an input delay, so the synchronisers'
  first stages are bounded by their max delays;
* ``SLEW_MARGIN`` 30 at the top;
* the ``ring_clk`` pin stands 4 um clear of the other west-edge pins.

Clock balance
-------------

Global-route parasitics give the routed clock offset: on run 015's
database they put the top registers' mean 447.8 ps after ``u_port0/clk``,
where the routed database had 446.1 ps. In this run the tree step balanced
the pins for 377.8 ps on placement estimates; at global route the target
was 460.0 ps::

    grt balance: top registers 810.9 ps, partition 350.9 ps, pin target 460.0 ps
    grt balance: u_port0/clk 1 buffers, 424.9 to 451.1 ps for 460.0
    grt balance: u_port1/clk 2 buffers, 406.2 to 457.9 ps for 460.0
    grt balance: u_port2/clk 0 buffers, 450.4 to 450.4 ps for 460.0
    grt balance: u_port3/clk 1 buffers, 444.3 to 470.6 ps for 460.0

The build is that of commit f64188b; the gate splitting described below
came after it. The first version of the balancing stopped on a variable that the global-route stage erases
(``CTS_BUF_LIST``), and the second crashed in ``insert_buffer`` (SIGFPE in
the legaliser) until one ``detailed_placement`` ran before it.

Global route, detailed route and final
--------------------------------------

After the stage's repair (950 hold buffers), global route gave -67.4 ps of
setup at SS with a TNS of -187 ps over 8 endpoints (run 014: -91.3 ps and
-7,791 ps), hold -8.0 ps at FF and no overflow. The misses left are port
terms into clock-gate enables (``hw0_tready`` into the merge's output gate,
``cpl0_tready`` into the completion skid gate) and the receive inputs into
the partitions' root gates (-15 to -35 ps).

Detailed routing took 1 h 34 min on eleven threads. Violations went 14,017,
2,298, 1,675, 48, 6, 5, 5, then 0: the ``ring_clk`` markers are gone. The
final stage gave 561,832 um of wire (run 015: 616,642 um) and, with the
flow SDC, -66.1 ps of setup at SS and -8.5 ps of hold at FF.

Sign-off and own checks
-----------------------

``signoff run signoff/rsc_top.toml`` on this GDS, with the partition's
views of run 016 (``build/signoff/rsc_top_017``)::

    SIGNOFF FAIL rsc_top (not signed off): 24 passed; failed: slack; open: mutants, ir, clocks, electrical

``slack`` failed only on the pending row for output hold at FF, under which
nothing fails any more; the row was removed, and ``signoff run --only
slack`` then gave ``OPEN slack 32 of 36 items passed``. Every check that
misses is now on the pending list, so a whole run would end OPEN, not PASS. ``levels`` passes now that the
partition's own run passes, and ``routing`` and ``drc`` pass.

================================ ============================ ============================
Item                             Run 015                      Run 017
================================ ============================ ============================
Setup at SS                      -96.2 ps, 376 endpoints      -38.6 ps, 1 endpoint
Output setup at SS               -57.3 ps, 4 endpoints        -10.0 ps, 1 endpoint
Hold at FF                       -44.6 ps, 234 endpoints      -7.1 ps, 60 endpoints
Output hold at FF                -11.5 ps, 310 endpoints      passes
Slew at SS (limit 320 ps)        122 pins, worst 440 ps       11 pins, worst 353 ps
Port-register skew at SS         117.6 ps (limit 47.2 ps)     83.2 ps
Clock slew at TT (limit 60 ps)   102.9 ps on 6 pins           117.6 ps on 4 pins
Static IR drop VDD, VSS          2.62%, 2.76%                 2.62%, 2.76%
Router markers                   2                            0
Wire                             616,642 um                   561,832 um
Line, branch coverage            99.1%, 98.9%                 99.1%, 98.9%
Mutants (all, control)           22 of 30, 18 of 20           22 of 30, 18 of 20
================================ ============================ ============================

The one setup endpoint is ``hw0_tready`` into the merge's output gate
enable, the output-setup one a partition's scan output crossing the die to
the west edge, and the hold misses the receive inputs into the partitions
at FF (``rx2_tvalid`` to ``u_port2/rx_tvalid``, -7.1 ps). IR drop is worst
at the partitions' supply terminals (18.4 mV at ``u_port0``, 19.3 mV at
``u_port1``). On VDD the top's own cells see at most 11.4 mV, so there the
drop is in feeding each partition's current into the grid; on VSS cells
beside the partitions reach 18.1 mV as well, so the bump map needs work
too. The idle power check gives 1.2% of the sustained load for the top
(3.76 of 304.0 mW) and 0.3% for the partition.

Flat timing (``make flat-timing``, both netlists and stitched SPEF) no
longer has unconstrained endpoints:

============================= ================== ==================
Run                           Run 015            Run 017
============================= ================== ==================
func, SS, setup               -96.2 ps           -46.2 ps (TNS -120 ps)
func, FF, hold                -53.5 ps           -34.9 ps (TNS -900 ps)
shift, SS, setup              passes             passes (+2,200.9 ps)
shift, FF, hold               -32.7 ps           -18.7 ps (TNS -5,956 ps)
unconstrained endpoints       2 in every run     none
============================= ================== ==================

Flat setup is worst at the merge's output gate enable (-46.2 ps) and at
``u_port0/wake_q`` (-32.0 ps), a path that crosses the boundary and that
the top times only through the view. ``make targets-rsc_top`` passes (SLVT
0.4% of 39,593 cells, 91.8% of flops gated, channels 8.0 um, utilisation
73.3%) and ``make scan-sim-rsc_top`` shifts all 23 chains.

Why the gate enables still miss
-------------------------------

The merge's output gate clocks 705 registers spread over 140 by 30 um. The
tree builder clocks it 346 ps ahead of the reference register, so a port
term into its enable has 470 ps of input budget and about 100 ps left. A
trial on a copy of this run's placed database (not part of this run's
result) split every gate with more than 96 registers into copies, one for
each cluster of registers found by halving along the longer side (the two
output gates into eight each, the twelve merge buffer gates into four
each, 50 gates added). At global route it gave -46.5 ps of setup with a TNS
of -76 ps, the worst endpoint then being a receive input, and ``signoff``
equivalence passed on its clock-tree database. Its global route's last
incremental pass had not finished after 40 minutes and was stopped. The
script is ``flow/common/split_gates.tcl``; the next build of the top uses
it.

What was not run
----------------

The partition's correlation (post-CTS against routed slack) was not run
again; the partition did not change except for the ECO.
