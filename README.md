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
`signoff` passes all 27 of its checks on the database of its timing ECO
(run 019), built with receive budgets that allow for the top's route and
clock offset (420 ps for the stream's data, 380 ps for `rx_tvalid`, and
data up to 40 ps early). The top, `rsc_top`, was last built in run 018, on
the views of the partition before that change (run 016). It routes clean
and passes equivalence, RTL comparison, gate-level simulation, LVS, grid,
routing, placement, crossings, slew and the bench, and it misses setup by
20.5 ps, output setup by 33.4 ps, hold by 27.1 ps at FF, port skew on 4
registers, clock slew on one pin and static drop on VSS; every miss stands
in `tb/pending`, so `signoff` leaves it open (SIGNOFF OPEN, not PASS). The
top's flow has since changed for those misses (run 019) but has not been
built again on the new partition's views. RTL freeze is declared at commit
258c574: from there on an RTL change needs a reason from a report, a
review or a failing test. Since then one comment has changed (the top ring
node's settle wait, commit 0724010), after a fault-injection review of the
ring found it stale; no logic has changed.

## Targets and results

Each figure names the run record in `runs/` (or the commit) that made it.
Top timing comes from `signoff` with the routed partition's views; flat
timing reads both levels' netlists and SPEF.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, rsc_port | 943 ps, WNS >= 0 | +8.5 ps (signoff, after the timing ECO) | run 019 |
| Hold at FF, rsc_port | WNS >= 0 | +7.1 ps (signoff) | run 019 |
| Core clock at SS, rsc_top | 943 ps, WNS >= 0 | -20.5 ps (signoff, 17 endpoints); output -33.4 ps; flat -32.3 ps (TNS -372 ps) | run 018 |
| Hold at FF, rsc_top | WNS >= 0 | -27.1 ps (signoff, 684 endpoints); flat -43.4 ps | run 018 |
| Sustained receive, stalls | 0 cycles | 0 | bench `workload`, commit 258c574 |
| Eligible packets passed through | 0 | 0 | bench `workload`, commit 258c574 |
| Eligible packets per 1000 cycles | at least 90.9 | 90.909 | bench `workload`, commit 258c574 |
| Cells per partition | about 23,000 (ceiling 46,000) | 34,101 (`ROUND_SLICES` 1) | run 001 |
| Cells at the top (own logic) | about 15,000 (ceiling 30,000) | 24,036 | run 001 |
| Partition utilisation and aspect | 54%, about 1.2:1 | 54%, 149.6 x 124.7 um core | run 002 |
| Top channels | at most 12 um | 8.0 um | runs 010, 018 |
| Flops behind clock gates | at least 85% | 99.4% rsc_port, 91.8% rsc_top | runs 019, 018 |
| SLVT share | at most 25% of cells | 0.5% rsc_port, 0.7% rsc_top | runs 019, 018 |
| Global-route overflow, rsc_port and rsc_top | 0 | 0 and 0 | runs 013, 018 |
| Routing violations | 0 | rsc_port 0; rsc_top 0 | runs 019, 018 |
| Static IR drop | 1% partition, 2% top | partition 0.48%; top 1.29% VDD, 2.61% VSS | runs 019, 018 |
| Idle standard-cell power | at most 15% of sustained | 0.3% rsc_port (run 017), 1.8% rsc_top (5.64 of 305.4 mW) | runs 017, 018 |
| RC correlation | 5% on every signal layer | C within 8.3%, R up to +55.5% on M2 (fails) | run 013 |
| Post-CTS slack correlation | 40 ps on 90% | 77.8% (fails) | run 013 |

On the RTL of commit 258c574 the bench's twelve runs pass at both levels.
In run 018 `signoff` measures 99.1% line and 98.9% branch coverage at the
top, and mutants there catch 22 of 30 over all modules (85% needed, open:
no survivor changes the ports, see `tb/pending`) and 18 of 20 in control
logic; the partition's own run catches 90% (run 019). Tracing every port
in every cycle under each of the top's survivors showed that none changes
a specified, port-visible behaviour. Of the project's own
checks, `make scan-sim-rsc_top` (all 23 chains of the routed top, with the
partitions as scan models), `make targets-rsc_top` and the idle power of
both levels pass on run 018's layout, and `make flat-timing` fails (-32.3 ps
setup, -43.4 ps hold at FF, run 018). `make xcheck` (no control output
unknown after reset, Icarus), `make scan-sim-rsc_port` and `make model`
were run again with run 018 and pass; `make scan-sim-rsc_port` and `make
targets-rsc_port` pass again on run 019's partition. The top's timing ECO stage (`make
eco-rsc_top`, the partition's ECO script on the routed top) is written but
has not been run.

## Test command

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench`
on both levels, the partition's flow through global placement with its
constraint, supply, macro and floorplan checks (`make ci-flow`), and
`signoff run --early` on both levels. `.ci/run` calls it; on a clean clone of commit 1fcfb59 it took 50 minutes, at low priority beside the partition's detailed route.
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
- Clock gates are split by cluster and register groups balanced (run
  018). That raised the top's clock latency by about 90 ps, and with the
  partition pins balanced at SS only, the partitions' registers came late
  at FF: the receive inputs missed hold by up to 27.1 ps while their setup
  at SS had about 10 ps to spare (run 018). The partition now keeps 40 ps
  of hold margin on its receive inputs and 40 ps more setup room on the
  stream's data (run 019); the top has not been measured with it.
- `rx_tvalid` also opens the partition's root clock gate, so its budget
  stays at 380 ps, and at the top it has only a few ps to spare once the
  pins are balanced.
- Four port registers that the tree left far from their leaf buffer were
  driven late by clock repeaters (port skew up to 118.6 ps, run 018); the
  flow now moves such registers to the nearest leaf net of their tree (run
  019 trial, not yet measured at sign-off).
- The top's VSS drop was worst in the first row of cells above the
  partitions (18.3 mV, run 018), whose rail the grid feeds only in the
  channels; the flow now removes that row (run 019 trial, not yet measured).
- Register balancing delayed gates below a balanced leaf twice; fixed in
  run 019's trial. On views from the partition's global route, that trial
  still missed hold by 55 ps after the tree with 10,382 hold buffers, and
  was stopped in global route; it has to be repeated on the routed
  partition's views.
- Detailed routing takes 3 h 24 min for the partition and about 2 h 28 min
  for the top on eleven threads (runs 019, 018), which sets the pace of
  every rebuild.
- The east partitions' scan outputs cross the die to the west-edge scan
  pins, which costs three endpoints up to 33.4 ps in functional mode
  (run 018).
- The top's own `clk` scan chains hold about 3,700 flops against about
  2,530 in a partition chain, so they set the shift length.
- `signoff` problems met: `read_spef -path` loses boundary nets (flat timing
  stitches one SPEF instead); `report_clock_skew -clocks` and
  `report_power -highest_power_instances` fail in this OpenROAD build.
