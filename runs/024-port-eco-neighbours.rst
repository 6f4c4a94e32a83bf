Run 024: the partition's ECO, with flop masters barred and neighbours rerouted
===============================================================================

Run 023's routed partition (0 routing markers, +2.5 ps setup at SS and
+6.3 ps hold at FF on its extracted parasitics) had no working ECO stage:
the first try stopped in detailed routing (``DRT-1231``, a pin without an
access point on an untouched flop), the second in setup repair
(``RSZ-3006``, no buffer ahead of a ``dont_touch`` scan input). This run
changes ``flow/common/eco_timing.tcl`` (commit 4fe50e6) and runs
``make eco-rsc_port`` on the same routed database.

Diagnosis
---------

* ``set_dont_touch`` on flops and clock gates, meant to keep their masters,
  also makes their pins untouchable, so the repair could not put a buffer
  ahead of the scan input ``fq_read_ptr[1]$_SDFFE_PN0P_/SI``::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'fq_read_ptr\[1\]$_SDFFE_PN0P_/SI' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net _01280_

* The pin of ``DRT-1231`` (``u_frame_queue.close_data[12][14]$_DFF_P_/D``)
  was on no net the ECO had touched. A cell with a new master can take the
  access points of a neighbour's pins, whose wires the ECO had kept.

Fix
---

* The masters of flops and clock gates (99 lib cells) are barred with
  ``set_dont_use`` instead: no flop or clock gate can change master, so its
  clock leaf and scan nets keep their wires, and buffers may still go in
  front of its pins. A register on a master outside that list stops the
  script.
* The signal nets of every cell within 1 um of a changed cell in its row,
  and one row above and below, are routed again with those of the changed
  cells. Clock nets are left as they are.

Result
------

::

    eco: 10604 flops and clock gates keep their masters (99 masters barred)
    [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0033] No hold violations found.
    eco: 97 nets of neighbouring cells routed again too
    eco: 2 cells new or changed, 101 nets to route again

Detailed routing found 438 markers after its first pass (those of reading
the routed database back, as in run 019's ECO), then 10, 6, 5, 5 and 0; the
whole ECO stage, with the final report and GDS, took about 25 minutes on
eleven threads.

======================================== ============== ==============
Figure                                   Run 023 routed Run 024 ECO
======================================== ============== ==============
setup WNS at SS (flow, extracted)        +2.5 ps        +10.4 ps
hold WNS at FF (flow, extracted)         +6.3 ps        +6.3 ps
routing markers                          0              0
``signoff`` setup at SS                  +2.5 ps        +10.4 ps
``signoff`` hold at FF                   +5.8 ps        +6.0 ps
``signoff`` static drop (VDD)            0.48%          0.48%
``signoff`` clock slew                   42.6 ps        42.6 ps
``signoff`` mutants (all, control)       90%, 100%      90%, 100%
======================================== ============== ==============

Sign-off
--------

``signoff run signoff/rsc_port.toml`` on the ECO database
(``build/signoff/rsc_port_024``, 24 minutes beside the top's rebuild)::

    SIGNOFF PASS rsc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition's views for the top are written from this database, one
corner a session, and the top is rebuilt on them (run 025).

What was not run
----------------

``make correlation-rsc_port`` was not repeated: the ECO changed two cells,
and run 023's figures (90.4% slack, M5 capacitance -5.5%) stand for the
partition.

Own checks
----------

On the ECO database, ``make targets-rsc_port scan-sim-rsc_port
idle-power-rsc_port``::

    info  rsc_port core utilization 58.7% (no limit)
    PASS  rsc_port SLVT share of 45775 cells 0.6% (at most 25%)
    PASS  rsc_port flops behind clock gates, of 10435 99.4% (at least 85.0%)
    info  rsc_port clk latency at slow 408.0 ps (no limit)
    info  rsc_port clk skew at slow 329.6 ps (no limit)
    PASS scan shift: 5 chains
    PASS  rsc_port idle standard-cell power 0.3% of sustained load (0.239 of 70.498 mW, at most 15.0%, an estimate from 98% of flops annotated)
