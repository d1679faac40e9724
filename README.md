# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7. Every cycle it takes
four 8-bit samples from each reader, removes the baseline estimate and an
adapted asymmetry term, adds a pattern-dependent offset from a 256-entry table
and drives four 10-bit samples with erasure flags per reader. Decisions from
the detector train the three loops. The chip stacks two copies north to south
by abutment.

Six layouts were released on one outline and pin set: release 1.0 and ECO 1
on it (the part, 1.0625 GHz), the 1.2 GHz grade, revision B with spare
cells, ECO 2 on revision B in metal alone, and revision C, the part's next
full-mask revision with ECO 2's function and less power. ECO 3 mends, in
metal, how a register reset clears the `rs_` outputs, on the part with ECO
1, the grade, revision B with ECO 2 and revision C; these four are the
delivered layouts. The pair `laredo_nlc_pair` stacks two hardened copies of
revision C with ECO 3 by abutment, as the chip does, with the chip's grid
over them, and is signed off across the seam. The specification is in
`doc/spec.rst` and `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and each layout's origin, the release history, the
targets of each layout's own runs and the known limitations in
`doc/layouts.rst`.

![Revision C's routed layout with its 78 clock gates marked (run c06)](runs/c06_revc_final.png)

## Status

**ECO 3** (commit 443c07c, run record m01) gates the 80 `rs_` outputs with
the retimed register reset, so that they change only at rising `reg_clk`
edges; up to release 1.5 the reset synchroniser's own output cleared them
between edges, and with unequal seam delays the next copy could take a
request or answer with its data already 0. The change is made in metal on
the released layouts of the part with ECO 1, the grade, revision B with ECO
2 and revision C: three nets rerouted on each, no cell changed. An own
check reads each mended final netlist and finds only rising-edge `reg_clk`
registers, and no input port, behind the `rs_` pins (run record m14). The
four mended layouts gave SIGNOFF PASS (runs m02 to m05, commits 2c59af7 to
602f0b9), and every own check and the corner power passed on each. The
pair, rebuilt from revision C with ECO 3, gave SIGNOFF OPEN (run a08) on the
two items of `signoff/pending`, both faults of the command with an own check
standing in; its power and drop checks now run and pass.

The last release, **1.6** (commit 3962f12, run record m06 to a10), built
every layout from one fresh clone and signed off the four mended layouts
(SIGNOFF PASS, runs m06 to m09, and with the release bars m10 to m13) and
the pair (SIGNOFF OPEN on the same two items, run a09), with every own
check and the corner power passing.
Release 1.5 (commit 700e6f7) signed off the six earlier layouts, which
carry the `rs_` fault, and `make signoff-earlier` still judges them.

**test=limits** (commits d2eb627 to cd5e7b9, run record q01) now swings each
reader's estimate from rail to rail with groups in flight, so that stage
11's late correction lies beyond twice the sample range on both readers. A
fault that signs that saturation from the wrong bit passed every test
before; `make test-limits-late-sign` now shows the bench failing it. No RTL
or layout changed. The sign-off runs named in this README predate the new
segment; with it, CI's function checks of every level pass, and so does the
sign-off's gate-level simulation of the final and synthesised netlists of
the part and revision C with ECO 3 (run record q01, section 4).

## Targets

Every figure below comes from the delivered layouts: the sign-off runs named
in the first row, with the own checks and corner power on the same layouts
(run record m01). The own checks were run again at commit 49b7cc7, with the
`rs_` cone check added, on the same layouts, byte for byte (run record m14). Release 1.6 gave the same figures (runs m06 to a09). The
pair's copies are revision C with ECO 3, so its column gives the pair's own
figures. Release 1.5's six layouts, which keep the `rs_` fault, are in
`doc/layouts.rst`, section 3.

| Target | Specification | Part (ECO 1, ECO 3) | Grade (ECO 3) | Revision B (ECO 2, ECO 3) | Revision C (ECO 3) | Pair |
|---|---|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS | m03 | m04 | m05 | m02 | a08, OPEN on two listed items |
| Core clock | 941 ps, grade 833 ps | 941 ps | 833 ps | 941 ps | 941 ps | 941 ps, one clock a copy |
| Throughput | 8 samples per cycle; pair 16 | 8 | 8 | 8 | 8 | 16 |
| Latency, sample and decision | at most 13 and 8 cycles | 12 and 7 | 12 and 7 | 12 and 7 | 12 and 7 | revision C's |
| Setup, all modes and corners | slack >= 0; revision C +20 ps | +43.9 ps | +35.5 ps | +29.1 ps | +23.1 ps | +94.0 ps at the top; flat +14.9 ps |
| Hold, all modes and corners | slack >= 0 | +11.3 ps | +10.5 ps | +11.9 ps | +4.0 ps | +13.6 ps at the top; flat +4.3 ps |
| Register hop across the seam, flat | slack >= 0 | | | | | setup 2773.5 ps, hold 93.6 ps |
| Insertion delay and skew of `clk` at SS | at most 350 and 80 ps | 211.4, 32.9 ps | 205.4, 26.7 ps | 209.9, 33.3 ps | 218.8, 37.1 ps | revision C's |
| Starting utilisation | 53% within 2 points | 54.10% | 54.43% | 54.40% | 54.70% | no rows |
| Die area | pair at most 23,805.0 um2 | 11,902 um2 | 11,902 um2 | 11,902 um2 | 11,902 um2 | 23,805 um2 |
| SLVT share | at most 28%; revision C not above ECO 2 | 4.98% | 10.42% | 4.63% | 2.56% | no cells |
| Power at the workload, TT | reported | 48.7 mW | 55.3 mW | 48.7 mW | 45.3 mW | 90.56 mW, each copy at its own run's 45.28 mW |
| Standard cells' power, TT | revision C at most 16.730 mW | 18.565 mW | 21.185 mW | 18.589 mW | 15.138 mW | no cells |
| Leakage at SS | revision C not above ECO 2 | 0.137 mW | 0.218 mW | 0.133 mW | 0.106 mW | not run |
| Static IR drop | at most 2% per rail; pair's grid 0.8% | 0.92% | 0.97% | 0.85% | 1.20% | 0.757%; grid 0.735%, with the copy's 1.932% (own checks) |
| DRC, LVS, routing, crossings | clean | clean | clean | clean | clean | clean; DRC on every seam window |
| Liberty models against routed timing | within 5 ps or 2%, 8,184 arcs | none over | none over | none over | none over | not applicable |
| Final netlist against the RTL | equal | equal | equal | equal | equal | equal |
| Metal edit of ECO 3 | no cell changed | 0 cells, 3 nets | 0 cells, 3 nets | 0 cells, 3 nets | 0 cells, 3 nets | copies' |
| Coverage, mutants | sign-off limits | lines, branches 100%; mutants 29 of 30, control 20 of 20 | the same | the same | lines, branches 100%; mutants 100%, control 95% | lines 99.8%, branches 99.7%; mutants 28 of 30, control 19 of 20, the survivors proved unseen at their units' ports |
| `rs_` pins' asynchronous cone, final netlist | only rising `reg_clk` registers, no input port | 81 registers, 165 gates | 81 registers, 165 gates | 81 registers, 166 gates | 81 registers, 166 gates | copies' |
| Own checks | all pass | 33 of 33 (m14) | 37 of 37 (m14) | 35 of 35 (m14) | 47 of 47 (m14) | 17 of 17 |

## Open items

`signoff/pending` holds two rows, both of the pair and both faults of the
sign-off command, tried again with signoff 1.6d in runs a08 and a09:

* The sign-off wants a buffer at each of the pair's ports, which meet the
  copies' pins straight, and does not count the copies' own port buffers
  (`make pair-port-buffers` stands in).
* The sign-off's extractor stops on a wire that ends inside a pair pin and
  the copy pin under it, so the 512 port nets carry no parasitics (`make
  pair-pin-match` stands in).

Outside that list, the sign-off command once failed to start one of its own
mutant runs ("Text file busy" on a script that it had just written in its
output folder), which failed the part's function checks in one CI run of
51acf78; the same step passed in CI of that commit before and of 1ed0efa
after (run record p03, section 1). CI does not repeat a failed step, so
the fault, if it comes again, fails CI.

These are known weaknesses of the delivered layouts:

* The six layouts of release 1.5 keep the `rs_` forcing that ECO 3 mends
  (*Laredo-NLC interface*, section 4.2); `make signoff-earlier` still signs
  them off as released, but a chip takes the four mended layouts.
* ECO 3's seam test runs the RTL with one fixed 60 ps lag of the seam's
  control nets; no simulation with the layout's seam delays was run. The
  own check `eco3-rs-cone` shows that in each mended final netlist the
  `rs_` pins change only after rising `reg_clk` edges, on paths that static
  timing holds (run record m14).
* Revision C's hold margin is +4.0 ps at FF (ECO 2's +11.9 ps), and the
  pair's flat timing finds +4.3 ps into the north copy from `scan_in[0]`.
* Revision C's RTL is shown equal to ECO 2's in two parts (the gates at the
  top, each ring's unit from a reset); a single proof of the whole RTL gave
  no verdict.
* Revision C's static drop is 1.20% at one node by a leaf clock buffer,
  against 0.75% in release 1.4 at the same power.
* The two analyses of the pair's grid differ sixfold (0.13% and 0.735% on
  VDD), and the worse leaves the chip 0.068% of drop above M9 on VDD.
* Two mutants and one control mutant of the south copy survive the pair's
  bench (runs a08, a09). `make survivor-proofs` shows each unseen at its
  unit's ports after a four-cycle core reset (run record p02), but for two
  of them only as a bounded window joined to an equivalence with the reset
  low, and the index mutant only with the table register files' pins
  counted while enabled.

The full list of known limitations is in `doc/layouts.rst`, section 4.

## Running

`make ci` is the test command, and `.ci/run` installs what it needs and
calls it. It runs the model's tests and the `rs_` cone check's small cases,
the function checks, proofs and benches of every level, the part's bench on
a planted fault of the late correction's saturation (`make
test-limits-late-sign`, `planted.mk`), and each layout's
flow through detailed placement with its early sign-off and placed checks,
the part's, the grade's, revision B's with ECO 2's, revision C's and the
pair's groups side by side (`ci.mk`). The function checks of each layout
mended by ECO 3 run in its base's group; ECO 3's seam bench, its refusals on
the unmended RTL and the mended benches, and the pair's bench and an early
sign-off of its synthesised netlist, and the proofs of the pair's surviving
mutants with their refusals, in the pair's. It took 11 min 45 s on a fresh
clone at e61f9c8 with an empty HOME and the machine otherwise idle, 56 steps
passing (run record q01, section 5).

`make` builds every layout: the six released ones, the four mended by ECO 3
and the pair. `make signoff` builds them and runs the own checks of the four
mended layouts beside their whole sign-offs, one at a time, and the corner
power, then the pair's sign-off after revision C's with ECO 3, with its own
checks, hand-off and pictures, and prints every verdict (`project.mk`). `make
signoff-earlier` does the same for the six layouts of release 1.5. Run
either from a clone that stands beside the locked limits, since its first
step is the lock check. `make eco3-revc-handoff` writes the hand-off views
of revision C with ECO 3 and `make pair-handoff` the pair's. `make
GRADE=1200 TARGET`, `make revb-TARGET`, `make eco2-TARGET` and `make
revc-TARGET` run a target of another released layout, and `make
eco3-NAME-TARGET` (NAME part, grade, revb or revc) one of a mended layout
(`grade.mk`, `revb.mk`, `eco2.mk`, `revc.mk`, `eco3.mk`). `make
survivor-proofs` proves the pair's three surviving mutants unseen at their
units' ports and `make test-survivor-proofs` shows those proofs refusing
visible variants (`survivors.mk`); they take about six minutes each, one
solver job at a time, and both run in CI.

The project needs the sign-off command `signoff`, the ASAP7 kit as installed
with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD,
KLayout, ImageMagick for the run pictures, Python 3.11 with pytest,
SymbiYosys with Yices and ABC for the mutant proofs, and the tools named in
`tools/README.rst`, which also gives their versions and says which tool runs
each step. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layouts and releases |
| `model/` | bit-exact reference model |
| `rtl/`, `macros/` | RTL; behavioural models of the register files, the clock-gate cell and the tie cells |
| `tb/`, `tests/` | benches, model tests, the cone check's cases (`tests/scripts`), generated cases and their generator, release 1.2's main bench kept for the race evidence (`tests/release_1_2`), fault patches of the sign-off and of the planted-fault benches (`tests/faults`) |
| `formal/` | harnesses of the proofs of the surviving mutants |
| `constraints/` | SDC by mode; the 1.2 GHz grade's mode files in `constraints/grade_1200`, the pair's in `constraints/pair` |
| `flow/`, `scripts/` | layout stages, the spare stage, the stages of ECO 1, ECO 2 and ECO 3, revision C's netlist step and the project's own checks |
| `eco/` | ECO 1, ECO 2 and ECO 3 in RTL form, their benches' patches, design files, ECO 3's base checksums and the proof's refused copy |
| `revb/`, `revc/` | revision B's RTL patch and released checksums; revision C's RTL patches |
| `pair/` | the pair's top |
| `signoff/` | sign-off configurations, the locked limits, the pending file |
| `runs/` | run tables, run records and their layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
