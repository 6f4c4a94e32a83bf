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

The design is **not signed off**. Both levels have been routed to GDS and
run through `signoff` in both modes. The partition (run 013) fails on one
setup endpoint at -13.3 ps and seven pins 2 ps over the slew limit at FF;
25 checks pass. The top (run 015) was routed against views of the
partition's clock-tree database and judged with views of the routed
partition: it fails slack, electrical, IR drop and clock checks, while
equivalence, RTL comparison, gate-level simulation, LVS, grid, placement,
crossings and the bench pass. The timing ECO stage does not yet converge
on a routed database (run 015). RTL freeze is declared at commit 258c574:
from there on an RTL change needs a reason from a report, a review or a
failing test. Since then one comment has changed (the top ring node's
settle wait, commit 0724010), after a fault-injection review of the ring
found it stale; no logic has changed.

## Targets and results

Each figure names the run record in `runs/` (or the commit) that made it.
Top timing comes from `signoff` with the routed partition's views; flat
timing reads both levels' netlists and SPEF.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, rsc_port | 943 ps, WNS >= 0 | -13.3 ps extracted, one endpoint (signoff: -13.3 ps) | run 013 |
| Hold at FF, rsc_port | WNS >= 0 | +9.6 ps extracted (signoff: +9.6 ps) | run 013 |
| Core clock at SS, rsc_top | 943 ps, WNS >= 0 | -96.2 ps (signoff, 376 endpoints); flat -96.2 ps | run 015 |
| Hold at FF, rsc_top | WNS >= 0 | -44.6 ps (signoff, 234 endpoints); flat -53.5 ps | run 015 |
| Sustained receive, stalls | 0 cycles | 0 | bench `workload`, commit 258c574 |
| Eligible packets passed through | 0 | 0 | bench `workload`, commit 258c574 |
| Eligible packets per 1000 cycles | at least 90.9 | 90.909 | bench `workload`, commit 258c574 |
| Cells per partition | about 23,000 (ceiling 46,000) | 34,101 (`ROUND_SLICES` 1) | run 001 |
| Cells at the top (own logic) | about 15,000 (ceiling 30,000) | 24,036 | run 001 |
| Partition utilisation and aspect | 54%, about 1.2:1 | 54%, 149.6 x 124.7 um core | run 002 |
| Top channels | at most 12 um | 8.0 um | runs 010, 015 |
| Flops behind clock gates | at least 85% | 99.4% rsc_port, 91.8% rsc_top | runs 013, 015 |
| SLVT share | at most 25% of cells | 0.5% rsc_port, 0.4% rsc_top | runs 013, 015 |
| Global-route overflow, rsc_port and rsc_top | 0 | 0 and 0 | runs 013, 014 |
| Routing violations | 0 | rsc_port 0; rsc_top 2 router markers (M6, clock pin spacing), signoff routing passes | runs 013, 015 |
| Static IR drop | 1% partition, 2% top | partition passes signoff ir; top 2.62% VDD, 2.76% VSS | runs 013, 015 |
| Idle standard-cell power | at most 15% of sustained | 0.3% rsc_port, 1.2% rsc_top (3.64 of 305.4 mW) | run 015 |
| RC correlation | 5% on every signal layer | C within 8.3%, R up to +55.5% on M2 (fails) | run 013 |
| Post-CTS slack correlation | 40 ps on 90% | 77.8% (fails) | run 013 |

On the RTL of commit 258c574 the bench's twelve runs pass at both levels.
In run 015 `signoff` measures 99.1% line and 98.9% branch coverage, and
mutants at the top catch 22 of 30 over all modules (85% needed, open: no
survivor changes the ports, see `tb/pending`) and 18 of 20 in control
logic. The project's own checks pass: `make xcheck` (no control output
unknown after reset, Icarus), `make scan-sim-rsc_port` (all five partition
chains), `make scan-sim-rsc_top` (all 23 chains of the routed top, with the
partitions as scan models), the targets and the idle power of both levels.
`make flat-timing` fails (run 015). `make model` passes both Murphi models.

## Test command

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench`
on both levels, the partition's flow through global placement with its
constraint, supply, macro and floorplan checks (`make ci-flow`), and
`signoff run --early` on both levels. `.ci/run` calls it; on a clean clone of commit a7192cf it took 2,275 s.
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
- The top was routed against views of the partition's clock-tree database
  (`ABSTRACT_SOURCE=4_cts`, run 015); `make signoff` from a clean checkout
  builds it against the routed partition instead.
- The partition's timing ECO stage (`make eco-rsc_port`) does not converge:
  the router raises about 1,100 spacing markers on M1 and M2 when it reads a
  routed database back (run 015).
- The top's receive inputs reach each partition's root clock gate about
  72 ps late, because the top's tree puts the partition clock pins early
  against the top's registers (run 015); the tree has to be balanced again
  after global route. The same clock offset gives the flat hold misses at
  the partitions' receive registers at FF.
- Flat timing counts the first stages of the two reset synchronisers
  (`u_core_reset_sync.sync_q1`, `u_ring_reset_sync.sync_q1`) as
  unconstrained endpoints (run 015).
- Two router markers remain on the top's west edge, where the `ring_clk`
  pin stands one track from its neighbours; the pin placement has to leave
  it room (run 015).
- The top's own `clk` scan chains hold about 3,700 flops against about
  2,530 in a partition chain, so they set the shift length.
- `signoff` problems met: `read_spef -path` loses boundary nets (flat timing
  stitches one SPEF instead); `report_clock_skew -clocks` and
  `report_power -highest_power_instances` fail in this OpenROAD build.
