Run 019: the partition rebuilt with its receive budgets, and a trial top
=========================================================================

The machine was replaced, so the partition was built again from a clean
work area (``make eco-rsc_port``, commit 1fcfb59) with new receive budgets.
In run 018 the receive inputs into the partitions missed hold at FF by
27.1 ps while their setup at SS had about 10 ps to spare, so no delay on
the top's wire could serve both. The partition now allows for the top's
route and clock offset itself:

================= ========== ========== ==========
Partition port    Latest     Earliest   Run 018
================= ========== ========== ==========
``rx_tdata`` and  420 ps     -40 ps     380, 0 ps
the rest of the
stream
``rx_tvalid``     380 ps     -40 ps     380, 0 ps
================= ========== ========== ==========

``rx_tvalid`` keeps 380 ps because it also opens the root clock gate, which
had 38.5 ps to spare there (run 015).

The partition
-------------

The tree step added 4,124 hold buffers (3,133 in run 013), most of them on
the receive inputs. Detailed routing took 3 h 24 min on eleven threads
(``DRT-0199``: 19,573, 3,567, 2,690, then 268 down to 30, which held for
three passes, then 1 and 0). The ECO found one setup endpoint and fixed it
with two threshold swaps::

    corners: slow setup worst slack -12.2 ps
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 2 cells new or changed, 7 nets to route again

Its route found 72 markers after pass 0 and none after pass 2.

=============================== ============ ============
Figure (flow, both corners)     Run 013/016  Run 019
=============================== ============ ============
setup WNS at SS after the tree  +3.4 ps      +3.4 ps
hold WNS at FF after the tree   +15.0 ps     +15.0 ps
hold buffers after the tree     3,133        4,124
setup WNS at SS, global route   +2.2 ps      +3.0 ps
hold WNS at FF, global route    +12.8 ps     +13.7 ps
setup WNS at SS, routed         -13.3 ps     -12.2 ps
hold WNS at FF, routed          +9.6 ps      +7.1 ps
setup WNS at SS after the ECO   +11.6 ps     +8.5 ps
hold WNS at FF after the ECO    +9.5 ps      +7.1 ps
=============================== ============ ============

``signoff run signoff/rsc_port.toml --record`` on the ECO's database
(``build/signoff/rsc_port_019``, 29 minutes on ten threads)::

    SIGNOFF PASS rsc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup at SS is +8.5 ps and hold at FF +7.1 ps over 54,743 endpoints, the
static drop 0.48% (VDD, 3.38 mV), the worst clock slew 47.5 ps, coverage
99.2% of lines and 99.3% of branches, and mutants 90% (27 of 30; control
logic 20 of 20). ``make scan-sim-rsc_port`` shifts all five chains and
``make targets-rsc_port`` meets every target (SLVT 0.5% of 45,539 cells,
99.4% of 10,435 flops gated) on this database.

A trial top
-----------

The top's flow changes were tried on a top of their own
(``FLOW_BUILD`` outside the build folder), built on views written from the
partition's global-route database. These views come before the partition's
routing, so the trial's timing only judges the flow and is no result of the
design.

* The row of cells right above the partitions had its VSS rail fed only in
  the channels, 160 um apart, because the M5 straps stop about 1.6 um above
  the partitions. That row carried run 018's worst static drop (18.3 mV). A
  check after the grid found it as the only rail with a feed gap over 20 um,
  and ``flow/rsc_top/rail_feeds.tcl`` now removes that row segment with its
  27 tap and end cells. A placement blockage there had failed the
  legaliser's check on the tap cells.
* Before any clock repeater, ``flow/rsc_top/clock_wires.tcl`` moves a
  register or gate more than 50 um from its leaf buffer to the nearest leaf
  net of the same tree: 11 pins moved, and 22 repeaters were left (32 in run
  018).
* Register balancing ran away. A few registers on a leaf net that also
  clocks gates got six buffers in front of that leaf, so the gates below it
  were delayed twice, and the second round dragged every group to a group
  200 ps late::

      register balance: 137 groups, registers' mean 715.0 ps, latest group 788.1 ps, target 768.1 ps
      register balance: 443 buffers
      register balance: 137 groups, registers' mean 792.5 ps, latest group 994.6 ps, target 974.6 ps
      register balance: 1158 buffers

  Such a group is now delayed at its own registers, and a lower group
  counts what was added above it. The second round then added 9 buffers and
  left the mean at 772.1 ps.

With the fix, the tree step's repair left -74.3 ps of setup and -55.4 ps
of hold after 10,382 hold buffers (run 018: -24.8 ps, +5.5 ps and 3,257
buffers, at a hold margin of 10 ps against 25 ps here). The setup misses are
the receive valid inputs before the global-route balance of the partition
pins (-58.4 ps at ``u_port0/rx_tvalid``) and the merge's output gate
enables; the hold misses are scan inputs between neighbouring registers
(-45.8 ps at ``u_pair1.u_merge.g_port[0].u_buffer.stored[0]``).
At global route the stage's repair stopped at -98.2 ps of setup on
``u_port0/rx_tvalid`` (32 endpoints), and its hold repair stayed at
-31.8 ps on a scan input (``hw0_tdata[427]``) for over a thousand
iterations, so the trial was stopped there. Until the top is built on the
routed partition's views, the tree step's hold can't be told apart from
what these early views bring. The hold margin goes back to 10 ps, run 018's
setting, and the routed top's timing ECO is meant for what detailed routing
loses.

What was not run
----------------

The top was not built on the routed partition's views in this run, so it
has no routed database, no sign-off and no flat timing with the new
partition. Run 018's top figures in ``tb/pending`` remain the latest.
Correlation was not measured again.
