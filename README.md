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
(run 024), built with wire RC measured by OpenRCX, a fanout limit of 24 and
receive budgets that allow for the top's route and clock offset (420 ps for
the stream's data, 410 ps for `rx_tvalid`, and data up to 40 ps early). The
top, `rsc_top`, was last built on run 019's partition views in runs 020 and
021, with each partition's clock pin fed straight from the clock port
instead of hanging on the top's tree, and its ECO balanced the pins once
more on extracted parasitics. On run 021's database `signoff` passes 27
checks, drc included; setup at SS has +6.4 ps and hold at FF +1.7 ps. The
run reported FAIL only because the two pending slack rows had nothing left
to hold open (they have been removed since, and the run was not repeated),
and the mutant score stays open (see `tb/pending`), so the top is not
signed off. Run 025 rebuilt the top on run 024's partition; after its ECO
it meets setup at SS by 6.7 ps but misses hold at FF by 2.6 ps (flow,
both corners), and `signoff` has not been run on it yet. RTL freeze is declared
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
| Core clock at SS, rsc_top | 943 ps, WNS >= 0 | +6.4 ps (signoff); flat -1.4 ps on 1 endpoint; rebuilt top +6.7 ps (flow) | runs 021, 025 |
| Hold at FF, rsc_top | WNS >= 0 | +1.7 ps (signoff); flat -42.1 ps (TNS -85.3 ps); rebuilt top -2.6 ps (flow) | runs 021, 025 |
| Sustained receive, stalls | 0 cycles | 0 | bench `workload`, commit 258c574 |
| Eligible packets passed through | 0 | 0 | bench `workload`, commit 258c574 |
| Eligible packets per 1000 cycles | at least 90.9 | 90.909 | bench `workload`, commit 258c574 |
| Cells per partition | about 23,000 (ceiling 46,000) | 34,101 (`ROUND_SLICES` 1) | run 001 |
| Cells at the top (own logic) | about 15,000 (ceiling 30,000) | 24,036 | run 001 |
| Partition utilisation and aspect | 54%, about 1.2:1 | 54%, 149.6 x 124.7 um core | run 002 |
| Top channels | at most 12 um | 8.0 um | runs 010, 020 |
| Flops behind clock gates | at least 85% | 99.4% rsc_port, 91.8% rsc_top | runs 019, 020 |
| SLVT share | at most 25% of cells | 0.5% rsc_port, 0.7% rsc_top | runs 019, 020 |
| Global-route overflow, rsc_port and rsc_top | 0 | 0 and 0 | runs 019, 020 |
| Routing violations | 0 | rsc_port 0; rsc_top 0 | runs 019, 020 |
| Static IR drop | 1% partition, 2% top | partition 0.48%; top 1.30% VDD, 1.24% VSS | runs 019, 020 |
| Idle standard-cell power | at most 15% of sustained | 0.3% rsc_port (run 017), 1.6% rsc_top (4.87 of 305.7 mW) | runs 017, 020 |
| RC correlation | 5% on every signal layer | R within 1.1% on every layer, C within 2.0% except M5 at -5.5% (fails) | run 023 |
| Post-CTS slack correlation | 40 ps on 90% | 90.4% (529 of 585), median +15.1 ps | run 023 |

On the RTL of commit 258c574 the bench's twelve runs pass at both levels.
In run 020 `signoff` measures 99.1% line and 98.9% branch coverage at the
top, and mutants there catch 22 of 30 over all modules (85% needed, open:
no survivor changes the ports, see `tb/pending`) and 18 of 20 in control
logic; the partition's own run catches 90% (run 019). Tracing every port
in every cycle under each of the top's survivors showed that none changes
a specified, port-visible behaviour. Of the project's own checks, `make
scan-sim-rsc_top` (all 23 chains of the routed top, with the partitions as
scan models), `make targets-rsc_top` and the idle power of the top pass on
run 021's layout, and `make flat-timing` fails (-1.4 ps setup, -42.1 ps
hold at FF, run 021). `make xcheck` (no control output unknown after
reset, Icarus), `make scan-sim-rsc_port` and `make model` were last run
with run 018 and passed; `make scan-sim-rsc_port` and `make
targets-rsc_port` pass on run 019's partition. The top's `drc`
check passes on run 020's and run 021's layouts.

## Test command

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench`
on both levels, the partition's flow through global placement with its
constraint, supply, macro and floorplan checks (`make ci-flow`), and
`signoff run --early` on both levels. `.ci/run` calls it; on a clean clone of commit e053652 it took about 47 minutes, at low priority beside the partition's detailed route.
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
- The top's sign-off figures come from run 021, on run 019's partition.
  Run 025 rebuilt the top on run 024's partition views (its ECO's
  partition): routed, it missed setup by 31.7 ps and hold by 10.9 ps;
  after the clock and timing ECOs setup has +6.7 ps and hold -2.6 ps at
  FF (flow), at two endpoints in `u_pair1`. The top's timing ECO now
  repairs hold to 5 ps (committed after run 025, not yet run); `signoff`,
  flat timing and the top's own checks are still to run on the result.
- `rx_tvalid` also opens the partition's root clock gate, so it has the
  least room of the receive inputs at the top. Its partition budget was
  380 ps up to run 021, which left no room for the top's route, and is
  410 ps from run 023. A top built to global route on run 023's
  global-routed partition met setup by 6.4 ps and hold by 9.3 ps (flow).
- In the routed top (run 021) the partitions' `ring_clk` pins still hang
  on the tree and come 120 to 253 ps after their target. Flat timing
  measures the top's ring outputs against the mean over all `ring_clk`
  registers and fails their hold by up to 42.1 ps; run 022's feeds bring
  the pins within 18 ps at global route.
- Flat setup at SS misses by 1.4 ps at `u_port3`'s root gate enable
  (run 021), the receive valid path.
- Detailed routing takes 3 h 24 min for the partition on eleven threads
  and 1 h 57 min for the top on thirteen (runs 019, 020), which sets the
  pace of every rebuild.
- `make signoff` (both levels from a clean checkout to GDS, then `signoff`
  and the own checks) was started as one command in run 023, on a work
  area holding only the kit set-up, and stopped at the partition's ECO,
  whose stage passes since run 024. The rest of the chain continues from
  that stage's result (runs 024 and 025); each of its steps has been run
  on its own (runs 019 to 021).
- The top's own `clk` scan chains hold about 3,700 flops against about
  2,530 in a partition chain, so they set the shift length.
- `signoff` problems met: `read_spef -path` loses boundary nets (flat timing
  stitches one SPEF instead); `report_clock_skew -clocks` and
  `report_power -highest_power_instances` fail in this OpenROAD build.
