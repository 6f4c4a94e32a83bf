# Cuitzeo-RSC

Cuitzeo-RSC is the QUIC receive segment coalescing engine of an 800G SmartNIC.
It takes the four 200GbE receive streams, gathers the short-header QUIC packets
of each flow into batches of up to 15 segments in 2 KB host slots, removes
header protection with AES-128, and hands the host one completion per batch on
two 512-bit host-write streams. Each port has its own partition, `rsc_port`,
hardened once and placed four times, and the top, `rsc_top`, holds the slot
lists, completion FIFOs, host-write merges and the head of the configuration
ring. It is built in SystemVerilog for ASAP7 at 1.06 GHz (943 ps at SS).

![rsc_top placed: partitions grey, SRAMs blue, flops red, other cells green](runs/rsc_top_placement.png)

![rsc_port routed](runs/rsc_port_routed.png)

The design is **not signed off**. The partition has been routed to GDS with
zero routing violations and run through `signoff` (run 013: SIGNOFF FAIL, 25
checks pass; one setup endpoint at -13.3 ps and seven pins 2 ps over the slew
limit at FF remain, both for the timing ECO stage). The top has been taken
through its clock tree and global route against views of the partition's
tree database (run 014), but not yet routed. RTL freeze is declared at commit
258c574: from there on an RTL change needs a reason from a report, a review
or a failing test. Since then one comment has changed (the top ring node's
settle wait, commit 0724010), after a fault-injection review of the ring
found it stale; no logic has changed.

## Targets and results

Each figure names the run record in `runs/` (or the commit) that made it.
Figures at the top rest on views of the partition's clock-tree database and
are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, rsc_port | 943 ps, WNS >= 0 | -13.3 ps extracted, one endpoint (signoff: -13.3 ps) | run 013 |
| Hold at FF, rsc_port | WNS >= 0 | +9.6 ps extracted (signoff: +9.6 ps) | run 013 |
| Core clock at SS, rsc_top | 943 ps, WNS >= 0 | -91.3 ps at global route, views from the partition's tree (receive input) | run 014 |
| Sustained receive, stalls | 0 cycles | 0 | bench `workload`, commit 258c574 |
| Eligible packets passed through | 0 | 0 | bench `workload`, commit 258c574 |
| Eligible packets per 1000 cycles | at least 90.9 | 90.909 | bench `workload`, commit 258c574 |
| Cells per partition | about 23,000 (ceiling 46,000) | 34,101 (`ROUND_SLICES` 1) | run 001 |
| Cells at the top (own logic) | about 15,000 (ceiling 30,000) | 24,036 | run 001 |
| Partition utilisation and aspect | 54%, about 1.2:1 | 54%, 149.6 x 124.7 um core | run 002 |
| Top channels | at most 12 um | 8.0 um | run 010 |
| Flops behind clock gates | at least 85% | 99.4% (rsc_port, routed) | run 013 |
| SLVT share | at most 25% of cells | 0.5% (rsc_port, routed) | run 013 |
| Global-route overflow, rsc_port and rsc_top | 0 | 0 and 0 | runs 013, 014 |
| Routing violations, rsc_port | 0 | 0 (signoff drc, lvs and routing pass) | run 013 |
| Static IR drop | 1% partition, 2% top | partition passes signoff ir; top not measured | run 013 |
| Idle standard-cell power | at most 15% of sustained | not measured | |
| RC correlation | 5% on every signal layer | C within 8.3%, R up to +55.5% on M2 (fails) | run 013 |
| Post-CTS slack correlation | 40 ps on 90% | 77.8% (fails) | run 013 |

On commit 258c574 the bench's twelve runs pass at both levels, `signoff`
measures 99.1% line and 98.7% branch coverage, and mutants at the top catch 21
of 30 over all modules (85% needed, open: no survivor changes the ports) and
18 of 20 in control logic. The project's own checks pass: `make xcheck` (no
control output unknown after reset, Icarus) and `make scan-sim-rsc_port` (all
five partition chains shift, on the placed database). `make model` passes
both Murphi models.

## Test command

    make test

It runs the reference model's tests, `signoff run --only lock,design,bench`
on both levels, the partition's flow through global placement with its
constraint, supply, macro and floorplan checks (`make ci-flow`), and
`signoff run --early` on both levels. `.ci/run` calls it; on a clean clone of commit ba4abc4 it took 1,894 s.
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
- The top has not been routed, so flat timing, the top's `signoff` run, and
  the targets and idle power on routed databases are not measured.
  `make signoff`, `make flat-timing`, `make targets`,
  `make idle-power-rsc_port` and `make checks-selftest` exist. Of them
  `make targets-rsc_port` and `make scan-sim-rsc_port` were run on run 013's
  database (both pass), and the self-test on an earlier one.
- The partition's timing ECO stage (`make eco-rsc_port`) was tried on a copy
  of run 013's database only (see its record); the signed-off build has not
  been through it.
- The top's receive inputs have no budget left for the route from the south
  edge to the partitions (run 014): the partition takes the whole 380 ps.
- `signoff` problems met: `read_spef -path` loses boundary nets (flat timing
  stitches one SPEF instead); `report_clock_skew -clocks` and
  `report_power -highest_power_instances` fail in this OpenROAD build.
