Run 014: rsc_top through the clock tree and global route
=========================================================

The top was built from synthesis with ``make final-rsc_top
ABSTRACT_SOURCE=4_cts`` (four threads) at commit c4371db, against views
written from the partition's clock-tree database of run 013. The partition
was still being routed, so the views carry its placed wires and built tree,
not its extracted ones. The run was stopped in the first pass of detailed
routing (8,981 violations at 60% of the pass) to free the machine for the
partition's sign-off. It reached no GDS.

Two faults of the top flow showed on the way, and both are fixed.

Partition views without their tree
----------------------------------

A first attempt read -453.6 ps of setup and -214.9 ps of hold after the tree.
``write_abstract.tcl`` set the clocks propagated only when it found a SPEF,
so a view from ``4_cts`` had ideal clocks inside, while the top's tree was
balanced for the partition's 374 ps of insertion at SS. Every boundary path
was then off by that latency. With the clocks propagated in every view::

    port clocks: u_port0/clk 1 buffers, 259.0 to 297.9 ps for 304.8 (top registers 678.9, partition 374.1)
    corners: slow setup worst slack -145.0 ps
    corners: fast hold worst slack 9.2 ps

Names that Yosys can't read back
--------------------------------

``insert_buffer`` numbers a buffer and its net alike, so the written netlist
held a wire and an instance both named ``detour8306``. Yosys stopped on it
(``Failed to detect width for identifier \detour8306``) and signoff's
structure and crossings checks could not run on the top. The buffers and nets
that ``detours.tcl`` and ``cts_balance.tcl`` add now have different suffixes.

Functional scan paths
---------------------

In functional mode the four worst paths ran from ``scan_in`` ports to the
partitions' ``scan_in`` pins (-84.6 ps, read with the functional SDC on the
tree database). The partition's view has a setup arc there, because it
cannot see that the held ``scan_en`` deselects every SI pin. The top's
functional SDC now leaves the setup of these paths to the shift mode and
keeps their hold.

Figures
-------

=============================== ============ ============
Figure                          CTS          global route
=============================== ============ ============
setup WNS at SS (flow SDC)      -145.0 ps    -91.3 ps
hold WNS at FF                  +9.2 ps      -7.9 ps
hold buffers                    8,439        10
overflow                                     0
wire length                                  668,362 um
=============================== ============ ============

The worst setup path after global route ends at ``u_port0/rx_tvalid``: the
top's receive input budget of 380 ps is the partition's own as well, so the
route from the south edge to the partition pin has no budget left. Either
the partition's receive budget has to allow for the top's route, or the
receive pins have to be registered at the top. Hold repair after global
route stalled for about 2,900 iterations at
``u_pair1.u_merge.all_entries[162]`` (-21.6 ps against its 10 ps margin) and
ended with ``RSZ-0064``. Global-route usage was 21% on M2 to M4 and 0.4% on
M7.

Not done: detailed routing, GDS, sign-off, flat timing and the targets of the
top. They need the routed partition's views, which a later run writes.
