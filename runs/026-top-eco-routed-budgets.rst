Run 026: the top's timing ECO on port budgets read from the routed tree
=====================================================================

Run 025's top (on run 024's partition) to its timing ECO again, twice,
from run 025's clock ECO database; nothing before that stage was rebuilt.
Eleven threads for the ECOs, ``signoff`` on its default core count.

First ECO: hold repaired to 5 ps (commit 20a20ec)
-------------------------------------------------

``make eco-rsc_top`` with ``TOP_ECO_HOLD_MARGIN`` 5 (run 025 had missed
hold by 2.6 ps once its hold buffers were routed)::

    [INFO RSZ-0051] Resized 11 instances: 3 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 32 hold buffers.
    eco: 40 cells new or changed, 761 nets to route again
    corners: slow setup worst slack 6.9 ps
    corners: fast hold worst slack 4.2 ps

Detailed routing went 2,405, 146, 72, 5, 5, then 0 markers. ``make
signoff`` then ran its chain: ``signoff`` passed the partition again
(``SIGNOFF PASS rsc_port: 28 passed``, run 024's database) and failed the
top on slack, with ``mutants`` open as before and every other check,
``drc`` included, passing::

    fail setup/func/SS: -0.011354 ns (at least 0), hw0_tready to u_pair0.u_merge.u_out_gate.u_icg/ENA; 3 of 16955 endpoints miss, by 0.01338 ns in all
    SIGNOFF FAIL rsc_top (not signed off): 28 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Diagnosis
---------

The flow had the same path at +6.9 ps. Its cells, wires and capture clock
were the same to 0.1 ps in both reports; only the launch reference
differed. The top's SDC gives each port's delay from the register whose
clock arrival is nearest the mean (``at_mean_arrival``). The flow reads
that SDC once the tree is built, on placement parasitics, and every later
stage writes the register it chose into its SDC
(``u_pair0.g_close[1].u_queue.g_entry[0].stored[34]``, 610.9 ps at SS on
the routed parasitics). ``signoff`` reads the SDC on the routed
parasitics and chose ``u_pair1.u_merge.all_entries[2039]`` at 629.2 ps, so
every input had 18.3 ps less than the flow allowed for, and the timing ECO
had also put a 34.5 ps hold buffer on ``hw0_tready`` against the early
reference.

Fix
---

``flow/rsc_top/eco_constraints.tcl`` (commit 65f7907) reads the top's SDC
again on the clock ECO's extracted parasitics, as ``signoff`` does, and
writes it for the timing ECO. A probe with that SDC on the first ECO's
final database gave -11.9 ps on the same path (``signoff``: -11.4 ps).
The timing ECO changes no clock net, so the reference holds after it.
Since the stock final stage copies the route stage's SDC to
``6_final.sdc``, the top's ECO rule now writes ``6_final.sdc`` from the
SDC that the ECO and the final report used.

Second ECO: budgets read on the routed tree
-------------------------------------------

::

    eco constraints: clk mean register arrival at slow 589.3 ps
    eco constraints: clk mean register arrival at fast 345.0 ps
    eco constraints: 5822 port delays from the register nearest the mean
    eco: before
    corners: slow setup worst slack -31.7 ps
    corners: fast hold worst slack -2.7 ps
    [INFO RSZ-0051] Resized 14 instances: 4 up, 0 up match, 0 down, 10 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco: 26 cells new or changed, 674 nets to route again
    corners: slow setup worst slack 12.4 ps
    corners: fast hold worst slack 4.7 ps

Against the routed reference the top starts the ECO with hold at -2.7 ps
instead of -10.9 ps, and needs 13 hold buffers instead of 32. Detailed
routing went 2,515, 137, 72, 2, 2, then 0 markers; the stage took about
an hour with its report and GDS.

============================================ ============== ==============
Figure                                       first ECO      second ECO
============================================ ============== ==============
setup WNS at SS (flow, final report)         +6.9 ps        +12.4 ps
hold WNS at FF (flow, final report)          +4.2 ps        +4.7 ps
routing markers                              0              0
``signoff`` setup at SS                      -11.4 ps       +13.4 ps
``signoff`` hold at FF                       +4.2 ps        +4.7 ps
``signoff`` mutants (all, control)           73%, 90%       73%, 90%
============================================ ============== ==============

The layout picture (``runs/rsc_top_routed.png``) is the second ECO's
``final_all`` image, scaled down with ImageMagick.

Sign-off
--------

``make signoff-rsc_top`` on the second ECO's database
(``build/signoff/rsc_top``, 48 minutes beside the own checks)::

    PASS  slack        36 of 36 items passed, 836 s
    OPEN  mutants      1 of 2 items passed, 969 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2847 s
    SIGNOFF OPEN rsc_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Worst slack over the modes and corners: setup +13.4 ps at SS (func),
hold +4.7 ps at FF (func and shift). Static drop 1.30% on VDD and 1.24%
on VSS (2% allowed). The mutants are the same draw with the same eight
survivors as in runs 021 and 025 (``tb/pending``).

``runs/signoff.csv`` holds the figures of two further runs with
``--record`` on the same databases, beside the CI rehearsal
(``build/signoff/rsc_port_026r``, ``build/signoff/rsc_top_026r``)::

    SIGNOFF PASS rsc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN rsc_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

(with ``--record`` the ``record`` check writes the table instead of
comparing it, hence one check fewer). The top's recorded figures moved
from run 021's: setup slack 6.4 to 13.4 ps, hold slack 1.7 to 4.7 ps,
cell area 5,337 to 5,349 um2, wire 540,989 to 540,166 um.

Flat timing and own checks
--------------------------

On the second ECO's database, beside ``signoff``, ``make flat-timing
targets-rsc_top scan-sim-rsc_top idle-power-rsc_top xcheck
targets-rsc_port scan-sim-rsc_port idle-power-rsc_port``; every step
passed::

    PASS  flat func slow setup: WNS 3.7 ps, TNS 0.0 ps (WNS at least 0)
    PASS  flat func fast hold: WNS 3.0 ps, TNS 0.0 ps (WNS at least 0)
    PASS  flat shift slow setup: WNS 1012.2 ps, TNS 0.0 ps (WNS at least 0)
    PASS  flat shift fast hold: WNS 3.0 ps, TNS 0.0 ps (WNS at least 0)
    info  rsc_top core utilization 73.0% (no limit)
    PASS  rsc_top SLVT share of 35135 cells 0.7% (at most 25%)
    PASS  rsc_top flops behind clock gates, of 7627 91.8% (at least 85.0%)
    PASS  rsc_top widest channel 8.0 um (at most 12.0 um)
    info  rsc_top clk skew at slow 429.7 ps (no limit)
    info  rsc_top clk latency at slow 655.4 ps (no limit)
    PASS scan shift: 23 chains
    PASS  rsc_top idle standard-cell power 1.6% of sustained load (5.022 of 305.664 mW, at most 15.0%, an estimate from 98% of flops annotated)
    PASS xcheck: 45840 samples of control outputs known over 3000 cycles after reset
    PASS  rsc_port SLVT share of 45775 cells 0.6% (at most 25%)
    PASS  rsc_port flops behind clock gates, of 10435 99.4% (at least 85.0%)
    PASS scan shift: 5 chains
    PASS  rsc_port idle standard-cell power 0.3% of sustained load (0.239 of 70.498 mW, at most 15.0%, an estimate from 98% of flops annotated)

Flat timing, which missed hold by 42.1 ps at the ring outputs and setup by
1.4 ps at a root gate enable in run 021, now passes in both modes: the
partitions' ``ring_clk`` pins are fed from the port (run 022) and
balanced by the clock ECO (run 025).

What was not run
----------------

The partition's ECO reads the SDC that its route stage wrote in the same
way; its ``signoff`` slack (+10.4 ps) equals its flow's, so its reference
did not move, and it was not rebuilt. ``make signoff`` was not run again
as one command after the second ECO: its steps were run one by one (the
partition's ``signoff`` had passed in the chain on the same database).
