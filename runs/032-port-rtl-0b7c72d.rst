Run 032: the partition on the RTL of commit 0b7c72d
=====================================================

Commit 0b7c72d lets a bad batched frame complete whatever the error close
table holds: its error close waits in the frame's own frame queue entry,
and only the freeing of that entry waits for the table. The partition was
built again from synthesis with ``make eco-rsc_port``, keeping run 027's
pins and core, on eight threads for the stages and eleven for detailed
routing and the ECO. The machine's work area was empty, so nothing of run
030 was reused.

Stages
------

========================= ============ ============ ==========================================
Stage                     Setup at SS  Hold at FF   Note
========================= ============ ============ ==========================================
synthesis                                           36,018 logic cells, 10,565 flops (+43)
floorplan                                           55.4% of the kept core
clock tree                -2.0 ps      +14.6 ps     2,964 hold buffers
global route              -56.9 ps     +15.0 ps     overflow 0, 66 hold buffers
detailed route            -46.5 ps     -3.1 ps      0 markers, 1 h 17 min
timing ECO                +5.8 ps      +0.3 ps      15 threshold swaps, nothing routed
========================= ============ ============ ==========================================

The 43 new flops are the owed error close flags (32) and the completion
pointer, and the new compare logic is most of the 1,342 new cells. The
slacks of the first four rows are on the flow's constraints; the ECO's
are on the port budgets read again on the routed tree, on which 12
endpoints missed setup by up to 46.5 ps (``dl_write_data[102]``, behind
its receive port). The worst path at global route again ran into the root
clock gate's enable, as in run 030.

The timing ECO
--------------

The first ECO repaired setup with 14 threshold swaps and hold with two
buffers, and sent the wires of the 14 swapped cells, the two buffers and
919 neighbouring nets back to the router. The router stopped on a pin
without access (``DRT-1231`` on ``u_frame_queue.close_data[22][13]/SE``),
and its second attempt, routing on top of the first one's wires, started
at 5,181 markers and still had 1,952 after 13 passes::

    eco: 16 cells new or changed, 950 nets to route again
    eco route: attempt 1 stopped on DRT-1231, wires of 1 nets taken out: net7979
    [INFO DRT-0199]   Number of violations = 1952.

Three changes to the ECO scripts followed, each tried in turn:

* A threshold swap keeps the cell's outline and its shapes on every
  routing and cut layer (checked on all 424 cells that the kit has in
  three flavours), so a swapped cell now keeps its place and wires. The
  reroute fell to 97 nets around the two hold buffers, and the route still
  stopped at the same pin and then held 323 markers for 64 passes, all
  near the receive pins at the south edge.
* A retry after ``DRT-1231`` takes out the ECO's own wires again as well.
* Hold is taken from threshold swaps first, up to the 6 ps margin where
  setup through the cell allows, and buffers are added only where hold
  still misses. One swap (``input585``, a receive input buffer, from LVT to
  RVT) took the one missing path, ``rx_tdata[129]`` to
  ``dl_write_data[129]``, from -3.1 to +0.3 ps, so no cell needed a route.
  The router, run with nothing to route, still raised 131 markers and the
  same pin-access stop on the database that its own route had left at 0,
  so it is now not run when no net changed.

The hold margin of 6 ps is thus met by swaps only: the one receive path
stands at +0.3 ps in the flow's view.

Sign-off
--------

``make signoff-rsc_port SIGNOFF_ARGS=--record`` on the ECO's database
failed on routing, LVS, parasitics and hold. The router had ended at 0
markers, yet 29 signal nets are open, all within x 18 to 37 um and y 1 to
12 um, where the receive ports and their input and hold buffers stand::

    FAIL  routing      5 of 6 items passed, 1028 s
            fail opens: 29 of 48265 signal nets open: rx_tdata[76] (hold13729/A on M1 at 18.171 2.025 um does not reach port rx_tdata[76]), ...
    FAIL  slack        34 of 36 items passed, 309 s
            fail hold/func/FF: -0.018809 ns (at least 0), rx_tdata[129] to dl_write_data[129]$_DFF_P_/D

The hold miss lies on one of the open nets, whose parasitics are partial.
The open nets end on hold buffers in the lowest rows (``hold13729`` at
x 18.1, y 1.9 um, 15 um west of its port ``rx_tdata[76]`` on the south
edge). Most markers that the ECO routes could not clear lie in the same
corner; the pin-access stop that every ECO route met
(``close_data[22][13]/SE``, at x 71.6, y 98.6 um) and the rest lie near
the top edge. The router most likely found no access to some pins and
left their nets open without counting a marker. Run 030 routed the same
pins and core clean at 54.3% utilisation; the mend's 1,342 cells took it
to 55.4%.
The verdict was ``SIGNOFF FAIL rsc_port (not signed off): 23 passed;
failed: routing, lvs, parasitics, slack``. Setup at SS was +6.5 ps,
power 28.52 mW (28.49 in run 030). Bench, coverage, gate simulation,
equivalence, crossings, clocks, electrical, grid, placement, power, IR
and DRC (42 of the die's 208 windows) passed, and mutants caught 27 of 30
and 19 of 20 in control logic. The four misses stand in ``tb/pending``;
the figures were not kept in ``runs/signoff.csv``, which still holds run
030's.

``make correlation-rsc_port`` on the same database, for reference only
since the layout is not finished: 164 of 200 endpoints within 40 ps
(82.0%), post-CTS minus routed +12.0 ps at the median; capacitance off the
fit by +1.6% on M2, +3.8% on M3 (standard error 0.6%), +1.0% on M4, +2.2%
on M5 (1.4%) and -5.6% on M6.

The layout is not finished, so the partition of run 030 (RTL of commit
45aa4cf) stays the last finished one. Mending it needs the receive corner
routed clean: a route of the open nets, or a placement that leaves the
ports' buffers more room, then the ECO and sign-off again.

.. image:: rsc_port_run032.png
