# Cistus-QEC

Cistus-QEC is a real-time decoder for one distance-11 rotated surface-code
qubit. A neural pre-decoder (a three-layer INT8 convolutional network on
8 x `LANE_SITES` multiply-accumulate lanes) flips the data qubits that it is
sure of, and two union-find engines decode the residual detection events over
a 22-round sliding window. It is one flat ASAP7 block, `cistus`, built for
1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with 12 SRAM macros.

![Placed layout, run place-4](runs/place-4.png)

*Placed layout of run `place-4` (commit `8262a52`, 80 lanes): history memories in the west corners, the pre-decoder's weight and activation column, and the union-find engines between the two root memories that lie along the north and south edges.*

## Targets and results

Figures are from the run or commit named; "not run" means the stage that gives
the figure has not been reached. Timing is at SS with 5% derates and 21 ps
setup uncertainty.

| target | required | measured | source |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 714 ps | +37.8 ps WNS, 0 TNS after placement, ideal clock | `place-4` |
| hold, FF, 10 ps uncertainty | met | not run (no clock tree yet) | |
| round cycles | 1,400 at most | 1,199 | bench `test=workload`, 80 lanes |
| lanes | 48 to 128 (planned 96) | 80 (`LANE_SITES` = 10) | see the specification, section Size |
| placed cells | about 82,000 | 107,080 | `place-4` |
| outline | 1.6:1 at 63% | 1.60:1, 63% at the floorplan (270.9 x 169.6 um core) | `place-4` |
| SLVT share | 28% of cells at most | 7.3% | `place-4` |
| lane latency | 10 cycles at most | 7 cycles in layers 1 and 2, 9 for layer-3 flips; an RTL assertion checks every output in every bench run | bench |
| insertion delay, skew | 380 ps, 60 ps | not run | |
| static IR drop | 3% per rail | not run | |
| broadcast fanout after cloning | 24 sinks | 134 (135 registers over 24); was 621 in `checks-1` | placement of `fb33bff`, see `signoff/pending` |
| stage balance | 107 ps | 89.2 ps spread; was 145.9 in `checks-1`, and one placement of the same RTL gave 125.2 | placement of `fb33bff`, see `signoff/pending` |
| pins | syndrome west, correction east, clock NE, scan south | checked | floorplan check, `place-4` |
| layers | signals M1 to M7 | set in the flow, checked | floorplan check |

## Status

The block is **not signed off**. It has reached a placed database at full
size; clock tree, routing, GDS and the whole sign-off run have not been run.
From the sign-off command, `lock`, `design`, `bench` and `mutants` pass
(26 of 30 drawn mutants and 19 of 20 in control logic caught); coverage,
gate-level simulation and every layout, timing and deck check have not been
run. Our own placed-design reports meet the SLVT share and, on the last
placement, stage balance; clone fanout still misses. Every open item stands in `signoff/pending`
with its figure.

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
| `flow/` | floorplan, pin, macro, power-grid, scan and placement scripts (OpenROAD commands) |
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

It runs `signoff run signoff/cistus.toml --only lock,design,bench`, the flow at
full size as far as it reaches, `signoff run --early` on the placed design,
the floorplan and scan check, and the equivalence check of the last netlist
against the RTL.

Other targets: `make cases` regenerates the bench's vectors from the model,
`make synth`, `make floorplan`, `make place` run the flow's stages, and
`make signoff` runs the whole sign-off.
