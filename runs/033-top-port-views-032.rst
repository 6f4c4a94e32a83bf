Run 033: the top on run 032's partition, to detailed route
============================================================

The top's own RTL did not change, but this machine's work area was empty,
so the top was built again with ``make route-rsc_top`` on eight threads
and thirteen for detailed routing. Its stages up to route read the
partition's LEF only, whose pins and core are fixed, so they were started
before the partition was finished.

Views of the partition's clock-tree database
--------------------------------------------

With ``ABSTRACT_SOURCE=4_cts`` the top's synthesis, floorplan and placement
ran while the partition routed. The tree step then met hold misses of up
to 77.8 ps at FF against those views, inserted 9,166 hold buffers, and
global routing failed::

    [INFO RSZ-0032] Inserted 9166 hold buffers.
    M2             1163356        215178           18.50%             6 /  0 / 2160
    M3             1442106        309998           21.50%             0 /  6 / 1492
    [ERROR GRT-0116] Global routing finished with congestion.

Views written from a clock-tree database without parasitics are not good
enough for the top's tree step.

Views of the routed partition
-----------------------------

The views were then written from run 032's routed database before its ECO
(``PORT_BUILD`` pointing at a copy of it). The LEF came out the same file
as before, so synthesis to placement stayed, and the tree step ran again
(its stamp removed by hand, since the partition's latency is an
order-only input of that stage). It inserted 3,090 hold buffers against
1,989 in run 028, most of them on ``ring_clk`` inputs of ``u_ring`` (worst
-123.9 ps at ``u_ring.in_data_q[28]/SI`` before repair).

========================= ============ ============ ==========================================
Stage                     Setup at SS  Hold at FF   Note
========================= ============ ============ ==========================================
clock tree                -42.3 ps     +9.6 ps      3,090 hold buffers
global route, 0.20        failed                    16 overflows at 14.4% usage
global route, 0.15        failed                    4 overflows, three cells by the rx0 pins
global route, 0.08        -31.5 ps     +9.5 ps      overflow 0, 798 hold buffers
========================= ============ ============ ==========================================

The overflows sat at x 59.9 to 60.4 um and y 1.1 to 2.9 um, among the
rx0 input nets at the south edge, and the router asked for a layer
adjustment of 9%, so ``grt_balance.tcl`` now sets 0.08 (commit 0abe3f6).
Detailed routing started from there (17,262 markers after its first pass,
2,663 after its second and 1,964 after its third) and was stopped then.

The partition of run 032 did not finish (29 open nets), so the top's
final stage, its ECOs and sign-off were not run on this layout, and the
top of run 031 on the RTL of commit 45aa4cf stays the last finished one.
