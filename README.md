# Cistus-QEC

Cistus-QEC is a real-time decoder for one distance-11 rotated surface-code
qubit. A neural pre-decoder (a three-layer INT8 convolutional network on
8 x `LANE_SITES` multiply-accumulate lanes) flips the data qubits that it is
sure of, and two union-find engines decode the residual detection events over
a 22-round sliding window. It is one flat ASAP7 block, `cistus`, built for
1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with 12 SRAM macros.

![Routed layout, run route-8](runs/route-8.png)

*Routed layout of run `route-8` (commit `f775fe4`), cells and macros with the
M9 supply straps; signal wiring is left out of the picture. History memories
stand in the west corners, the weight and activation memories in the middle,
and the two root memories back to back in the east part between the engines'
edge memories and the hand-off register files.*

## Targets and results

Figures are from the run named. `route-8` is the release layout and
`signoff-4` and `signoff-5` are whole sign-off runs on it. Timing is at SS
with 5% derates and 21 ps setup uncertainty, and hold at FF with 10 ps, on
the routed layout's extraction.

| target | required | measured | source |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 714 ps | +19.1 ps WNS, 0 TNS in the flow; +26.5 ps in sign-off | `route-8`, `signoff-4` |
| hold, FF, 10 ps uncertainty | met | +8.2 ps WNS in the flow; +7.9 ps in sign-off | `route-8`, `signoff-4` |
| router violations | none | 0, and no overflowed edge into detailed routing | `route-8` |
| round cycles | 1,400 at most | 1,196 at 80 lanes (`test=workload`) | `signoff-4` |
| union-find window, mean | 15,400 cycles at most | 3,849 at a 0.5% error rate, 6,440 at 1%, 12,395 at 2%; `syn_ready` never falls | `deadline-1` (`make deadline`), 7,500 rounds a rate; the same figures on the release RTL after `signoff-4` |
| lanes | 48 to 128 (planned 96) | 80 (`LANE_SITES` = 10) | see the specification, section Size |
| placed cells | about 82,000 | 109,018 placed, 118,124 routed | `route-8`, see `signoff/pending` |
| outline | 1.6:1 at 63% | 1.60:1, 63% at the floorplan; core 272.268 x 170.100 um, die 274.428 x 172.260 um (47,273 um2, goal 47,300) | `route-8`, `signoff-4` |
| SLVT share | 28% of cells at most | 10.4% of the routed cells | `route-8` |
| lane latency | 10 cycles at most | 8 cycles (layer-3 flips), 6 in layers 1 and 2 | `make lane-latency` after `signoff-4` |
| insertion delay, skew | 380 ps, 60 ps | 315.8 ps, 40.9 ps | `route-8` |
| static IR drop | 3% per rail | 2.27% VDD, 2.10% VSS | `signoff-4` |
| broadcast fanout after cloning | 24 sinks | 24 | `route-8` |
| stage balance | 107 ps | 68.2 ps; 85.4 and 53.2 ps on placer seeds 2 and 3 | `route-8` |
| scan | 16 chains, shift simulation | 16 chains, 0 wrong bits | `route-8` |
| pins | syndrome west, correction east, clock NE, scan south | checked | floorplan check |
| layers | signals M1 to M7 | set in the flow, checked | floorplan check |
| power | workload activity | 150.1 mW at TT on `test=workload` (memories estimated) | `signoff-4` |

## Status

**Release 1.0** is commit `8e1ccd1`, and the block is **signed off** on it.
`make signoff` from a clean checkout of that commit rebuilt the layout of
`route-8` byte for byte and ended in `SIGNOFF PASS` with 29 checks passed
and our own checks passing (run `signoff-5`). The run with the release bars,
`signoff run signoff/cistus.toml --release`, on the same checkout also ended
in `SIGNOFF PASS`. Every figure in the table above was compared with that
run and equals it.

Our own checks pass: floorplan and scan, clock tree, stage balance, clone
fanout, SLVT share, the routed-design gate, the four-state reset, lane
latency, clock-gate activity and scan shift simulations, the unit benches,
the engine deadline, equivalence of the routed netlist and the hand-off
views. What stays open does not fail a check, and stands in `signoff/pending`
with its figure:

* 109,018 placed and 118,124 routed cells against the requirements' estimate
  of about 82,000 (specification, section Size),
* four of the 30 drawn mutants survive, none of which changes the ports under
  legal inputs,
* the bench's eleven runs take 38.9 s with four jobs but 46.1 s in the runs
  with eight, against 40 s.

**RTL freeze** was declared at commit `f3c5b6a`, and the layouts up to
`route-7` are built from that RTL. Two changes to `rtl/` came after it, each
for a reason found after the freeze:

* the skid buffers gate their ready and valid outputs with the reset, so that
  no port takes a transfer while the logic behind it is in reset (run
  `reset-3`, from a review finding on the reset ports),
* the requantizer has two stages in place of three, so that the lane stages
  stay within 107 ps of each other on every placement, since the placement
  reports showed the third stage's worst path moving with the placement (runs
  `checks-2` and `checks-3`).

The outline of the frozen RTL, a die of 274.428 by 172.260 um, is derived in
the floorplan note, section Outline, and the release layout keeps it.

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
| `doc/` | specification, unit contract, interface, integration notes, pre-decoder, union-find, floorplan and design review |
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
the sustained-arrival runs of the engine deadline, the clock-gate activity
of the workload, the hand-off views, the negative runs of our own checks, and
the ECO on a damaged copy of the routed design. On this machine the flow
takes about 3 minutes and the whole script 27 minutes (a clean checkout of
`4b69267` with an empty home folder).

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench's vectors from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow's stages, each redone when its inputs' content changes |
| `make eco` | the ECO after routing: extracts the routed design, repairs what fails at SS or FF, routes the changes again and reports setup, hold, slew, load and fanout before and after in each mode; with nothing to repair it copies the routed database unchanged. The final stage starts from its database |
| `make eco-negative` | the ECO on a copy of the routed design with cells on the worst paths and the most loaded buffers downsized and hold buffers taken out, which it must repair and route clean; its report with the change counts set to zero must fail the check that cells changed, and a router report with one violation must fail the stage |
| `make picture` | pictures of the placed and the routed layout |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and the mode SDC files, each read back |
| `make checks`, `clock-tree`, `route-gate` | our own placed and routed design reports |
| `make reset-sim`, `lane-latency`, `gate-activity`, `scan-shift` | our own simulations; `gate-activity` runs the workload with a probe on every clock gate against the specification, section Activity |
| `make sustained-cases`, `deadline` | the sustained-arrival cases from the model, and the runs of the top bench on them with the deadline report |
| `make unit-benches` | the unit benches of the front end, the hand-off rings and the root memories, on the RTL |
| `make own-checks` | all of our own checks |
| `make signoff` | rebuilds to GDS, runs the whole sign-off, then our own checks (78 minutes on four jobs in `signoff-4`; `SIGNOFF_JOBS` sets the jobs) |
