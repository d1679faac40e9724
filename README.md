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
with ECO 2's function and less power. A seventh, the pair
`laredo_nlc_pair`, stacks two hardened copies of revision C by abutment, as
the chip does, with the chip's grid over them, and is signed off across the
seam. The specification is in
`doc/spec.rst` and `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and each layout's origin, the release history, the
targets of each layout's own runs and the known limitations in
`doc/layouts.rst`.

![Revision C's routed layout with its 78 clock gates marked (run c06)](runs/c06_revc_final.png)

## Status

**Release 1.5** is commit 700e6f7. From a fresh clone beside the locked
limits, with an empty build folder and HOME, one uninterrupted `make
signoff` rebuilt the seven layouts, the six earlier ones with their final
DEFs unchanged, in 1 h 21 min. The six earlier layouts gave SIGNOFF PASS
(runs s29, s30, g12, b07, e08 and c09), and the pair SIGNOFF OPEN (run a05)
on the four items of `signoff/pending`, each with an own check that stands in
for it. Every own check passed, the pair's 17 among them. The pair's
`--release` run (a06) failed on those open items, as a release allows none
(run record s29 to a06).

**ECO 3** (commit 443c07c, after release 1.5) mends the register reset's
forcing of the `rs_` outputs, which changed them between `reg_clk` edges,
in metal on the part, the grade, revision B with ECO 2 and revision C
(`make eco3`, `eco3.mk`). Three pins move and three nets are rerouted on
each base's released layout, and no cell changes. The four mended layouts
are proved equal to the mended RTL and pass the sign-off's physical and
timing groups run alone (`--only`). Their whole sign-offs, own checks and
corner power, and the pair rebuilt from mended revision C, are not yet run,
so the table below still gives release 1.5, whose layouts carry the fault
(see Open items).

## Targets

Every figure below comes from release 1.5 at 700e6f7: the sign-off runs
named in the first row, and the own checks and corner power of the same
`make signoff`. The pair's copies are revision C's layout, so its column
gives the pair's own figures.

| Target | Specification | Part (ECO 1) | Grade | Revision B | ECO 2 | Revision C | Pair |
|---|---|---|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS | s30 (release 1.0: s29) | g12 | b07 | e08 | c09 | a05, OPEN on four listed items |
| Core clock | 941 ps, grade 833 ps | 941 ps | 833 ps | 941 ps | 941 ps | 941 ps | 941 ps, one clock a copy |
| Throughput | 8 samples per cycle; pair 16 | 8 | 8 | 8 | 8 | 8 | 16.000 |
| Latency, sample and decision | at most 13 and 8 cycles | 12 and 7 | 12 and 7 | 12 and 7 | 12 and 7 | 12 and 7 | revision C's |
| Setup, all modes and corners | slack >= 0; revision C +20 ps | +43.9 ps | +35.5 ps | +29.1 ps | +29.1 ps | +23.0 ps | +94.0 ps at the top; flat +14.9 ps |
| Hold, all modes and corners | slack >= 0 | +11.3 ps | +10.6 ps | +11.9 ps | +11.9 ps | +4.1 ps | +13.6 ps at the top; flat +4.4 ps |
| Register hop across the seam, flat | slack >= 0 | | | | | | setup 2999.8 ps, hold 93.6 ps |
| Insertion delay and skew of `clk` at SS | at most 350 and 80 ps | 211.4, 32.9 ps | 205.4, 26.7 ps | 209.9, 33.3 ps | 209.9, 33.3 ps | 218.8, 37.1 ps | revision C's |
| Starting utilisation | 53% within 2 points | 54.1% | 54.43% | 54.40% | unchanged | 54.70% | no rows |
| Die area | pair at most 23,805.0 um2 | 11,902 um2 | 11,902 um2 | 11,902 um2 | 11,902 um2 | 11,902 um2 | 23,805 um2 |
| SLVT share | at most 28%; revision C not above ECO 2 | 4.98% | 10.42% | 4.63% | 4.63% | 2.56% | no cells |
| Power at the workload, TT | reported | 48.7 mW | 55.3 mW | 48.7 mW | 48.7 mW | 45.3 mW | 2 x 45.3 mW, not judged (pending) |
| Standard cells' power, TT | revision C at most 16.730 mW | 18.565 mW | 21.184 mW | 18.588 mW | 18.589 mW | 15.138 mW | no cells |
| Leakage at SS | revision C not above ECO 2 | 0.137 mW | 0.218 mW | not run | 0.133 mW | 0.106 mW | not run |
| Static IR drop | at most 2% per rail; pair's grid 0.8% | 0.92% | 0.97% | 0.85% | 0.85% | 1.20% | grid 0.735%, with revision C's 1.932% (own checks) |
| DRC, LVS, routing, crossings | clean | clean | clean | clean | clean | clean | clean; DRC on every seam window |
| Liberty models against routed timing | within 5 ps or 2%, 8,184 arcs | none over | none over | none over | none over | none over | not applicable |
| Final netlist against the RTL | equal | equal | equal | equal | equal | equal | equal |
| Coverage, mutants | sign-off limits | lines, branches 100%; mutants 29 of 30, control 20 of 20 | the same | the same | the same | lines, branches 100%; mutants 100%, control 95%, the survivor proved equivalent | lines 99.8%, branches 99.7%; mutants 29 of 30, control 19 of 20 |
| Own checks | all pass | 29 of 29 | 33 of 33 | 33 of 33 | 33 of 33 | 43 of 43 | 17 of 17 |

## Open items

`signoff/pending` holds four rows, all of the pair:

* The sign-off wants a buffer at each of the pair's ports, which meet the
  copies' pins straight, and does not count the copies' own port buffers
  (a fault of the command; `make pair-port-buffers` stands in).
* The sign-off's extractor stops on a wire that ends inside a pair pin and
  the copy pin under it, so the 512 port nets carry no parasitics (a fault
  of the command; `make pair-pin-match` stands in).
* The specification's limits give the register files a power at the pair,
  where they lie inside the copies, so the power and drop checks do not run
  (`make pair-grid-drop` and `make pair-drop-sum` stand in).

ECO 3 is not yet signed off:

* The four mended layouts have not had a whole sign-off run, their own
  checks or their corner power; `make signoff` still signs off the six
  release 1.5 layouts, whose `rs_` outputs change between `reg_clk` edges
  when `reg_rst_n` is asserted (*Laredo-NLC interface*, section 4.2).
* The pair is still built from unmended revision C. Its bench checks the
  old rule for the `rs_` pins and fails `core_reset` and `status_swapped`
  on the mended RTL, so it has not yet been moved to it.

These are known weaknesses of the latest layouts:

* Revision C's hold margin is +4.1 ps at FF (ECO 2's +11.9 ps), and the
  pair's flat timing finds +4.4 ps into the north copy from `scan_in[0]`.
* Revision C's RTL is shown equal to ECO 2's in two parts (the gates at the
  top, each ring's unit from a reset); a single proof of the whole RTL gave
  no verdict.
* Revision C's static drop is 1.20% at one node by a leaf clock buffer,
  against 0.75% in release 1.4 at the same power.
* The two analyses of the pair's grid differ sixfold (0.13% and 0.735% on
  VDD), and the worse leaves the chip 0.068% of drop above M9 on VDD.
* One mutant and one control mutant of the south copy survive the pair's
  bench; no pin shows either, and neither is proved equivalent.

The full list of known limitations is in `doc/layouts.rst`, section 4.

## Running

`make ci` is the test command, and `.ci/run` installs what it needs and calls
it. It runs the function checks, proofs and benches of every level and each
layout's flow through detailed placement with its early sign-off and placed
checks, the part's, the grade's, revision B's with ECO 2's, revision C's
and the pair's groups side by side (`ci.mk`). The pair's group runs its bench
and an early sign-off of its synthesised netlist. It took 6 min 37 s on a fresh clone at
700e6f7 (run record s29 to a06, section 5).

`make` builds the seven layouts. `make signoff` builds them and runs the own
checks of the five final layouts beside the whole sign-offs, one at a time,
and the corner power, then the pair's sign-off after revision C's, with its
own checks, hand-off and pictures, and prints every verdict (`project.mk`). Run it from a
clone that stands beside the locked limits, since its first step is the lock
check. `make revc-handoff` writes revision C's hand-off views and `make
pair-handoff` the pair's, and `make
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
| `constraints/` | SDC by mode; the 1.2 GHz grade's mode files in `constraints/grade_1200`, the pair's in `constraints/pair` |
| `flow/`, `scripts/` | layout stages, the spare stage, the stages of ECO 1 and ECO 2, revision C's netlist step and the project's own checks |
| `eco/` | ECO 1 and ECO 2 in RTL form, their design files and the proof's refused copy |
| `revb/`, `revc/` | revision B's RTL patch and released checksums; revision C's RTL patches |
| `pair/` | the pair's top |
| `signoff/` | sign-off configurations, the locked limits, the pending file |
| `runs/` | run tables, run records and their layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
