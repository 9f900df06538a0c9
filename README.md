# Cistus-QEC

Cistus-QEC is a real-time decoder for one distance-11 rotated surface-code
qubit. A neural pre-decoder (a three-layer INT8 convolutional network on
8 x `LANE_SITES` multiply-accumulate lanes) flips the data qubits that it is
sure of, and two union-find engines decode the residual detection events over
a 22-round sliding window. It is one flat ASAP7 block, `cistus`, built for
1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with 12 SRAM macros.

![Routed layout of release 1.1, run eco-2](runs/eco-2.png)

*Routed layout of release 1.1, run `eco-2` (commit `4cc22bb`): the layout of
`route-8` with the functional ECO, cells and macros with the M9 supply straps.
Only the wiring of the nets that the ECO routed again is drawn, from the X
edge store in the middle to the engines' state registers in the east part.
History memories stand in the west corners, the weight and activation
memories in the middle, and the two root memories back to back in the east
part between the engines' edge memories and the hand-off register files.*

## Targets and results

Figures are from the run named. `eco-2` is the layout of release 1.1, the
functional ECO on `route-8`, the layout of release 1.0, and `signoff-6` is a
whole sign-off run on it. Timing is at SS with 5% derates and 21 ps setup
uncertainty, and hold at FF with 10 ps, on the routed layout's extraction.

| target | required | measured | source |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 714 ps | +15.7 ps WNS, 0 TNS in the flow; +25.4 ps in sign-off | `eco-2`, `signoff-6` |
| hold, FF, 10 ps uncertainty | met | +8.2 ps WNS in the flow; +7.6 ps in sign-off | `eco-2`, `signoff-6` |
| router violations | none | 0 in both ECO stages; `route-8` had no overflowed edge into detailed routing | `eco-2`, `route-8` |
| frozen 1.0 layout | placement, clock tree, pins kept | 0 changes in ports, placement, clock tree, pins, pin order, outline; 9 cells added, 23 nets routed again | `signoff-6` |
| idle memory accesses | none | 0 (release 1.0: 798 edge reads); edge reads 221.1 (X) and 122.3 (Z) a round, against 259.3 and 484.4 | `activity-1` |
| round cycles | 1,400 at most | 1,196 at 80 lanes (`test=workload`) | `signoff-6` |
| union-find window, mean | 15,400 cycles at most | 3,849 at a 0.5% error rate, 6,440 at 1%, 12,395 at 2%; `syn_ready` never falls | `deadline-1` (`make deadline`), 7,500 rounds a rate; the same figures on the 1.1 RTL after `signoff-6` |
| lanes | 48 to 128 (planned 96) | 80 (`LANE_SITES` = 10) | see the specification, section Size |
| placed cells | about 82,000 | 109,018 placed (`route-8`), 118,133 routed | `eco-2`, see `signoff/pending` |
| outline | 1.6:1 at 63% | 1.60:1, 63% at the floorplan; core 272.268 x 170.100 um, die 274.428 x 172.260 um (47,273 um2, goal 47,300) | `route-8`, `signoff-6` |
| SLVT share | 28% of cells at most | 10.4% of the routed cells | `eco-2` |
| lane latency | 10 cycles at most | 8 cycles (layer-3 flips), 6 in layers 1 and 2 | `make lane-latency` on the 1.1 RTL after `signoff-6` |
| insertion delay, skew | 380 ps, 60 ps | 315.8 ps, 40.9 ps | `eco-2` |
| static IR drop | 3% per rail | 2.27% VDD, 2.10% VSS | `signoff-6` |
| broadcast fanout after cloning | 24 sinks | 24 | `eco-2` |
| stage balance | 107 ps | 75.8 ps on the final database (the same on that of 1.0); 68.2 ps on the placed database of `route-8` | `eco-2`, `route-8` |
| scan | 16 chains, shift simulation | 16 chains, 0 wrong bits | `eco-2` |
| pins | syndrome west, correction east, clock NE, scan south | checked on the 1.0 floorplan; kept by the ECO | floorplan check, `signoff-6` |
| layers | signals M1 to M7 | set in the flow, checked | floorplan check |
| power | workload activity | 150.1 mW at TT on `test=workload` (memories estimated, see `signoff-6`) | `signoff-6` |

## Status

**Release 1.1** is the functional ECO of release 1.0 that stops each engine's
edge store from reading while the engine waits for its next window. Release
1.0 held the store enabled for reads at one address whenever an engine
committed a window with an edge fetch still under way, so the idle block read
both edge stores in every cycle (`activity-1`). The RTL fix holds the store's
enable low while the engine is in `IDLE` or `COMMIT` and adds no register. It
is applied to the frozen 1.0 layout as an ECO: eight gates are added to the
1.0 final database by name, with every start cell locked, and only their nets
are routed again (`eco-2`). The clock tree, pins and placement of 1.0 are
unchanged, as sign-off's frozen check confirms, and the scan chains are those
of 1.0, since the fix adds no register (the scan shift passes). Nothing
changes at the pins (doc/integration.rst, section Release 1.1).

**Release 1.1 is commit `1e8f79c`, and the block is signed off on it.**
`make signoff` from a clean checkout of that commit rebuilt release 1.0 to
the final DEF of `route-8`, built the 1.1 layout of `eco-2` byte for byte,
and ended in `SIGNOFF PASS` with 29 checks passed and our own checks passing
(run `signoff-7`). The run with the release bars, `signoff run
signoff/cistus_eco.toml --release`, on a second clean checkout of the same
commit also ended in `SIGNOFF PASS`, with the lock compared. The run with
`--record` that wrote the 1.1 figures is `signoff-6`.

What stays open does not fail a check, and stands in `signoff/pending` with
its figure:

* 109,018 placed and 118,133 routed cells against the requirements' estimate
  of about 82,000 (specification, section Size),
* four of the 30 drawn mutants survive, none of which changes the ports under
  legal inputs, the same four as in 1.0,
* the bench's eleven runs take more than the 40 s that the sign-off asks for
  when other checks run beside them (55 s in `signoff-6`).

**Release 1.0** is commit `8e1ccd1` (layout `route-8`, sign-off runs
`signoff-4` and `signoff-5`). It stays buildable from this repository, and
`make release-1.0` rebuilds its final DEF byte for byte (`rebuild-1`).

**RTL freeze** was declared at commit `f3c5b6a`, and the layouts up to
`route-7` are built from that RTL. Three changes came after it, each for a
reason found after the freeze:

* the skid buffers gate their ready and valid outputs with the reset, so that
  no port takes a transfer while the logic behind it is in reset (run
  `reset-3`, from a review finding on the reset ports),
* the requantizer has two stages in place of three, so that the lane stages
  stay within 107 ps of each other on every placement, since the placement
  reports showed the third stage's worst path moving with the placement (runs
  `checks-2` and `checks-3`),
* release 1.1: the edge store's enable is held low while its engine is idle
  or committing, from the review of release 1.0's activity figures. It is a
  patch in `eco/` on a copy of `rtl/`, which stays the 1.0 RTL, and the
  layout change is an ECO on the 1.0 database (`eco-2`).

The outline of the frozen RTL, a die of 274.428 by 172.260 um, is derived in
the floorplan note, section Outline, and both releases keep it.

The block is one flat level, so flat timing across a hierarchy has nothing to
join.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `eco/` | the RTL change of release 1.1, a patch that the build applies to a copy of `rtl/` |
| `macros/` | simulation models of the four SRAM macros and of the clock-gate cell, written from their LEF and Liberty views |
| `model/` | Python reference model: network, union-find engines, packets, whole block, schedule; and the case generator |
| `tb/`, `tests/` | the self-checking testbench, its generated cases (`tests/cases/`) and unit benches (`tests/unit/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pin, macro, power-grid, scan, placement, post-route ECO and functional ECO scripts (OpenROAD commands) |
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

### Rebuilding each release

Both releases build from this repository and the installed tools, on 8
layout threads (`NUM_CORES`), which the figures assume.

| release | command | what it builds |
|---|---|---|
| 1.0 | `make release-1.0` | synthesis of `rtl/` through placement, clock tree, routing and the post-route ECO to the final DEF and GDS in `build/flow/`; fails unless the final DEF has the SHA-256 of `route-8` (`8007f035...69cc`) |
| 1.1 | `make release-1.1` | release 1.0 as above, with its checksum compared before the ECO starts, then the patched RTL copy in `build/eco/rtl`, its synthesis (the ECO's equivalence reference), the functional ECO on the 1.0 final database, the post-route ECO stage and the final DEF and GDS in `build/eco/` |

`make signoff` builds the release named by `RELEASE` (1.1 by default), runs
the whole sign-off with its configuration (`signoff/cistus_eco.toml` for 1.1,
`signoff/cistus.toml` for 1.0), then our own checks on that release's layout
and RTL. `RELEASE=1.0` works for every target of our own checks.

### Test command

CI runs exactly this:

    bash .ci/run

It runs `signoff run signoff/cistus_eco.toml --only lock,design,bench,coverage,mutants`
on the 1.1 RTL, the rebuild of release 1.0 with its checksum, the functional
ECO of release 1.1 through GDS, sign-off's frozen and equivalence checks on
the 1.1 layout, `signoff run --early` on the placed design, the floorplan
and scan check, the stage-balance, clone-fanout and SLVT reports, the
routed-design gate (router violations, setup at SS and hold at FF against
`signoff/pending`), the clock tree report, the equivalence check of the
routed netlist against the RTL, the scan shift, four-state reset and lane
latency simulations, the unit benches, the sustained-arrival runs of the
engine deadline, the clock-gate and memory activity of the workload, the
hand-off views, the negative runs of our own checks, and the ECO on a damaged
copy of the routed design. Our own checks there read release 1.1. On this
machine the two releases take about 5 minutes to build and the whole script
30 minutes, with all 20 steps passing (a clean checkout of `3d86941` with an
empty home folder).

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench's vectors from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the 1.0 flow's stages, each redone when its inputs' content changes |
| `make eco` | the ECO after routing: extracts the routed design, repairs what fails at SS or FF, routes the changes again and reports setup, hold, slew, load and fanout before and after in each mode; with nothing to repair it copies the routed database unchanged. The final stage starts from its database |
| `make eco-functional`, `eco-layout`, `eco-final` | the stages of release 1.1: the functional ECO on the 1.0 final database (report in `build/flow/reports/asap7/cistus/eco/functional_eco.rpt`), the post-route ECO stage on its result, and the final report and GDS |
| `make eco-negative` | the ECO on a copy of the routed design with cells on the worst paths and the most loaded buffers downsized and hold buffers taken out, which it must repair and route clean; its report with the change counts set to zero must fail the check that cells changed, and a router report with one violation must fail the stage |
| `make picture`, `eco-picture` | pictures of the 1.0 placed and routed layout, and of the 1.1 layout with the ECO's nets |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and the mode SDC files, each read back (`build/views-1.1`, or `build/views` with `RELEASE=1.0`) |
| `make checks`, `clock-tree`, `route-gate`, `worst-paths` | our own placed and routed design reports |
| `make reset-sim`, `lane-latency`, `gate-activity`, `memory-activity`, `scan-shift` | our own simulations; `gate-activity` runs the workload with a probe on every clock gate against the specification, section Activity, and `memory-activity` adds probes on every memory port (no access while idle, no edge read outside a fetch) |
| `make sustained-cases`, `deadline` | the sustained-arrival cases from the model, and the runs of the top bench on them with the deadline report |
| `make unit-benches` | the unit benches of the front end, the hand-off rings and the root memories, on the RTL |
| `make own-checks` | all of our own checks |
| `make signoff` | rebuilds to GDS, runs the whole sign-off, then our own checks (`SIGNOFF_JOBS` sets the jobs, 4 by default) |
