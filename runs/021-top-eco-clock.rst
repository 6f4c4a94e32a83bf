Run 021: the top's partition clock pins balanced again in the ECO
=================================================================

Run 020 missed sign-off setup by 16.3 ps on ``rx3_tvalid`` into
``u_port3`` and hold at FF by 1.4 ps on one ``u_port3`` output. Both came
from the partition clock pins, which are balanced against the top's
registers on placement estimates and global-route parasitics. Routed, the
two partitions with the longest feeds came early at SS::

    eco clock: before u_port0/clk slow 284.3 ps for 308.7 (-24.5)
    eco clock: before u_port3/clk slow 280.1 ps for 308.7 (-28.6)

The top's ECO now runs in two stages from the routed database
(``mk/top.mk``). The clock stage (``flow/rsc_top/eco_clock.tcl``) reads the
extracted parasitics, adds delay buffers ahead of each partition clock pin
that is early by more than half a buffer, routes the changed nets, and
extracts again. The timing stage (``flow/common/eco_timing.tcl``, as on the
partition) then repairs on that database and its parasitics. Late pins are
only reported: the ``ring_clk`` pins, 120 to 253 ps late, need a new tree
(run 022).

Two attempts failed before the stage worked. In the first, the routed
database still carried the clock tree's non-default rule, and the router
raised 823 spacing markers on M1 and M2 in its first pass, so the run was
stopped and the rule is now taken off before routing, as in the timing
ECO. In the second, the database was written after extraction, and the
timing stage's router found the wires of 1,679 nets broken and stopped;
it is now written before extraction, as the final report does.

Results
-------

The clock stage added one BUFx4 ahead of ``u_port0/clk`` and one ahead of
``u_port3/clk``. Its route went 1, 0 violations in two passes::

    eco clock: after u_port0/clk slow 310.0 ps for 308.7 (+1.2)
    eco clock: after u_port3/clk slow 305.6 ps for 308.7 (-3.1)
    corners: slow setup worst slack -12.1 ps
    corners: fast hold worst slack 0.7 ps

The flow's remaining setup miss, with both corners loaded, was a merge
buffer's gate enable in ``u_pair1``, and the timing stage fixed it with one
threshold swap (route 19, 0 violations). The final report gives +9.8 ps of
setup at SS and +0.7 ps of hold at FF.

``signoff run signoff/rsc_top.toml --record`` with every check
(``build/signoff/rsc_top_021``, eleven threads, 3,296 s for ``drc``)::

    SIGNOFF FAIL rsc_top (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS now has +6.4 ps and hold at FF +1.7 ps, so ``slack`` failed only
because its two pending rows (setup and hold) found nothing left to hold
open. Those rows were removed after the run, which leaves ``mutants`` as
the only open item. The run was not repeated with the corrected rows. ``drc``
passes on 266 of the die's 1,330 windows (236,433 markers in 16 rules that
stock blocks break too, not judged), as it did on run 020's database.

Flat timing (``make flat-timing``) improved but still fails. Func SS setup
is -1.4 ps on one endpoint, ``u_port3``'s root gate enable, which is
clocked about 300 ps ahead of the partition's registers and takes the
receive valid input (was -13.0 ps). Func FF hold is -42.1 ps and shift FF
hold -24.2 ps, now only at ``scan_out[22]`` and ``ring_in_ready`` and one
ring input of ``u_port0`` (-1.6 ps), whose flat budget counts the late
partition ``ring_clk`` registers (TNS -85.3 ps, was -615.7 ps). The 166 top
registers fed from partition outputs that missed hold in run 020 now pass.

``make targets-rsc_top`` passes (SLVT 0.7% of 34,943 cells, 91.8% of 7,627
flops gated, channels 8.0 um), ``make scan-sim-rsc_top`` shifts all 23
chains, and the top's idle standard-cell power is 1.6% of the sustained
load (4.87 of 305.7 mW).

================================= ==================== ====================
Figure                            Run 020              Run 021
================================= ==================== ====================
``u_port0/clk`` against target    -24.5 ps             +1.2 ps
``u_port3/clk`` against target    -28.6 ps             -3.1 ps
flow setup WNS at SS, final       -11.2 ps (ECO)       +9.8 ps
flow hold WNS at FF, final        -1.4 ps (ECO)        +0.7 ps
flat func SS setup                -13.0 ps             -1.4 ps
flat func FF hold                 -42.1 ps, TNS -615.7 -42.1 ps, TNS -85.3
flat shift FF hold                -24.2 ps, TNS -578.8 -24.2 ps, TNS -49.6
================================= ==================== ====================

The layout picture (``runs/rsc_top_routed.png``) is the flow's
``final_all`` report image of this run, scaled down with ImageMagick.
