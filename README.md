# Cistus-QEC

Cistus-QEC is a real-time decoder for one distance-11 rotated surface-code
qubit. A neural pre-decoder (a three-layer INT8 convolutional network on
8 x `LANE_SITES` multiply-accumulate lanes) flips the data qubits that it is
sure of, and two union-find engines decode the residual detection events over
a 22-round sliding window. It is one flat ASAP7 block, `cistus`, built for
1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with 12 SRAM macros. A derivative,
`cistus48`, is the same RTL at 48 lanes for a round every 1.5 us, in an
outline of its own; it is release 1.3.

![Routed layout of release 1.2, run dataflow-7](runs/dataflow-7.png)

*Routed layout of release 1.2, run `dataflow-7` (commit `5c485ce`): cells and
macros with the M9 supply straps. History memories stand in the west corners
and the weight and activation memories in the middle of the pre-decoder's
part. East of it each engine has a 16 um band between its hand-off and edge
store column and its root; the two roots stand back to back, turned end over
end. The black stretches beside the columns are rows too short for a tap.*

## Targets and results

Figures are from the run named. `dataflow-7` is the layout of release 1.2,
`signoff-8` the whole sign-off on it from a clean checkout, and `eco-2` the
layout of release 1.1. Timing is at SS with 5% derates and 21 ps setup
uncertainty, and hold at FF with 10 ps, on the routed layout's extraction.

| target | required | measured | source |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 714 ps | +31.7 ps WNS, 0 TNS in the flow; +37.2 ps in sign-off (1.1: +25.4) | `dataflow-7` |
| hold, FF, 10 ps uncertainty | met | +3.9 ps WNS in the flow; +2.5 ps in sign-off | `dataflow-7` |
| hold cells | at most 3,000, none on a path under 50 ps of setup | 1,222 (88.9 um2; 1.1: 6,517, 535.6 um2), 1 on a path with 41.3 ps | `dataflow-7`, see `signoff/pending` |
| units in their regions | 90% of each unit's registers | pre-decoder 99.3%, X engine 99.6%, Z engine 99.9% (1.1: 62.6, 24.1, 91.6%) | `dataflow-7` (`make regions`) |
| engine registers to memory address pins | 50 um at most | up to 95.9 um (state) and 159.9 um (root address registers) | `dataflow-7`, see `signoff/pending` |
| frozen interface of 1.1 | ports, pins, pin order, outline kept | 0 changes in each; placement, tree and routing new | `signoff-8` |
| mean register arrival | within 10 ps of 1.1 | +7.8 ps at SS, +6.2 ps at FF | `dataflow-7` (view checks) |
| router violations | none | 0; 7 gcell edges one track over into detailed routing | `dataflow-7` |
| idle memory accesses | none | 0; edge reads 221.1 (X) and 122.3 (Z) a round | `activity-1` (RTL of 1.1 and 1.2) |
| round cycles | 1,400 at most | 1,196 at 80 lanes (`test=workload`) | `signoff-6`, same RTL |
| union-find window, mean | 15,400 cycles at most | 3,849 at a 0.5% error rate, 6,440 at 1%, 12,395 at 2%; `syn_ready` never falls | `deadline-1` (`make deadline`) |
| lanes | 48 to 128 (planned 96) | 80 (`LANE_SITES` = 10) | see the specification, section Size |
| placed cells | about 82,000 | 108,087 placed, 112,845 routed | `dataflow-7`, see `signoff/pending` |
| outline | 1.6:1 at 63% | 1.60:1, 63% at the floorplan; core 272.268 x 170.100 um, die 274.428 x 172.260 um (47,273 um2, goal 47,300) | `route-8`, kept |
| SLVT share | 28% of cells at most | 14.3% of the routed cells | `dataflow-7` |
| lane latency | 10 cycles at most | 8 cycles (layer-3 flips), 6 in layers 1 and 2 | `make lane-latency` on the 1.1 RTL |
| insertion delay, skew | 380 ps, 60 ps | 332.5 ps, 51.0 ps | `dataflow-7` |
| static IR drop | 3% per rail | 2.36% VDD, 2.09% VSS | `signoff-8` |
| broadcast fanout after cloning | 24 sinks | 24 | `dataflow-7` |
| stage balance | 107 ps | 95.0 ps on the placed database, 88.0 ps on the final one, over all nine lane stages (layer 3's buffer input, entries and drain, and flips included) | `dataflow-7`, `checks-4` |
| scan | 16 chains, shift simulation | 16 chains, stitched again for the new placement | `signoff-8` |
| pins | syndrome west, correction east, clock NE, scan south | those of 1.1, from its final DEF, fixed | floorplan check, `signoff-8` |
| layers | signals M1 to M7 | set in the flow, checked | floorplan check |
| power | workload activity | 147.9 mW at TT on `test=workload`, 102.4 mW of it in the memories (estimated from their Liberty, see `signoff-8`; 1.1: 150.1 mW) | `signoff-8` |

## Derivative cistus48: release 1.3

`cistus48` is the RTL of release 1.1 at `LANE_SITES` = 6 (48 lanes) under the
top module `cistus48`, made by the patch in `derivative/` on a copy of the 1.1
RTL, for a controller that sends a round every 1.5 us. It has the floorplan of
release 1.2 on its own outline (floorplan note, section Derivative cistus48),
its own sign-off configuration `signoff/cistus48.toml` with the locked limits
`signoff/cistus48.limits.toml`, and the cell name `cistus48` in every view.
**Release 1.3 is `cistus48` on the layout of `cistus48-8`, commit `5a3d21f`
(tag `v1.3`), final DEF SHA-256 `d8839f2c...2811`.** Release 1.2 stays the
release of `cistus`. Against `cistus48-6`, the layout signed off before, the
grid takes more M8 straps over the height of a memory beyond a rail's last
supply column and denser M5 straps over it, which brings the VSS drop at the
Z hand-off register file from 2.88% to 2.17%, and the correction port's output
buffers and their registers are set down at their pins, which brings the 129
output drivers within 3.9 um (floorplan note, sections Power grid and
Correction port). Sign-off figures are from `signoff-11` (`make signoff` with the release bars
on a clean checkout of the release commit) and equal those of `signoff48-4`
(the whole run with `--record`, same layout); flow figures are from
`cistus48-8`. A row marked MISS is open and stands in
`signoff/pending`.

| target | required | measured | source |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 714 ps (aim +25 ps in sign-off) | +35.8 ps WNS in the flow; +44.8 ps in sign-off | `cistus48-8`, `signoff-11` |
| hold, FF | met (aim +5 ps in sign-off) | +7.7 ps in the flow; +4.6 ps in sign-off, at a memory write-data pin: limit met, aim missed by 0.4 ps (MISS of the aim) | `cistus48-8`, `signoff-11` |
| round cycles | 2,100 at most (1.5 us) | 1,862 (`test=workload`) | `signoff-11`, `bench-2` |
| union-find window, mean | 23,100 cycles at most | 6,440 at 1%, 18,576 at 3%; `syn_ready` falls only at 5% | `deadline-2` |
| synthesized cells | 101,700 (twice the requirements' figure for 48 lanes) | 79,887 | `signoff-11` |
| placed cells | about 84,000 (budget) | 87,250 (MISS) | `signoff-11`, see `signoff/pending` |
| die area | at most 41,000 um2 (locked goal) | 40,980.6 um2, die 242.460 x 169.020 um | `signoff-11` |
| outline | 1.6:1 at 63% | 1.44:1 (core), 63.0%; core 240.300 x 166.860 um (MISS: the roots must stand upright) | `cistus48-2`, frozen, see `signoff/pending` |
| router violations | none | 0 | `cistus48-8` |
| clock latency, skew | 380 ps, 60 ps | 273.7 ps, 39.2 ps at SS in sign-off; 303.1 ps and 51.2 ps in our own report | `signoff-11`, `cistus48-8` |
| static IR drop | 3% per rail (aim 2.5%) | 1.98% VDD, 2.17% VSS, both at the Z hand-off register file (`cistus48-6`: 2.16%, 2.88%) | `signoff-11`, `ir48-2` |
| hold cells | none on a path under 50 ps of setup | 1,025 (72.6 um2), 2 on paths with 25 to 50 ps (MISS) | `cistus48-8`, see `signoff/pending` |
| units in their regions | 90% | pre-decoder, X and Z engines 100.0% each | `cistus48-8` |
| engine registers to memory address pins | 50 um | state registers within 37.5 um; root address registers up to 105.3 um (X) and 105.8 um (Z) (MISS) | `cistus48-8`, see `signoff/pending` |
| correction drivers at their pins | 20 um (release 1.2's mark) | 129 output drivers within 3.9 um; `cor_ready`'s input buffer 25.4 um (MISS, 1 of 130) | `cistus48-8`, see `signoff/pending` |
| port hold at FF | not given away for the correction port | `cor_ready` +7.8 ps (`cistus48-6`: +7.4), `syn_data` +5.9 ps (+7.5), `syn_valid` +13.6 ps (+9.3) | `signoff-11`, `slack48-1` |
| rows | none missing | 0 um2 without rows | `cistus48-8` |
| SLVT share | 28% | 11.0% | `cistus48-8` |
| lane latency | 10 cycles | 8 | `bench-2` |
| broadcast fanout after cloning | 24 | 24 | `cistus48-8` |
| stage balance | 107 ps | 89.4 ps on the placed database, 85.6 ps on the final one, over all nine lane stages | `cistus48-8`, `checks-4` |
| power | workload activity | 133.1 mW at TT on `test=workload`, 102.4 mW of it in the memories (estimated) | `signoff-11` |
| bench run time | 40 s | 45.1 s (MISS; 54.6 s in `signoff48-4`) | `signoff-11`, see `signoff/pending` |

`make` builds releases 1.2 and 1.3; `make release-1.3` builds the derivative
alone (`build/cistus48/final.def` and `final.gds`) and fails unless its final
DEF has the SHA-256 of `cistus48-8`, and `make signoff` signs off both levels
(`LEVEL=cistus` or `LEVEL=cistus48` selects one). Our own checks and
simulations take `LEVEL=cistus48`.

**`cistus48` is signed off on the layout of `cistus48-8`.** The whole
sign-off with `--record` from a clean checkout of `9bd4e5e`, beside the
locked copy and with empty build and home folders, rebuilt the final DEF of
`cistus48-8` and ended in `SIGNOFF PASS` with 28 checks passed, the lock and
the die-area goal among them (run `signoff48-4`); its figures are in
`runs/signoff.csv` from the release commit on. `make signoff
SIGNOFF_FLAGS=--release`, both levels, from a clean checkout of the release
commit `5a3d21f` beside the locked copy, with empty build and home folders,
rebuilt releases 1.0 to 1.3 to their checksums and ended in `SIGNOFF PASS` on
both levels with the release bars: 30 checks for `cistus` (release 1.2) and
29 for `cistus48`, the record among them, whose figures equal those above,
and our own checks passed with their listed misses (run `signoff-11`, 112
minutes). The sign-off figures in this section are that run's.

What stays open for `cistus48` stands in `signoff/pending` under keys
beginning with `cistus48_`, each with its figure and run: the outline's
1.44:1 against 1.6:1 (`cistus48-1`, `cistus48-2`), 87,250 placed cells
against the budget's about 84,000 (`signoff48-4`), the root address registers
up to 105.8 um from the roots' address pins (`cistus48-8`), 2 hold cells on
paths under 50 ps of setup (`cistus48-8`), `cor_ready`'s input buffer 25.4 um
from its pin (`cistus48-8`), and the bench's 45.1 s (`signoff-11`). The
hold slack in sign-off, +4.6 ps at FF, is 0.4 ps short of the +5 ps aimed at
(`signoff48-4`); it meets the limit.

## Status

**Release 1.3** is the derivative `cistus48`, commit `5a3d21f` (tag `v1.3`),
on the layout of `cistus48-8`; what it changed, its figures, its sign-off and
what stays open are in the section Derivative cistus48: release 1.3. Release
1.2 stays the release of `cistus`, and releases 1.0 to 1.2 rebuild to their
final DEFs.

**Release 1.2** places and routes the RTL of release 1.1 again, on a
floorplan that follows the data flow, with half the hold cells or fewer. In
releases 1.0 and 1.1 the lane array spread over the whole core and the X
engine stood east of both roots, 100 um from its edge store, whose enable was
1.1's worst path; and 6,517 hold cells, 5.5% of the cells, padded ends that
already met hold (design review L8, L9). Release 1.2 gives the pre-decoder
the west 162 um of the core and each engine a band between its memory column
and its root, with the roots turned so that their address pins meet the
correction port at the south end (floorplan note). Hold repair pads only the
ends that miss, with the kit's delay cells, and puts the last cells on the
short path's own branch. Against 1.1: 1,222 hold cells instead of 6,517,
setup +37.2 ps in sign-off instead of +25.4 ps, hold +2.5 ps instead of
+7.6 ps, and 99.3 to 99.9% of each unit's registers in its region
(`dataflow-7`).

The outline, the ports and every pin are those of 1.1, taken from its final
DEF, and the mean register arrival is within 8 ps of 1.1's. Several ports'
slack moves by more than 10 ps, though every port meets the specification's
budgets, so release 1.2 is not a drop-in for a chip that was closed on the
1.1 models' slack (doc/integration.rst, section Release 1.2).

**Release 1.2 is commit `6cfd132`, and the block is signed off on its layout.** `make
signoff` from a clean checkout of `5c485ce`, which differs from the release
commit only in where two settings are kept and in documents, rebuilt releases 1.0 and 1.1 to the final DEFs of
`route-8` and `eco-2`, built the 1.2 layout of `dataflow-7` (final DEF
`9ea806da...d955`, which `make release-1.2` of `6cfd132` checks), and ended
in `SIGNOFF PASS` with 28 checks passed, the frozen check finding 0 changes
in the ports, pins, pin order and outline of 1.1 (run `signoff-8`). That run
wrote the 1.2 figures into `runs/signoff.csv` with `--record`.
The run with the release bars on a clean checkout of `6cfd132`, beside the
locked copy of the testbench and limits, ended in `SIGNOFF PASS` with 30
checks passed, the lock and the record among them, and the same figures
(run `signoff-9`). CI (`.ci/run`) on a clean checkout of `bc19989`, with an
empty home folder, passed all 24 steps in 16 minutes.

What stays open does not fail a check, and stands in `signoff/pending` with
its figure:

* 108,087 placed and 112,845 routed cells against the requirements' estimate
  of about 82,000 (specification, section Size),
* the engines' state and address registers lie up to 95.9 um (state) and
  159.9 um (root address registers) from their memories' address pins, against
  50 um; three floorplans were tried (floorplan note, section Unit regions),
* one hold cell lies on a path with under 50 ps of setup slack (41.3 ps),
* four of the 30 drawn mutants survive, none of which changes the ports under
  legal inputs, the same four as in 1.0,
* the bench's eleven runs take more than the 40 s that the sign-off asks for
  when other checks run beside them.

**Release 1.1** is commit `1e8f79c` (layout `eco-2`, sign-off runs `signoff-6`
and `signoff-7`): the functional ECO of release 1.0 that stops each engine's
edge store from reading while the engine waits for its next window. It stays
buildable, and `make release-1.1` rebuilds its final DEF byte for byte.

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
  layout change is an ECO on the 1.0 database (`eco-2`). Release 1.2 keeps
  that RTL and changes only the layout.

The outline of the frozen RTL, a die of 274.428 by 172.260 um, is derived in
the floorplan note, section Outline, and all three releases keep it.

The block is one flat level, so flat timing across a hierarchy has nothing to
join.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `eco/` | the RTL change of release 1.1, which release 1.2 keeps, a patch that the build applies to a copy of `rtl/` |
| `macros/` | simulation models of the four SRAM macros and of the clock-gate cell, written from their LEF and Liberty views |
| `model/` | Python reference model: network, union-find engines, packets, whole block, schedule; and the case generator |
| `tb/`, `tests/` | the self-checking testbench, its generated cases (`tests/cases/`), unit benches (`tests/unit/`) and bad inputs of our own checks (`tests/negative/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pin, macro, power-grid, scan, placement, post-route ECO and functional ECO scripts (OpenROAD commands); `dataflow.mk` and the `*_dataflow.tcl` scripts hold what release 1.2 changes |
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

The four releases build from this repository and the installed tools, on 8
layout threads (`NUM_CORES`), which the figures assume. Releases 1.0 to 1.2
are `cistus`, release 1.3 is `cistus48`.

| release | command | what it builds |
|---|---|---|
| 1.0 | `make release-1.0` | synthesis of `rtl/` through placement, clock tree, routing and the post-route ECO to the final DEF and GDS in `build/flow/`; fails unless the final DEF has the SHA-256 of `route-8` (`8007f035...69cc`) |
| 1.1 | `make release-1.1` | release 1.0 as above, then the patched RTL copy in `build/eco/rtl`, its synthesis (the equivalence reference of 1.1 and 1.2), the functional ECO on the 1.0 final database, the post-route ECO stage and the final DEF and GDS in `build/eco/`; fails unless the final DEF has the SHA-256 of `eco-2` (`bb7c518d...8464`) |
| 1.2 | `make release-1.2` | release 1.1 as above, then the synthesis of the 1.1 RTL placed and routed again on the data-flow floorplan (`flow/dataflow.mk`), with every pin taken from the 1.1 final DEF, to the final DEF and GDS in `build/dataflow/`; fails unless the final DEF has the SHA-256 of `dataflow-7` (`9ea806da...d955`) |
| 1.3 | `make release-1.3` | the patched RTL of release 1.1 copied and patched again to six lane sites (`derivative/`), its synthesis under the top `cistus48`, and its layout on the derivative's floorplan (`flow/cistus48.mk`) to the final DEF and GDS in `build/cistus48/`; fails unless the final DEF has the SHA-256 of `cistus48-8` (`d8839f2c...2811`). It needs none of the layouts of releases 1.0 to 1.2 |

`make signoff` builds the release named by `RELEASE` (1.2 by default), runs
the whole sign-off with its configuration (`signoff/cistus_dataflow.toml` for
1.2, `signoff/cistus_eco.toml` for 1.1, `signoff/cistus.toml` for 1.0), then
our own checks on that release's layout and RTL. `RELEASE=1.1` and
`RELEASE=1.0` work for every target of our own checks, and `SIGNOFF_FLAGS`
passes `--record` or `--release` to the sign-off command.

### Derivative cistus48

`make release-1.3` (or `make d48-final`, without the checksum) builds the
layout of the derivative `cistus48` in `build/cistus48/`. `LEVEL=cistus48` on the command line points our own layout
checks, the equivalence check, `make early` and `make views` at that layout,
with `signoff/cistus48.toml`, reports in `build/checks-cistus48` and views in
`build/views-cistus48`; `RELEASE` is then not used. The derivative's open
items stand in `signoff/pending` under keys beginning with `cistus48_`.
`make signoff LEVEL=cistus48` builds the layout and runs the whole sign-off
and our own checks, and `make signoff` with no `LEVEL` signs off `cistus` and
then `cistus48`. The simulations take the same `LEVEL`, and `make deadline
LEVEL=cistus48` runs the engine deadline at 1.5 us.

The testbench is generic. Every testbench takes the top module's name and the
site count from the defines `CISTUS_TOP` and `LANE_SITES` (`cistus` and 10 by
default), prints the site count it elaborated and fails on any other. The
sign-off testbench may not look inside the design, so it infers the count
from the longest run of layer-2 bank writes that the memory models count, one
a site a pass, and then expects the weight reads of that count (960 a round
at 10 sites, 1,600 at 6). Our own testbenches read `LANE_SITES` of the RTL,
and the scan-shift testbench counts the lane-site instances of the netlist.
`model/gen_cases.py --sites N` writes the cases whose timing follows the
round schedule for N sites, and `--interval` paces the sustained cases
(`tests/cases/cistus48` for the derivative, generated, with the generator's
command in each header); the eleven ten-site cases are unchanged byte for
byte. The overrun's pace check moved to where the hand-off fills, and a
reset-phase probe (`make reset-phase`) checks where the reset-phase case's
resets fall. On `cistus` the sign-off's lock, design, bench and coverage
checks gave the same results and `round_cycles` (1,196) on the generic
testbench (`bench-2`).

`make d48-scattered` places its floorplan without the engine regions, the bad
input of the region report in `make own-negative LEVEL=cistus48`.

### Test command

CI runs exactly this:

    bash .ci/run

It runs `signoff run signoff/cistus_dataflow.toml --only lock,design,bench,coverage,mutants`
on the RTL of releases 1.1 and 1.2, the rebuilds of releases 1.0 and 1.1
with their checksums, the layout of release 1.2 through GDS, sign-off's
frozen and equivalence checks on the 1.2 layout, `signoff run --early` on its
placed design, the floorplan and scan check, the stage-balance, clone-fanout
and SLVT reports, the routed-design gate (router violations, setup at SS and
hold at FF against `signoff/pending`), the clock tree report, the unit
regions and hold-cell reports, the equivalence check of the routed netlist
against the RTL, the scan shift, four-state reset and lane latency
simulations, the unit benches, the sustained-arrival runs of the engine
deadline, the clock-gate and memory activity of the workload, the hand-off
views, the negative runs of our own checks, and the ECO on a damaged copy of
the 1.0 routed design. Our own checks there read release 1.2. For
`cistus48` it runs the sign-off of the sources (lock, design, bench,
coverage, mutants), the engine deadline at 1.5 us, the rebuild of release
1.3 through GDS with its checksum, `signoff run --early` on its placed
design, the equivalence check of its routed netlist, its views and every own
check of its layout and RTL, and the negative runs of those checks.

CI first stops if less than 40 GB are free under `build/` (a clean run
fills about 14 GB; a CI run on a nearly full disk once failed three late
steps on `No space left on device`); `CI_DISK_GB` sets the bound, and
`CI_DISK_GB=100000 bash .ci/run` was seen to stop at once with
`FAIL disk` and exit 1. It then runs sign-off's checks of the
sources and the engine deadline while the three releases are built, and the
frozen, early and view checks side by side with the short checks; each step
that runs beside others prints its own log, result and time when it is
joined. If a release fails to build, the steps after it run one at a time.
On a clean checkout of `76a7d60` with an empty home folder, alone on the
machine, CI passed all 29 steps in about 1,650 s (27.5 minutes, from the
build folder's creation to the log's last line). On `898c213` it passed all
29 in 1,518 s (25 minutes). On `2b7c2ff`
(release 1.3's scripts and layout) it passed 29 steps in 2,214 s (37 minutes)
with a whole sign-off of `cistus48` beside it all the time and one of `cistus`
for its first 20 minutes; release 1.3's rebuild took 484 s of it. On `fb803a3`, before release 1.3, it passed 29 steps in 1,658 s
(28 minutes) beside one whole sign-off. Before the derivative, on `bc19989` alone, it
passed 24 steps in 982 s (16 minutes).

Releases 1.0 and 1.1 rebuild byte for byte, which the checksums show, so
their sign-off results stand as recorded. Sign-off's frozen and equivalence
checks of release 1.1, which CI ran while 1.1 was the release, moved to
`make signoff RELEASE=1.1` (or `make ci-frozen RELEASE=1.1`).

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench's vectors from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the 1.0 flow's stages, each redone when its inputs' content changes |
| `make eco` | the ECO after routing: extracts the routed design, repairs what fails at SS or FF, routes the changes again and reports setup, hold, slew, load and fanout before and after in each mode; with nothing to repair it copies the routed database unchanged. The final stage starts from its database |
| `make eco-functional`, `eco-layout`, `eco-final` | the stages of release 1.1: the functional ECO on the 1.0 final database (report in `build/flow/reports/asap7/cistus/eco/functional_eco.rpt`), the post-route ECO stage on its result, and the final report and GDS |
| `make eco-negative` | the ECO on a copy of the routed design with cells on the worst paths and the most loaded buffers downsized and hold buffers taken out, which it must repair and route clean; its report with the change counts set to zero must fail the check that cells changed, and a router report with one violation must fail the stage |
| `make picture`, `eco-picture` | pictures of the 1.0 placed and routed layout, and of the 1.1 layout with the ECO's nets |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF (one session a corner), netlist, SPEF and the mode SDC files, each read back and each naming the block (`build/views-1.2`, `build/views-1.1` with `RELEASE=1.1`, or `build/views` with `RELEASE=1.0`); `python3 scripts/compare_views.py OLD NEW` compares two releases' views; `views-name-negative` must fail on a model that names another cell |
| `make checks`, `clock-tree`, `route-gate`, `worst-paths` | our own placed and routed design reports |
| `make regions`, `hold-cells` | where each unit's registers lie against regions drawn from the macro positions, with the engines' distances to their memories' address pins; the hold cells by the kind of pin their chains end at, with area, delay, the setup slack through them and their causes at FF |
| `make release-1.2`, `dataflow-place`, `dataflow-cts`, `dataflow-route`, `dataflow-eco`, `dataflow-final` | release 1.2 and its stages |
| `make reset-sim`, `lane-latency`, `gate-activity`, `memory-activity`, `scan-shift` | our own simulations; `gate-activity` runs the workload with a probe on every clock gate against the specification, section Activity, and `memory-activity` adds probes on every memory port (no access while idle, no edge read outside a fetch) |
| `make sustained-cases`, `deadline` | the sustained-arrival cases from the model, and the runs of the top bench on them with the deadline report |
| `make unit-benches` | the unit benches of the front end, the hand-off rings and the root memories, on the RTL |
| `make correction-port`, `rows` | the distance from each correction port's last cell to its pin (20 um at most), and the stretches of the core left without rows outside the macros and their halos |
| `make own-checks` | all of our own checks |
| `make signoff` | rebuilds to GDS, runs the whole sign-off, then our own checks (`SIGNOFF_JOBS` sets the jobs, 4 by default) |
