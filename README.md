# Cuitzeo-RSC

Cuitzeo-RSC is the QUIC receive segment coalescing engine of an 800G SmartNIC.
It takes the four 200GbE receive streams, gathers the short-header QUIC packets
of each flow into batches of up to 15 segments in 2 KB host slots, removes
header protection with AES-128, and hands the host one completion per batch on
two 512-bit host-write streams. Each port has its own partition, `rsc_port`,
hardened once and placed four times, and the top, `rsc_top`, holds the slot
lists, completion FIFOs, host-write merges and the head of the configuration
ring. It is built in SystemVerilog for ASAP7 at 1.06 GHz (943 ps at SS).

![rsc_top routed: four partitions, the top's strip above them, SRAMs at the sides](runs/rsc_top_routed.png)

The design is **not signed off** as a whole. The partition, `rsc_port`, is:
`signoff` passes all 28 of its checks on the database of its timing ECO
(runs 024 and 026), built with wire RC measured by OpenRCX, a fanout limit
of 24 and receive budgets that allow for the top's route and clock offset
(420 ps for the stream's data, 410 ps for `rx_tvalid`, and data up to 40 ps
early). The top, `rsc_top`, was rebuilt on that partition's views (run
025), with each partition's clock pin fed from the clock port, and its
timing ECO reads the port budgets on the routed clock tree (run 026). On
that database `signoff` passes 29 checks, drc included, and leaves only
the mutant score open; setup at SS has +13.4 ps and hold
at FF +4.7 ps, and flat timing across both levels passes (+3.7 ps setup,
+3.0 ps hold). The mutant score stays open (22 of 30 caught, 26 needed;
see `tb/pending`), so the top is not signed off. RTL freeze is declared
at commit 258c574: from there on an RTL change needs a reason from a
report, a review or a failing test. Since then one comment has changed
(the top ring node's settle wait, commit 0724010), after a fault-injection
review of the ring found it stale; no logic has changed.

## Targets and results

Each figure names the run record in `runs/` (or the commit) that made it.
Top timing comes from `signoff` with the routed partition's views; flat
timing reads both levels' netlists and SPEF.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, rsc_port | 943 ps, WNS >= 0 | +10.4 ps (signoff, after the ECO) | run 024 |
| Hold at FF, rsc_port | WNS >= 0 | +6.0 ps (signoff) | run 024 |
| Core clock at SS, rsc_top | 943 ps, WNS >= 0 | +13.4 ps (signoff); flat +3.7 ps | run 026 |
| Hold at FF, rsc_top | WNS >= 0 | +4.7 ps (signoff); flat +3.0 ps | run 026 |
| Sustained receive, stalls | 0 cycles | 0 | bench `workload`, commit 258c574 |
| Eligible packets passed through | 0 | 0 | bench `workload`, commit 258c574 |
| Eligible packets per 1000 cycles | at least 90.9 | 90.909 | bench `workload`, commit 258c574 |
| Cells per partition | about 23,000 (ceiling 46,000) | 34,101 (`ROUND_SLICES` 1) | run 001 |
| Cells at the top (own logic) | about 15,000 (ceiling 30,000) | 24,036 | run 001 |
| Partition utilisation and aspect | 54%, about 1.2:1 | 54%, 149.6 x 124.7 um core | run 002 |
| Top channels | at most 12 um | 8.0 um | runs 010, 026 |
| Flops behind clock gates | at least 85% | 99.4% rsc_port, 91.8% rsc_top | runs 024, 026 |
| SLVT share | at most 25% of cells | 0.6% rsc_port, 0.7% rsc_top | runs 024, 026 |
| Global-route overflow, rsc_port and rsc_top | 0 | 0 and 0 | runs 023, 025 |
| Routing violations | 0 | rsc_port 0; rsc_top 0 | runs 024, 026 |
| Static IR drop | 1% partition, 2% top | partition 0.48%; top 1.30% VDD, 1.24% VSS | runs 024, 026 |
| Idle standard-cell power | at most 15% of sustained | 0.3% rsc_port, 1.6% rsc_top (5.02 of 305.7 mW) | runs 024, 026 |
| RC correlation | 5% on every signal layer | R within 1.1% on every layer, C within 2.0% except M5 at -5.5% (fails) | run 023 |
| Post-CTS slack correlation | 40 ps on 90% | 90.4% (529 of 585), median +15.1 ps | run 023 |

On the RTL of commit 258c574 the bench's twelve runs pass at both levels.
`signoff`'s coverage check (90% of lines and branches) passes at both
levels in run 026; run 020 measured 99.1% line and 98.9% branch coverage
at the top. Mutants at the top catch 22 of 30 over all modules (85%
needed, open: no survivor changes the ports, see `tb/pending`) and 18 of
20 in control logic (runs 021 to 026); the partition's catch 90% and 100%
(run 024). Tracing every port in every cycle under each of the top's
survivors showed that none changes a specified, port-visible behaviour.
The project's own checks all pass on the databases of runs 024 and 026:
`make flat-timing` (both netlists with their SPEF stitched, +3.7 ps setup
at SS and +3.0 ps hold at FF in both modes), `make targets-rsc_port
targets-rsc_top`, `make scan-sim-rsc_port scan-sim-rsc_top` (all 23
chains of the routed top, with the partitions as scan models),
`make idle-power-rsc_port idle-power-rsc_top` and `make xcheck` (no
control output unknown after reset, Icarus). `make model` was last run
with run 018 and passed.

## Test command

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench`
on both levels (with `coverage,mutants` at the top, whose RTL holds the
partition's), the partition's flow through global placement with its
constraint, supply, macro and floorplan checks (`make ci-flow`), and
`signoff run --early` on both levels. `.ci/run` calls it; on a clean clone of commit 181ddbf it took about 55 minutes, at low priority beside two `signoff` runs (about 20 minutes on an idle machine, commit 0280fe2).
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

- The design is about 1.5 times its planned cell count (run 001).
- The top's mutant score (22 of 30, 26 needed) is the one check that
  keeps the top from SIGNOFF PASS (run 026); `tb/pending` gives the eight
  survivors and why no legal stimulus is known that catches them.
- `rx_tvalid` also opens the partition's root clock gate, so it has the
  least room of the receive inputs at the top. Its partition budget was
  380 ps up to run 021, which left no room for the top's route, and is
  410 ps from run 023; in run 026 it no longer limits the top.
- The port budgets count from the register nearest the mean clock
  arrival, which moves once the tree is routed. The top's timing ECO
  reads its SDC again on the routed tree (run 026); the partition's ECO
  still uses the SDC of its clock tree stage. Its `signoff` slack equals
  its flow's (+10.4 ps, run 024), so its reference did not move, but a
  rebuilt partition should read its SDC the same way.
- OpenRCX gives M5 5.5% more capacitance per micron than the flow's wire
  RC (run 023, `tb/pending`). A probe beside run 025 with a larger M5
  share in `flow/kit/wire_rc.tcl` gave 0.1678 against OpenRCX's 0.1670
  fF/um, but the change reruns every stage of both levels and is not yet
  made.
- Detailed routing takes 3 h 24 min for the partition on eleven threads
  and 1 h 57 min for the top on thirteen (runs 019, 020), which sets the
  pace of every rebuild.
- `make signoff` (both levels from a clean checkout to GDS, then `signoff`
  and the own checks) was started as one command in run 023, on a work
  area holding only the kit set-up, and stopped at the partition's ECO,
  whose stage passes since run 024. Every stage of the chain has since
  run through `make` from committed files (runs 023 to 026). In run 026
  the chain ran as one command up to the top's `signoff`, which failed on
  slack; after the fix its remaining steps were run one by one, and it
  has not yet run end to end as one command.
- The top's own `clk` scan chains hold about 3,700 flops against about
  2,530 in a partition chain, so they set the shift length.
- `signoff` problems met: `read_spef -path` loses boundary nets (flat timing
  stitches one SPEF instead); `report_clock_skew -clocks` and
  `report_power -highest_power_instances` fail in this OpenROAD build.
