Run 029: the partition on the RTL of commit d91fb6c, with its pins and core kept
==================================================================================

Commits 852fd2c and d91fb6c changed the partition's issue stage: a sweeper
visit waits while a header is in the issue register, an install waits for
the frames that arrived before the ring node handed it over, and the
frames that arrived later wait for the install. The partition of run 027
no longer holds the design, so it was built again from synthesis with
``make eco-rsc_port``. Eight threads for the stages, eleven for detailed
routing and the ECO.

The top had already been routed on run 027's partition when the RTL
changed (run 028). To keep that layout, this run keeps run 027's pins and
core (commit 50d8c43): ``flow/rsc_port/pin_positions.tcl`` holds the 893
signal pins as run 027 placed them, read as ``FOOTPRINT_TCL``, and the
core stays at 149.688 x 124.740 um (``RSC_CORE_SIZE``), where the
synthesized area alone would have given 149.580 x 124.200 um. The LEF
abstract written from this run is the same file as run 027's, so the top
reran only its final and ECO stages.

The first try stopped in the IO placement step::

    place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
    ... Assertion '__n < this->size()' failed.
    Signal 6 received
     6# ppl::IOPlacer::initConstraints(bool) in /usr/local/bin/openroad.bin

The stock step skips ``place_pins`` under ``FOOTPRINT_TCL``, but it erases
that variable before it looks, and ``place_pins`` fails on a block whose
pins are all placed. ``flow/rsc_port/pins.tcl`` now replaces ``place_pins``
for that session when no pin is left unplaced (commit 0c5cfeb). A second
try, on commit 852fd2c, was stopped in detailed routing when the install
fix of commit d91fb6c was made.

Stages
------

========================= ============ ============ ==========================
Stage                     Setup at SS  Hold at FF   Note
========================= ============ ============ ==========================
synthesis                                           33,795 logic cells, 10,442 flops
floorplan                                           53.7% of the kept core
clock tree                +1.6 ps      +14.9 ps     5,907 hold buffers, 45,486 cells
global route              +0.5 ps      +15.0 ps     overflow 0, 65 hold buffers
detailed route            +16.8 ps     +7.2 ps      0 markers, 55 min 50 s
clock and timing ECO      +18.7 ps     +8.3 ps      no clock buffer out, 1 hold buffer
========================= ============ ============ ==========================

Detailed routing went 17,295, 3,050, 2,241, 154, 19, then 2 for sixteen
passes, 1, 1, then 0 markers. The clock step found no register more than
35.4 ps after the mean arrival (345.2 ps at SS), so it took nothing out.

Sign-off
--------

``signoff run signoff/rsc_port.toml --record`` on the ECO's database
(``build/signoff/rsc_port``, 13 minutes beside the top's ECO)::

    PASS  slack        36 of 36 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 585 s
    PASS  ir           2 of 2 items passed, 791 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================== ============== ==============
Figure                      Run 027        Run 029
=========================== ============== ==============
setup at SS                 +14.4 ps       +17.7 ps
hold at FF                  +8.6 ps        +8.3 ps
static IR drop              0.48%          0.49%
wire length                 326 mm         306 mm
power (workload)            28.45 mW       28.40 mW
=========================== ============== ==============

Own checks on the final database: ``make targets-rsc_port`` (SLVT 0.5% of
45,564 cells, 99.4% of 10,442 flops behind clock gates), ``make
scan-sim-rsc_port`` and ``make views-rsc_port`` pass; ``make xcheck``
passes on the RTL of commit d91fb6c.

Correlation
-----------

``make correlation-rsc_port`` fails on the per-layer RC::

    layer    share    C flow     C RCX   C err    +-     R flow      R RCX   R err    +-  verdict
    M2       18.6%    0.1902    0.1863   +2.1%  0.9%    0.02987    0.02976   +0.4%  0.0%  PASS
    M3       43.2%    0.1693    0.1617   +4.7%  0.6%    0.03145    0.03129   +0.5%  0.0%  FAIL not measured closely enough
    M4       21.9%    0.1864    0.1804   +3.4%  0.7%    0.01816    0.01800   +0.9%  0.0%  PASS
    M5       10.5%    0.1678    0.1577   +6.4%  1.5%    0.01913    0.01898   +0.8%  0.0%  FAIL
    M6        5.8%    0.1650    0.1697   -2.8%  1.5%    0.01199    0.01187   +1.0%  0.0%  FAIL not measured closely enough
    rc-fit: FAIL on M3, M5, M6 (within 5.0% needed on every signal layer, M2 to M6)
    slack-compare: 199 of 200 within 40 ps of post-CTS (99.5%)
    slack-compare: post-CTS minus routed, median +5.5 ps, largest +48.3 ps at dl_write_data[131]$_DFF_P_/D

The slack figure holds. The M5 capacitance that the fit finds moves with
the layout: 0.1670 fF/um in run 023, 0.1687 in run 027 and 0.1577 here,
with a standard error of 1.5%, so the kit's 0.1678 fF/um (set from run 023
in commit 11bb5bf) lies 6.4% above this layout's fit. M3 and M6 lie within
5%, but not by two standard errors. The miss stands in ``tb/pending``. A
value near the middle of the three fits (about 0.163 fF/um) would lie
within 3.5% of each, but changing it means building both levels again, so
it was not done in this run.
