Run 016: the partition's timing ECO routed clean, rsc_port signed off
=====================================================================

The timing ECO on run 013's routed partition (``make eco-rsc_port``) was
stopped in run 015 because its detailed route did not converge. This run
found the cause, took the tree's routing rule off the clock nets that the
ECO does not touch, and ran the stage to GDS. ``signoff`` then passed the
partition.

Why the ECO's route did not converge
------------------------------------

Read back from the routed database, the router raised 1,126 markers in its
first pass, mostly metal spacing on M1 and M2 against the rails and cell
pins::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0__33497_
        bbox = (41.9220, 72.6390) - (41.9580, 72.6570) on Layer M1

Every one of the 1,032 markers left after pass 1 lies on one of the 354
clock nets that carry the tree's non-default rule (double spacing). The
same wires were clean when the router wrote them, so on read-back it
applies the rule to shapes that it had treated as pin access. The rule is a
routing intent and not a layout rule (``signoff`` drc and routing passed
run 013's layout with these shapes). The ECO touches no clock net, so
``flow/common/eco_timing.tcl`` now takes the rule off the clock nets it
does not touch before ``detailed_route``, and stops if the ECO would touch
one.

The ECO
-------

The repair is unchanged: ``repair_design`` buffers the one net over the
slew limit, and one threshold swap fixes the setup endpoint::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    eco: 2 cells new or changed, 7 nets to route again
    eco: non-default rule taken off 354 untouched clock nets

Detailed routing found 94 markers after pass 0 and none after pass 1. The
stage took 21 minutes on eleven threads (5 min 39 s of it pin access),
then the stock final report and GDS.

Results
-------

``signoff run signoff/rsc_port.toml`` on the ECO's database:

========================== ================ ================
Figure                     Run 013          Run 016
========================== ================ ================
Setup at SS                -13.3 ps         +11.6 ps
Hold at FF                 +9.6 ps          +9.5 ps
Worst slew (limit 320 ps)  322.2 ps at FF   317.5 ps at SS
Router markers             0                0
Static IR drop             passes           0.48%
Line and branch coverage   --               99.2%, 99.3%
Mutants                    --               90% (control 100%)
Verdict                    FAIL             PASS
========================== ================ ================

The first sign-off run failed only on the three pending rows for the setup
endpoint and the slew pins, which nothing failed under any more (25 checks
passed). With the rows removed, the repeated run ends::

    SIGNOFF PASS rsc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slew margin is thin (2.5 ps at SS), and hold at FF keeps 9.5 ps, more
than the 4 to 6 ps that flat timing has shown to cost a block.

Not checked here: the partition's views were written again from this
database for the top (run 017), but the flat timing of both levels waits for
the top's next route.
