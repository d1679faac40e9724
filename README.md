# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7. Every cycle it takes
four 8-bit samples from each reader, removes the baseline estimate and an
adapted asymmetry term, adds a pattern-dependent offset from a 256-entry table
and drives four 10-bit samples with erasure flags per reader. Decisions from
the detector train the three loops. The chip stacks two copies north to south
by abutment.

Six layouts share one outline and pin set: release 1.0 and ECO 1 on it (the
part, 1.0625 GHz), the 1.2 GHz grade, revision B with spare cells, ECO 2 on
revision B in metal alone, and revision C, the part's next full-mask revision
with ECO 2's function and less power. The specification is in
`doc/spec.rst` and `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and each layout's origin, the release history, the
targets of each layout's own runs and the known limitations in
`doc/layouts.rst`.

![Revision C's routed layout with its 78 clock gates marked (run c06)](runs/c06_revc_final.png)

## Status

**Release 1.4.1** is commit 9a92d8d. From a fresh clone beside the
locked limits, with an empty build folder and HOME, one uninterrupted `make
signoff` rebuilt the six layouts, the five earlier ones with their final DEFs
unchanged, and gave SIGNOFF PASS on each (runs s27, s28, g11, b06, e07 and
c07) with every own check passing, in 2 h 4 min. The `--release` run of
revision C (c08) passed too (run record s27 to c08). Since release 1.4,
revision C's register-port inputs enter no cell on two pins, so that its
Liberty models meet their accuracy (run record c06).

## Targets

Every figure below comes from release 1.4.1 at 9a92d8d: the sign-off
runs named in the first row, and the own checks and corner power of the same
`make signoff`.

| Target | Specification | Part (ECO 1) | Grade | Revision B | ECO 2 | Revision C |
|---|---|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS | s28 (release 1.0: s27) | g11 | b06 | e07 | c07, `--release` c08 |
| Core clock | 941 ps, grade 833 ps | 941 ps | 833 ps | 941 ps | 941 ps | 941 ps |
| Throughput | 8 samples per cycle | 8 | 8 | 8 | 8 | 8 |
| Latency, sample and decision | at most 13 and 8 cycles | 12 and 7 | 12 and 7 | 12 and 7 | 12 and 7 | 12 and 7 |
| Setup, all modes and corners | slack >= 0; revision C +20 ps | +43.9 ps | +35.5 ps | +29.1 ps | +29.1 ps | +23.0 ps |
| Hold, all modes and corners | slack >= 0 | +11.3 ps | +10.6 ps | +11.9 ps | +11.9 ps | +4.1 ps |
| Insertion delay and skew of `clk` at SS | at most 350 and 80 ps | 211.4, 32.9 ps | 205.4, 26.7 ps | 209.9, 33.3 ps | 209.9, 33.3 ps | 218.8, 37.1 ps |
| Starting utilisation | 53% within 2 points | 54.1% | 54.43% | 54.40% | unchanged | 54.70% |
| SLVT share | at most 28%; revision C not above ECO 2 | 4.98% | 10.42% | 4.63% | 4.63% | 2.56% |
| Power at the workload, TT | reported | 48.7 mW | 55.3 mW | 48.7 mW | 48.7 mW | 45.3 mW |
| Standard cells' power, TT | revision C at most 16.730 mW | 18.565 mW | 21.184 mW | 18.588 mW | 18.589 mW | 15.138 mW |
| Leakage at SS | revision C not above ECO 2 | 0.137 mW | 0.218 mW | not run | 0.133 mW | 0.106 mW |
| Static IR drop | at most 2% per rail | 0.92% | 0.97% | 0.85% | 0.85% | 1.20% |
| DRC, LVS, routing, crossings | clean | clean | clean | clean | clean | clean |
| Liberty models against routed timing | within 5 ps or 2%, 8,184 arcs | none over | none over | none over | none over | none over |
| Final netlist against the RTL | equal | equal | equal | equal | equal | equal |
| Coverage, mutants | sign-off limits | lines, branches 100%; mutants 29 of 30, control 20 of 20 | the same | the same | the same | lines, branches 100%; mutants 100%, control 95%, the survivor proved equivalent |
| Own checks | all pass | 29 of 29 | 33 of 33 | 33 of 33 | 33 of 33 | 43 of 43 |

## Open items

`signoff/pending` has no row: no sign-off check and no own check is open.
These are known weaknesses of revision C, the latest layout:

* Its hold margin is +4.1 ps at FF (ECO 2's +11.9 ps), and flat timing of an
  abutted pair was not run.
* Its RTL is shown equal to ECO 2's in two parts (the gates at the top, each
  ring's unit from a reset); a single proof of the whole RTL gave no verdict.
* Its static drop is 1.20% at one node by a leaf clock buffer, against 0.75%
  in release 1.4 at the same power.

The full list of known limitations is in `doc/layouts.rst`, section 4.

## Running

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. It runs the function checks, proofs and benches of every level and each
layout's flow through detailed placement with its early sign-off and placed
checks, the part's, the grade's, revision B's with ECO 2's and revision C's
groups side by side (`ci.mk`). It took 13 min 58 s on a fresh clone at
802d9d9 with the machine to itself (run record i01).

`make` builds the six layouts. `make signoff` builds them and runs the own
checks of the five final layouts beside the whole sign-offs, one at a time,
and the corner power, and prints every verdict (`project.mk`). Run it from a
clone that stands beside the locked limits, since its first step is the lock
check. `make revc-handoff` writes revision C's hand-off views, and `make
GRADE=1200 TARGET`, `make revb-TARGET`, `make eco2-TARGET` and `make
revc-TARGET` run a target of another layout (`grade.mk`, `revb.mk`,
`eco2.mk`, `revc.mk`).

The project needs the sign-off command `signoff`, the ASAP7 kit as installed
with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
ImageMagick for the run pictures, Python 3.11 with pytest, SymbiYosys with
Yices for the mutant proof, and the tools named in `tools/README.rst`, which
also gives their versions and says which tool runs each step. Build results
go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layouts and releases |
| `model/` | bit-exact reference model |
| `rtl/`, `macros/` | RTL; behavioural models of the register files, the clock-gate cell and the tie cells |
| `tb/`, `tests/` | benches, model tests, generated cases and their generator, release 1.2's main bench kept for the race evidence (`tests/release_1_2`), the sign-off's fault patches (`tests/faults`) |
| `formal/` | harness of the proof of the surviving mutant |
| `constraints/` | SDC by mode; the 1.2 GHz grade's mode files in `constraints/grade_1200` |
| `flow/`, `scripts/` | layout stages, the spare stage, the stages of ECO 1 and ECO 2, revision C's netlist step and the project's own checks |
| `eco/` | ECO 1 and ECO 2 in RTL form, their design files and the proof's refused copy |
| `revb/`, `revc/` | revision B's RTL patch and released checksums; revision C's RTL patches |
| `signoff/` | sign-off configurations, the locked limits, the pending file (empty) |
| `runs/` | run tables, run records and their layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
