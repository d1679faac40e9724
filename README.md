# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7 at 1.0625 GHz. Every
cycle it takes four 8-bit samples from each reader, removes the baseline
estimate and an adapted asymmetry term, adds a pattern-dependent offset from a
256-entry table and drives four 10-bit samples with erasure flags per reader.
Decisions from the detector train the three loops. The chip stacks two copies
north to south by abutment. The specification is in `doc/spec.rst` and
`doc/interface.rst`.

![Placed layout, run r02](runs/r02_placed.png)

The macro is **not signed off**: it has been taken through detailed placement;
the clock tree, routing, GDS and the whole sign-off run are the next work.

## Targets

Each figure names the commit and the run that measured it (records in
`runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload`, 42832da |
| Sample in to sample out | at most 13 cycles | 12 (design), measured by the bench's model comparison | bench, 42832da |
| Decision in to updated baseline | at most 8 cycles | 7 (design), as above | bench, 42832da |
| Planned size | about 47,000 cells | 23,448 synthesized at sample width 13 | r02, 42832da |
| Outline | about 1.4:1 at 53% utilisation | 128.9 x 92.3 um, 1.40:1, 53.0% | r02, 42832da |
| Setup at SS, func, 941 ps | slack >= 0 | -6.0 ps after placement (no clock tree) | r02, 42832da |
| Hold at FF | slack >= 0 | -20.9 ps before repair | r02, 42832da |
| SLVT share | at most 28% | 7.3% of logic cells after placement | own check, 743e47e |
| Insertion delay, skew | at most 350 ps, 80 ps | not built yet | open |
| Static IR drop | at most 2% | not run yet | open |
| Liberty models against routed timing | within 5 ps or 2% | not built yet | open |
| North and south pin match | equal offset, layer, width | 89 of 89 pairs | own check, 743e47e |

## Running

`make ci` is the test command: model tests, the sign-off command's function
checks with mutants, the two-macro chain bench, the flow through detailed
placement, the equivalence check of the placed netlist against the RTL, the
early sign-off of the constraints and the floorplan and scan check. `.ci/run`
installs what it needs and calls it.

The project needs the sign-off command `signoff`, the ASAP7 kit as installed
with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
Python 3.11 with pytest, and the tools named in `tools/README.rst`, which also
says which tool runs each step. Build results go to `build/`.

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
