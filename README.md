# Cuitzeo-RSC

Cuitzeo-RSC is the QUIC receive segment coalescing engine of an 800G SmartNIC.
It takes the four 200GbE receive streams, gathers the short-header QUIC packets
of each flow into batches of up to 15 segments in 2 KB host slots, removes
header protection with AES-128, and hands the host one completion per batch on
two 512-bit host-write streams. Each port has its own partition, `rsc_port`,
hardened once and placed four times, and the top, `rsc_top`, holds the slot
lists, completion FIFOs, host-write merges and the head of the configuration
ring. It is built in SystemVerilog for ASAP7 at 1.06 GHz (943 ps at SS).

![rsc_top routed in run 031: four partitions, the top's strip above them, SRAMs at the sides](runs/rsc_top_routed.png)

The design is **not signed off**. RTL freeze was declared at commit
258c574, and commits 2e146b6, 852fd2c, d91fb6c, 45aa4cf and 0b7c72d
changed the RTL since; their messages give the reason for each change.
**The RTL of commit 0b7c72d, which mends a hang of the port behind a
stalled host-write stream, is not laid out.** Its partition (run 032)
routed with 29 open nets by the receive ports and fails `signoff`, and
the top (run 033) was stopped in detailed routing. The last finished
layout is of the RTL of commit 45aa4cf, recorded at commit ea617ea, and
the figures below are from it. The partition, `rsc_port`, passes
`signoff` (27 checks, SIGNOFF PASS) with setup at SS +1.7 ps and hold at
FF +6.6 ps (run 030). The top, `rsc_top`, keeps the routing of run 028,
whose partition LEF run 030 left unchanged, and its clock and timing ECO
stages re-timed and repaired it against run 030's timing views (run 031).
On it `signoff` passes setup (+8.9 ps at SS), hold (+0.8 ps at FF), port
skew (39.5 ps at FF, 47.15 ps allowed), IR drop, DRC and LVS, and the
mutant score (23 of 30, 26 needed) stays open. The full run's verdict was
SIGNOFF FAIL only because the pending row of run 028's port skew miss was
still listed. With the row removed, `signoff run --only clocks` passes
(16 of 16), so the top stands at SIGNOFF OPEN on the mutants alone. Flat timing across both levels misses setup and hold
at the partitions' boundary, and neither correlation figure holds at
either level (see below and `tb/pending`).

## Targets and results

Each figure names the run record in `runs/` (or the commit) that made it.
Top timing comes from `signoff` with the routed partition's views; flat
timing reads both levels' netlists and SPEF.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, rsc_port | 943 ps, WNS >= 0 | +1.7 ps (signoff, after the ECO) | run 030 |
| Hold at FF, rsc_port | WNS >= 0 | +6.6 ps (signoff) | run 030 |
| Core clock at SS, rsc_top | 943 ps, WNS >= 0 | +8.9 ps (signoff); flat -23.4 ps (misses) | run 031 |
| Hold at FF, rsc_top | WNS >= 0 | +0.8 ps (signoff); flat -7.1 ps (misses) | run 031 |
| Sustained receive, stalls | 0 cycles | 0 | bench `workload`, commit c3f497f |
| Eligible packets passed through | 0 | 0 | bench `workload`, commit c3f497f |
| Eligible packets per 1000 cycles | at least 90.9 | 90.909 | bench `workload`, commit c3f497f |
| No back-pressure at any `SWEEP` | `rx_tready` never low | 0 cycles low at `SWEEP` 1, 2, 3 and 5 (one 256-byte packet per 12 cycles) | bench `ctx_collide`, commit c3f497f |
| No back-pressure with bad frames | `rx_tready` never low | 0 cycles low with the MAC error bit on 1 in 4 to every segment (one 256-byte packet per 12 cycles) | bench `errors`, commit c3f497f |
| Ring response | within 200 `ring_clk` cycles | at most 16 in every run, also behind a 3,200-cycle MAC pause and a host-write stall | bench, commit c3f497f |
| Cells per partition | about 23,000 (ceiling 46,000) | 34,676 (`ROUND_SLICES` 1) | run 030 |
| Cells at the top (own logic) | about 15,000 (ceiling 30,000) | 24,604 | run 028 (synthesis) |
| Partition utilisation and aspect | 54%, about 1.2:1 | 54.3%, 149.7 x 124.7 um core (kept from run 027) | run 030 |
| Top channels | at most 12 um | 8.0 um | runs 010, 031 |
| Flops behind clock gates | at least 85% | 99.4% rsc_port; 91.8% rsc_top | runs 030, 031 |
| SLVT share | at most 25% of cells | 0.8% rsc_port; 0.6% rsc_top | runs 030, 031 |
| Global-route overflow | 0 | rsc_port 0; rsc_top 0 | runs 030, 028 |
| Routing violations | 0 | rsc_port 0; rsc_top 0 | runs 030, 031 |
| Static IR drop | 1% partition, 2% top | partition 0.49%; top 1.30% | runs 030, 031 |
| Idle standard-cell power | at most 15% of sustained | 0.4% rsc_port (0.248 of 69.6 mW); 1.7% rsc_top (5.01 of 302.8 mW) | runs 030, 031 |
| RC correlation | 5% on every signal layer | misses. rsc_port: M6 -9.6% (M2 and M3 within 5% but not by two standard errors); rsc_top: M2 to M7 off by 4.6% to 23.2% in C; R within 1.0% at both levels | runs 030, 031 |
| Post-CTS slack correlation | 40 ps on 90% of the 200 worst | misses. rsc_port 81.5%, post-CTS 17.2 ps optimistic at the median; rsc_top 53.5%, 22.4 ps | runs 030, 031 |

On the RTL of commit 0b7c72d the bench's twelve runs pass at both levels
(`signoff run --only lock,design,bench`), and `signoff`'s coverage check
(90% of lines and branches) passes at the top. The checks added with
commit c3f497f fail on the RTL of commit f03673a: the `errors` run's bad-frame phase finds `rx0_tready`
low for 2,353 cycles, and the `install` and `sweeper` runs find an
`INSTALL` answered 274 and 288 ring cycles after its request. The
`errors` run fills the error close table on every port (commit 68dbdd8),
and its last phases hold a host-write stream while batches age or bad
frames of many batches wait behind it (commit eeb1ff9). On the RTL of
commit ea617ea those phases hang all three ports they use (0 of 36, 0 of
38 and 1 of 32 completions after the hold); on commit 0b7c72d every batch
completes and the port goes on. The ring and partition unit tests
(`tb/unit/`, outside CI) check the new install rules directly (commit c2c28a2). Mutants at the
top catch 23 of 30 over all modules on commit 0b7c72d (85% needed, open:
no survivor changes the ports, see `tb/pending`) and 18 of 20 in control
logic; the partition's pass on commit 0b7c72d (27 of 30 and 19 of 20,
in run 032's sign-off). `make model` and `make model-faults` pass on commit
0b7c72d (slot life cycle 1,286,001 states in 156 s).

On run 030's partition the project's own `make targets-rsc_port`, `make
scan-sim-rsc_port` (5 chains), `make idle-power-rsc_port` and `make
views-rsc_port` pass, and `make correlation-rsc_port` fails on both
figures. On commit 0b7c72d `make xcheck` passes (no control output
unknown after reset, Icarus). On run 031's top `make targets-rsc_top`,
`make scan-sim-rsc_top` (23 chains), `make idle-power-rsc_top` and `make
views-rsc_top` pass; `make flat-timing` misses in the func mode (setup
-23.4 ps at SS, hold -7.1 ps at FF) and `make correlation-rsc_top` misses
both figures.

`make views` writes the hand-off views of both levels (GDS, LEF, Liberty
at SS and FF, netlist, SPEF, and `func` and `shift` SDC that need no
sign-off procedure) into `build/views/`, as the integration notes list
them. Both levels' views were written from runs 030 and 031 (`make
views-rsc_port` and `make views-rsc_top` pass).

## Test command

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench`
on both levels (with `coverage,mutants` at the top, whose RTL holds the
partition's), the partition's flow through global placement with its
constraint, supply, macro and floorplan checks (`make ci-flow`), and
`signoff run --early` on both levels. `.ci/run` calls it; on a clean
clone of commit 09f0502 it took 30 minutes at low priority, beside the
top's detailed route for its first 17.
`make model` runs the two Murphi models and `make model-faults` the faults
planted in them, each of which must be found (outside CI; they need rumur).

## Required tools

- `signoff`, the sign-off command installed on the machine. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3.

## Layout

| Path | Content |
|---|---|
| `rtl/` | RTL: `rsc_pkg.sv`, wrappers in `lib/`, the partition in `port/`, the top in `top/` |
| `models/` | behavioural models of the SRAMs |
| `tb/` | top-level testbench (twelve runs), unit tests in `tb/unit/` |
| `model/` | Python reference model, its tests, the case generator, Murphi models |
| `tests/cases/` | generated bench inputs and expectations |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library: kit set-up generator, shared scripts, per-level scripts |
| `signoff/` | sign-off configurations, locked limits, pending misses |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and run records |

## Open items

Misses stand in `tb/pending` with their figures (signoff reads one list).
Besides those:

- The RTL of commit 0b7c72d is not laid out. Its partition (run 032)
  routed to 0 markers but left 29 nets open in its south-west corner,
  among the receive ports' input and hold buffers (x 18 to 37 um, y 1 to
  12 um), so `signoff` fails routing, LVS, parasitics and hold (-18.8 ps
  at FF on one of the open nets). Every ECO route left markers there that
  it could not clear. The top (run 033)
  was stopped in detailed routing, its final stage and ECOs not run. The
  figures in this README are of the RTL of commit 45aa4cf (runs 030 and
  031, recorded at commit ea617ea). The next step is a clean route of the
  receive corner, then the partition's ECO, the top from its tree step,
  and sign-off at both levels.
- The slot life cycle model holds one error close table entry and one owed
  error close per partition (commit 0b7c72d), because a table of two with
  an owed error close did not finish within the model's time limit. It no
  longer has two issued error closes in the pipeline at once. Like the
  context pipeline's model, it leaves the op-close FIFO out, so the hang
  mended in commit 0b7c72d is shown by the bench's `errors` run and not by
  a model.
- While a host-write stream is held, sweeper visits wait for op-close
  entries as well as for the decision stage, so a batch can close later
  than 3 to 4 sweeps after its last segment (about 4.8 sweeps in the
  `errors` run's `SWEEP` 16 phase: 19,729 cycles from the last aged
  batch's segment to its completion). The interface does not state this
  case.
- Both correlation figures miss at both levels (runs 030 and 031,
  `tb/pending`). The per-layer fits move from layout to layout (the
  partition's M5 missed by 6.4% in run 029 and lies within 1% in run 030,
  its M6 went from -2.8% to -9.6%), and the post-CTS estimates are
  optimistic. Mending either means new per-layer figures and stage
  margins, and a new run of both levels from synthesis.
- The partition keeps the pins and core size of run 027
  (`flow/rsc_port/pin_positions.tcl`, written by `make
  pin-positions-rsc_port`, and `RSC_CORE_SIZE`), so that a partition run
  leaves the top's layout valid. The top's stages up to route follow the
  partition's LEF only; a change of its timing views or latency alone
  reruns the top from its final stage and ECOs. From an empty work area
  `make` builds the top on the partition's present views.
- Flat timing misses at the partitions' boundary (run 031): setup -23.4
  ps into the partitions' receive registers behind their input hold
  buffers, counted from the mean of every register flat, and hold -7.1 ps
  into the top's merge registers fed by `pay_*`, where `signoff` on the
  partition's views passes. A hold margin on the views in the top's ECO
  was tried and dropped, since its 383 hold buffers did not route clean in
  the top's strip (commit 01949e3).
- The design is about 1.5 times its planned cell count (run 001).
- The top's mutant score (23 of 30, 26 needed) keeps the top from SIGNOFF
  PASS; `tb/pending` gives the seven survivors and why no legal stimulus
  is known that catches them.
- The install-order phase of the `install` run catches the install fault
  of commit 13a0916 only together with the rate fault; with the rate fault
  alone mended it passes. The unit test of the context pipeline catches it
  alone.
- The bench does not check that a core reset drops an install that was
  answered but has not taken effect; the ring unit test
  (`tb/unit/run_ring.sh`, outside CI) does. The ring unit test no longer
  reaches an access that waits for the drain of a dropped one, since no
  core access now lasts long enough, and reports that path as a count.
- `make signoff` (both levels from a clean checkout to GDS, then
  `correlation`, `signoff`, the own checks and the views) has not run end
  to end as one command. Runs 030 and 031 ran each of its steps through
  `make`, the partition from synthesis and the top from its final stage
  on.
- The ECO scripts run in the flow: the partition's clock step took two
  buffers out in run 030, and the top's clock ECO and both timing rounds
  acted in run 031. No ECO script or patch is left outside the flow. The
  timing ECO's threshold-swap hold repair and its skipped route when no
  net changes (commit 0abe3f6) acted in run 032 only; the top's ECO has
  not run with them.
- Views written from the partition's clock-tree database (`4_cts`) gave
  the top's tree step 9,166 hold buffers and a global route with 4,109
  overflows (run 033), so the top's tree needs the routed partition.
- The top's own `clk` scan chains hold about 3,700 flops against about
  2,530 in a partition chain, so they set the shift length.
- `signoff` problems met: `read_spef -path` loses boundary nets (flat timing
  stitches one SPEF instead); `report_clock_skew -clocks` and
  `report_power -highest_power_instances` fail in this OpenROAD build.
