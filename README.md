# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7 at 1.0625 GHz. Every
cycle it takes four 8-bit samples from each reader, removes the baseline
estimate and an adapted asymmetry term, adds a pattern-dependent offset from a
256-entry table and drives four 10-bit samples with erasure flags per reader.
Decisions from the detector train the three loops. The chip stacks two copies
north to south by abutment. The specification is in `doc/spec.rst` and
`doc/interface.rst`, the integration notes in `doc/integration.rst`.

![Routed layout, run r06](runs/r06_final.png)

## Status

The RTL is frozen at sample width 13. The routed design of run r06 gave
**SIGNOFF PASS** in the whole sign-off run s02 (commit f276743), and the
project's own checks pass on it (`make own-checks`; run records in `runs/`).
`make signoff` from a clean checkout (run s03, commit 948b542) rebuilt the
same layout and gave SIGNOFF PASS with all 13 own checks passing. The hand-off Liberty models and their comparison with the routed
timing are not built yet, so the block is not yet ready for hand-off; that
item stands in `signoff/pending`. The design is flat, so flat timing across a
hierarchy does not apply.

## Targets

Each figure names the run and the commit that measured it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload`, s02, f276743 |
| Sample in to sample out | at most 13 cycles | 12 | `make latency`, 4a73988 |
| Decision in to updated baseline | at most 8 cycles | 7 | `make latency`, 4a73988 |
| Planned size | about 47,000 cells | 23,182 synthesized (26,647 routed) | s02, f276743 |
| Outline | about 1.4:1 at 53% start | 128.9 x 92.3 um, 1.40:1, 53.0% | r06, d092277 |
| Setup, all modes and corners | slack >= 0 | +33.3 ps (func, SS) | s02, f276743 |
| Hold, all modes and corners | slack >= 0 | +13.3 ps (FF) | s02, f276743 |
| Insertion delay of `clk` at SS | at most 350 ps | 192.3 ps, every sink | `make clock-report`, r06 |
| Skew of `clk` at SS | at most 80 ps | 36.6 ps, every sink | `make clock-report`, r06 |
| Port registers about the mean arrival | 30 ps (5%) | 17.3 ps at SS | `make clock-report`, r06 |
| Clock-pin slew at TT | at most 60 ps | 36.5 ps | `make clock-report`, r06 |
| SLVT share | at most 28% | 7.05% of 26,647 cells | `make slvt-share`, r06 |
| Static IR drop | at most 2% per rail | 0.74% at 48.5 mW | s02, f276743 |
| DRC, LVS, routing, crossings | clean | clean | s02, f276743 |
| North and south pin match | equal offset, layer, width | 89 of 89 pairs | `make pin-match`, r06 |
| Scan chains | every chain shifts | 9 chains, 660 bits each, no mismatch | `make scan-shift`, r06 |
| Liberty models against routed timing | within 5 ps or 2% | 1,364 arcs per corner and mode, largest 3.26 ps | `make liberty-check`, v01, d4f5bcc |

The planned 47,000 cells was an estimate made before synthesis. Both legal
sample widths near the top of the range come out near half of it (22,208
cells at 12 bits, 23,448 at 13), and 13 bits, the nearest, is the chosen
width (run record r01 and r02). No logic is added to reach a size.

Slacks through the register files rest on the kit's typical-only Liberty
view, and the drop analysis counts each register file at the specified
3 mW, so both are estimates there.

## Running

`make ci` is the test command: model tests, the sign-off command's function
checks with coverage and mutants, the two-macro chain bench, the latency and
four-state checks, the flow through detailed placement, the equivalence check
of the placed netlist against the RTL, the early sign-off of the constraints,
the floorplan, scan and pin checks, and each check's failure test. `.ci/run`
installs what it needs and calls it. `make signoff` builds the GDS from a
clean checkout and runs the whole sign-off and the project's own checks.

The project needs the sign-off command `signoff`, the ASAP7 kit as installed
with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
ImageMagick for the run pictures, Python 3.11 with pytest, and the tools named
in `tools/README.rst`, which also says which tool runs each step. Build
results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model |
| `rtl/`, `macros/` | RTL; behavioural models of the register files and the clock-gate cell |
| `tb/`, `tests/` | benches, model tests, generated cases and their generator |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
