# Cistus-QEC

Cistus-QEC is a real-time decoder for one distance-11 rotated surface-code
qubit. A neural pre-decoder (a three-layer INT8 convolutional network on
8 x `LANE_SITES` multiply-accumulate lanes) flips the data qubits that it is
sure of, and two union-find engines decode the residual detection events over
a 22-round sliding window. It is one flat ASAP7 block, `cistus`, built for
1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with 12 SRAM macros.

![Routed layout, run route-6](runs/route-6.png)

*Routed layout of run `route-6` (commit `5f5be15`), cells and macros with the
M9 supply straps; signal wiring is left out of the picture. History memories
stand in the west corners, the weight and activation memories in the middle,
and the two root memories back to back in the east part between the engines'
edge memories and the hand-off register files.*

## Targets and results

Figures are from the run named. Timing is at SS with 5% derates and 21 ps
setup uncertainty, and hold at FF with 10 ps, on the routed layout's
extraction.

| target | required | measured | source |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 714 ps | +27.0 ps WNS, 0 TNS in the flow; +32.0 ps in sign-off | `route-6`, `signoff-3` |
| hold, FF, 10 ps uncertainty | met | +3.8 ps WNS in the flow; +5.5 ps in sign-off | `route-6`, `signoff-3` |
| router violations | none | 0 | `route-6` |
| round cycles | 1,400 at most | 1,196 | bench `test=workload`, 80 lanes |
| union-find window, mean | 15,400 cycles at most | 3,849 at a 0.5% error rate, 6,440 at 1%, 12,395 at 2%; `syn_ready` never falls | `deadline-1` (`make deadline`), 7,500 rounds a rate |
| lanes | 48 to 128 (planned 96) | 80 (`LANE_SITES` = 10) | see the specification, section Size |
| placed cells | about 82,000 | 109,019 placed, 118,431 routed | `route-6`, see `signoff/pending` |
| outline | 1.6:1 at 63% | 1.60:1, 63% at the floorplan; core 272.268 x 170.100 um, die 274.428 x 172.260 um | `route-6` |
| SLVT share | 28% of cells at most | 8.4% | `route-6` |
| lane latency | 10 cycles at most | 8 cycles (layer-3 flips), 6 in layers 1 and 2 | RTL simulation |
| insertion delay, skew | 380 ps, 60 ps | 351.7 ps, 40.3 ps | `route-6` |
| static IR drop | 3% per rail | 2.28% VDD, 2.11% VSS | `signoff-3` |
| broadcast fanout after cloning | 24 sinks | 24 | `route-6` |
| stage balance | 107 ps | 52.5 ps; 55.1 and 76.5 ps on placer seeds 2 and 3 | `checks-3` |
| scan | 16 chains, shift simulation | 16 chains, 0 wrong bits | `route-6` |
| pins | syndrome west, correction east, clock NE, scan south | checked | floorplan check |
| layers | signals M1 to M7 | set in the flow, checked | floorplan check |

## Status

The block is **not signed off**. The whole sign-off run `signoff-3`, on the
layout of `route-6`, ended in SIGNOFF OPEN: 27 checks passed, among them slack
in `func` and `shift` at SS, TT and FF, clocks, IR drop, DRC, LVS, equivalence,
gate-level simulation and coverage (99.9% of lines, 99.8% of branches). The one
miss is the mutant bar over all modules, 25 of 30 caught against 26, whose five
survivors change nothing at the ports under legal inputs. Our own checks pass:
floorplan and scan, clock tree, stage balance, clone fanout, SLVT share, the
routed-design gate, the four-state reset, lane latency and scan shift
simulations, equivalence of the routed netlist, and the hand-off views. Every
open item stands in `signoff/pending` with its figure, and `runs/signoff-3.rst`
records the run.

**RTL freeze** is declared at commit `f3c5b6a`, the last change to `rtl/`.
The layouts `route-5` and `route-6` and the whole sign-off runs `signoff-2`
and `signoff-3` are built from that RTL. The outline of the frozen RTL, a die
of 274.428 by 172.260 um, is derived in the floorplan note, section Outline.
The two-stage requantizer of run `checks-3` changes `rtl/` after the freeze.
Its layouts have been through the flow and our own checks on three placer
seeds, not through a whole sign-off run.

The block is one flat level, so flat timing across a hierarchy has nothing to
join.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `macros/` | simulation models of the four SRAM macros and of the clock-gate cell, written from their LEF and Liberty views |
| `model/` | Python reference model: network, union-find engines, packets, whole block, schedule; and the case generator |
| `tb/`, `tests/` | the self-checking testbench, its generated cases (`tests/cases/`) and unit benches (`tests/unit/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pin, macro, power-grid, scan, placement and post-route ECO scripts (OpenROAD commands) |
| `scripts/` | our own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, unit contract, interface, pre-decoder, union-find, floorplan and design review |
| `runs/` | the runs table, run records and layout pictures |

## Building and testing

The tools are the machine's: synthesis, place and route, simulation and
equivalence as `tools/README.rst` lists, OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts, Verilator, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it is
signed off. `build/` is a link to a folder under `/var/cache`; a clean
checkout creates it as a plain folder.

Test command (CI runs exactly this):

    bash .ci/run

It runs `signoff run signoff/cistus.toml --only lock,design,bench,coverage,mutants`,
the flow at full size from synthesis through routing and the ECO to GDS,
`signoff run --early` on the placed design, the floorplan and scan check, the
stage-balance, clone-fanout and SLVT reports, the routed-design gate (router
violations, setup at SS and hold at FF against `signoff/pending`), the clock
tree report, the equivalence check of the routed netlist against the RTL, the
scan shift, four-state reset and lane latency simulations, the unit benches,
the sustained-arrival runs of the engine deadline, the hand-off views, the
negative runs of our own checks, and the ECO on a damaged copy of the routed
design. On this machine the flow takes a few minutes and the whole script
about half an hour.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench's vectors from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow's stages, each redone when its inputs' content changes |
| `make eco` | the ECO after routing: extracts the routed design, repairs what fails at SS or FF, routes the changes again and reports setup, hold, slew, load and fanout before and after in each mode; with nothing to repair it copies the routed database unchanged. The final stage starts from its database |
| `make eco-negative` | the ECO on a copy of the routed design with one cell downsized and one hold buffer taken out, which it must repair and route clean, and on a router report with one violation, which must fail it |
| `make picture` | pictures of the placed and the routed layout |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and the mode SDC files, each read back |
| `make checks`, `clock-tree`, `route-gate` | our own placed and routed design reports |
| `make reset-sim`, `lane-latency`, `gate-activity`, `scan-shift` | our own simulations; `gate-activity` runs the workload with a probe on every clock gate against the specification, section Activity |
| `make sustained-cases`, `deadline` | the sustained-arrival cases from the model, and the runs of the top bench on them with the deadline report |
| `make own-checks` | all of our own checks |
| `make signoff` | rebuilds to GDS, runs the whole sign-off, then our own checks (about 90 minutes on four jobs) |
