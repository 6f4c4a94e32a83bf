# Cuitzeo-RSC

Cuitzeo-RSC is the QUIC receive segment coalescing engine of an 800G SmartNIC.
It takes the four 200GbE receive streams, gathers the short-header QUIC packets
of each flow into batches of up to 15 segments in 2 KB host slots, removes
header protection with AES-128, and hands the host one completion per batch on
two 512-bit host-write streams. Each port has its own partition, `rsc_port`,
hardened once and placed four times, and the top, `rsc_top`, holds the slot
lists, completion FIFOs, host-write merges and the head of the configuration
ring. It is built in SystemVerilog for ASAP7 at 1.06 GHz (943 ps at SS).

![rsc_top routed in run 028: four partitions, the top's strip above them, SRAMs at the sides](runs/rsc_top_routed.png)

The design is **not signed off**. RTL freeze was declared at commit
258c574, and commits 2e146b6, 852fd2c and d91fb6c changed the RTL since;
their messages give the reason for each change. Both levels are laid out
on the RTL of commit d91fb6c. The partition, `rsc_port`, passes `signoff`
(27 checks, SIGNOFF PASS) with setup at SS +17.7 ps and hold at FF +8.3 ps
(run 029). The top, `rsc_top`, was routed on run 027's partition, whose
pins and core run 029 kept, so that its LEF is the same file, and its two
ECO stages re-timed and repaired it against run 029's timing views (run
028). On it `signoff` passes setup (+13.7 ps at SS) and hold (+2.7 ps at
FF) and fails two checks: one port register's clock, `u_pair0.u_cpl.taken`,
arrives 48.8 ps after the port registers' mean at FF (47.15 ps allowed),
and the mutant score is 23 of 30 (26 needed). Its other 27 checks pass, DRC and LVS among them. Flat timing across
both levels misses setup and hold at the partitions' boundary. Neither correlation figure holds at the top, and the
per-layer RC misses at the partition too (see below and `tb/pending`).

## Targets and results

Each figure names the run record in `runs/` (or the commit) that made it.
Top timing comes from `signoff` with the routed partition's views; flat
timing reads both levels' netlists and SPEF.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, rsc_port | 943 ps, WNS >= 0 | +17.7 ps (signoff, after the ECO) | run 029 |
| Hold at FF, rsc_port | WNS >= 0 | +8.3 ps (signoff) | run 029 |
| Core clock at SS, rsc_top | 943 ps, WNS >= 0 | +13.7 ps (signoff); flat -16.9 ps (misses) | run 028 |
| Hold at FF, rsc_top | WNS >= 0 | +2.7 ps (signoff); flat -4.7 ps (misses) | run 028 |
| Sustained receive, stalls | 0 cycles | 0 | bench `workload`, commit 7275328 |
| Eligible packets passed through | 0 | 0 | bench `workload`, commit 7275328 |
| Eligible packets per 1000 cycles | at least 90.9 | 90.909 | bench `workload`, commit 7275328 |
| No back-pressure at any `SWEEP` | `rx_tready` never low | 0 cycles low at `SWEEP` 1, 2, 3 and 5 (one 256-byte packet per 12 cycles) | bench `ctx_collide`, commit 7275328 |
| Cells per partition | about 23,000 (ceiling 46,000) | 33,795 (`ROUND_SLICES` 1) | run 029 |
| Cells at the top (own logic) | about 15,000 (ceiling 30,000) | 24,604 | run 028 (synthesis) |
| Partition utilisation and aspect | 54%, about 1.2:1 | 53.7%, 149.7 x 124.7 um core (kept from run 027) | run 029 |
| Top channels | at most 12 um | 8.0 um | runs 010, 028 |
| Flops behind clock gates | at least 85% | 99.4% rsc_port; 91.8% rsc_top | runs 029, 028 |
| SLVT share | at most 25% of cells | 0.5% rsc_port; 0.6% rsc_top | runs 029, 028 |
| Global-route overflow | 0 | rsc_port 0; rsc_top 0 | runs 029, 028 |
| Routing violations | 0 | rsc_port 0; rsc_top 0 | runs 029, 028 |
| Static IR drop | 1% partition, 2% top | partition 0.49%; top 1.29% VDD, 1.23% VSS | runs 029, 028 |
| Idle standard-cell power | at most 15% of sustained | 0.3% rsc_port (0.239 of 69.3 mW); 1.7% rsc_top (5.04 of 301.4 mW) | runs 029, 028 |
| RC correlation | 5% on every signal layer | misses. rsc_port: M5 +6.4% (M3 and M6 within 5% but not by two standard errors); rsc_top: M2 to M7 off by 4.6% to 23.3% in C; R within 1.0% at both levels | runs 029, 028 |
| Post-CTS slack correlation | 40 ps on 90% of the 200 worst | rsc_port 99.5% (passes); rsc_top 23.5%, post-CTS 76 ps optimistic at the median (misses) | runs 029, 028 |

On the present RTL the bench's twelve runs pass at both levels, and
`signoff`'s coverage check (90% of lines and branches) passes at the top
(CI rehearsal of commit 20d6b13). The checks added with commits 4dbd767
and 7275328 fail on the RTL of commit 13a0916: the `ctx_collide` run's
last phase finds `rx_tready` low for 11,820 cycles at `SWEEP` 1, and the
`install` run's last phase a packet that arrived before its index's
`INSTALL` write decided against the new flow. The unit test of the
context pipeline (`tb/unit/run_ctx.sh`, outside CI) checks both issue
rules directly and that later frames wait for an install (commit a6f8449).
Mutants at the top catch 23 of 30 over all modules (85% needed, open: no
survivor changes the ports, see `tb/pending`) and 18 of 20 in control
logic; the partition's pass in run 029. On run 029's partition the
project's own `make targets-rsc_port`, `make scan-sim-rsc_port` (5
chains), `make idle-power-rsc_port` and `make views-rsc_port` pass, and
`make correlation-rsc_port` fails on the RC figure. On the present RTL
`make xcheck` passes (no control output unknown after reset, Icarus).
On run 028's top `make targets-rsc_top`, `make scan-sim-rsc_top` (23
chains), `make idle-power-rsc_top` and `make views-rsc_top` pass; `make
flat-timing` misses in the func mode (setup -16.9 ps at SS, hold -4.7
ps at FF) and `make correlation-rsc_top` misses both figures. `make model` was last run with run 018 and passed.

`make views` writes the hand-off views of both levels (GDS, LEF, Liberty
at SS and FF, netlist, SPEF, and `func` and `shift` SDC that need no
sign-off procedure) into `build/views/`, as the integration notes list
them. Both levels' views were written from runs 029 and 028 (`make
views-rsc_port` and `make views-rsc_top` pass).

## Test command

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench`
on both levels (with `coverage,mutants` at the top, whose RTL holds the
partition's), the partition's flow through global placement with its
constraint, supply, macro and floorplan checks (`make ci-flow`), and
`signoff run --early` on both levels. `.ci/run` calls it; on a clean
clone of commit a6f8449 it took 22 minutes at low priority beside the
partition's detailed routing.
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

- Both correlation figures miss at the top, and the RC figure misses at
  the partition (runs 028 and 029, `tb/pending`). The top's post-CTS
  estimate is 76 ps optimistic at the median of its 200 worst routed
  endpoints, and its wires on M6 and M7 carry 19% and 23% more
  capacitance than the kit's per-layer figures give. The partition's M5
  fit has moved between 0.158 and 0.169 fF/um from layout to layout.
  Mending either means new per-layer figures and stage margins, and a new
  run of both levels from synthesis.
- The partition keeps the pins and core size of run 027
  (`flow/rsc_port/pin_positions.tcl`, written by `make
  pin-positions-rsc_port`, and `RSC_CORE_SIZE`), so that a partition run
  leaves the top's layout valid. The top's stages up to route follow the
  partition's LEF only; a change of its timing views or latency alone
  reruns the top from its final stage and ECOs. From an empty work area
  `make` builds the top on the partition's present views.
- The top misses port skew at FF by 1.7 ps on one register
  (`u_pair0.u_cpl.taken`, run 028) and flat timing at the partitions'
  boundary (setup -16.9 ps into `u_port0`'s receive registers, hold -4.7
  ps into the top's merge and link buffers), where `signoff` on the
  partition's views passes. A clock step for single top registers and an
  ECO round on flat timing are the next work.
- The design is about 1.5 times its planned cell count (run 001).
- The top's mutant score (23 of 30, 26 needed) keeps the top from SIGNOFF
  PASS; `tb/pending` gives the seven survivors and why no legal stimulus
  is known that catches them.
- The install-order phase of the `install` run catches the install fault
  of commit 13a0916 only together with the rate fault; with the rate fault
  alone mended it passes. The unit test of the context pipeline catches it
  alone.
- `make signoff` (both levels from a clean checkout to GDS, then
  `correlation`, `signoff`, the own checks and the views) has not run end
  to end as one command. Runs 028 and 029 ran each of its steps through
  `make`, the partition from synthesis in a clean work area and the top
  from its final stage on.
- The ECO scripts still run in the flow: the partition's clock step
  (`flow/rsc_port/eco_clock.tcl`) found nothing to take out in run 029,
  and the top's clock ECO and both timing rounds acted in run 028. No ECO
  script or patch is left outside the flow.
- The top's own `clk` scan chains hold about 3,700 flops against about
  2,530 in a partition chain, so they set the shift length.
- `signoff` problems met: `read_spef -path` loses boundary nets (flat timing
  stitches one SPEF instead); `report_clock_skew -clocks` and
  `report_power -highest_power_instances` fail in this OpenROAD build.
