# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7 in two speed grades of
one outline and pin set: the part at 1.0625 GHz and the grade at 1.2 GHz. Every
cycle it takes four 8-bit samples from each reader, removes the baseline
estimate and an adapted asymmetry term, adds a pattern-dependent offset from a
256-entry table and drives four 10-bit samples with erasure flags per reader.
Decisions from the detector train the three loops. The chip stacks two copies
north to south by abutment. The specification is in `doc/spec.rst` and
`doc/interface.rst`, the integration notes in `doc/integration.rst`.

![Routed layout of run r07, release 1.0's layout, which ECO 1 changes in one window of 6 x 1.2 um](runs/r07_final.png)

![Routed layout of run g01, the 1.2 GHz grade in the same outline and pins](runs/g01_final.png)

## Status

**Release 1.2.1** is commit 498fe1b. It holds two speed grades of one
outline and pin set, and **both are signed off**: the 1.0625 GHz part and
the 1.2 GHz grade. The design is release 1.2's; only the testbenches
changed, to remove a race of the bench itself at 833 ps that had held the
grade open (run record t01). Both were built and checked from a fresh clone
(run record s20 to g08):

* `make signoff` (80 min 37 s) rebuilt release 1.0's layout, ECO 1's and the
  grade's, each with the same final DEF as in release 1.2, and signed off
  all three: release 1.0 SIGNOFF PASS with 29 checks (run s20), ECO 1 with
  31 (s21) and the grade with 30 (g07). The own checks passed 29 of 29 on
  the part's final layout and 33 of 33 on the grade's.
* `signoff run signoff/laredo_nlc_eco1.toml --release` (run s22):
  SIGNOFF PASS, 31 checks, 7 min 39 s.
* `signoff run signoff/laredo_nlc_1200.toml --release` (run g08):
  SIGNOFF PASS, 30 checks, 7 min 51 s.

The grade meets its targets, given beside the part's in the table below:
setup +35.5 ps at 833 ps, hold +10.6 ps, its ports inside the part's budgets
in ps, the clock tree, 10.4% SLVT, 0.97% drop at 55.3 mW, the part's pins
and outline, the latencies, the Liberty check, and coverage and mutants
measured at 833 ps. It is release 1.1's RTL synthesized at 833 ps with SLVT
priced at a third of the part's, laid out with the part's floorplan and flow
(run records g01 to g03). Release 1.2 (commit a380c8f) signed off the part
only (run record s15 to g05).

ECO 1 rebuilds the select of one register of the register port, so that the
Liberty models agree with the routed timing on all 8,184 arcs (run record
e01). Release 1.0 (commit de25e03) missed that check on the hold of
`rn_ack` in the SS shift model by 1.1 ps. The RTL in `rtl/` is release 1.0's;
the final layout's RTL is that copy with `eco/eco1_regport.patch` applied, and
the two are proved equal (`make eco1-rtl-proof`). The outline stayed at its
RTL-freeze size, which the locked limits hold as a goal (run record l01). The
design is flat, so flat timing across a hierarchy does not apply.

## Targets

Each figure names the run that measured it. For the part, run r07 is
release 1.0's layout (commit af755ef) and run e01 the whole sign-off of ECO
1's layout and the own checks on it (commit 1840efc, own checks at 7b3ce63);
the release runs s11 to s13 at c7c274a, s15 to s17 at a380c8f and s20 to
s22 at 498fe1b gave every figure again. For the grade, run g01 is its layout
(commit e8c7da3) and the own checks on it, g02 its first sign-off and the
corner power, and g03 its recorded sign-off (commit e4f71a8, run records g01
and g02); the release runs g04 and g05 at a380c8f gave every figure again.
Run t01 is the bench fix and its checks, and s18, s19 and g06 the whole
sign-off of the three configurations with the fixed bench (commit f04b2ac,
run record t01); the release runs g07 and g08 at 498fe1b gave every grade
figure again.

| Target | Specification | Part, 1.0625 GHz | Run | Grade, 1.2 GHz | Run |
|---|---|---|---|---|---|
| Core clock | 941 ps part, 833 ps grade | 941 ps | e01 | 833 ps | g03 |
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload`, e01 | 8.000 | bench `test=workload` at 833 ps, g03 |
| Sample in to sample out | at most 13 cycles | 12 | `make latency`, e01, t01 | 12, bench at 833 ps | `make g1200-latency`, t01 |
| Decision in to updated baseline | at most 8 cycles | 7 | `make latency`, e01, t01 | 7, bench at 833 ps | `make g1200-latency`, t01 |
| Planned size | about 25,000 cells at 13 bits, at most 50,000 | 24,707 synthesized (28,088 routed) | e01 | 24,910 synthesized (28,333 routed) | g03 |
| Outline | 128.898 x 92.340 um (11,902 um2), 53% start within 2 points | 1.40:1, 54.1% | r07; goal in e01 | same outline, 54.43% | `make g1200-utilisation`, g01; goal in g03 |
| Pins | the part's, in offset, layer, width and edge | 345 signal pins, 24 strap shapes | `make check-lef`, e01 | equal to the part's, 347 pins, 369 shapes | `make g1200-lef-pin-compare`, g01 |
| Setup, all modes and corners | slack >= 0 | +43.9 ps (func, SS) | e01 | +35.5 ps (func, SS) | g03 |
| Hold, all modes and corners | slack >= 0 | +11.3 ps (FF) | e01 | +10.6 ps (FF) | g03 |
| Port budgets | 380, 470 and 420 ps; register chain 1.8 ns | least setup margin 186.0 ps (`out_valid`) | `make path-classes`, g01 | least setup margin 82.1 ps (sample outputs) | `make g1200-path-classes`, g01 |
| Insertion delay of `clk` at SS | at most 350 ps | 211.4 ps, every sink | `make clock-report`, e01 | 205.4 ps | `make g1200-clock-report`, g01 |
| Skew of `clk` at SS | at most 80 ps | 32.9 ps, every sink | `make clock-report`, e01 | 26.7 ps | `make g1200-clock-report`, g01 |
| Port registers about the mean arrival | 30 ps | 9.3 ps at SS | `make clock-report`, e01 | 7.3 ps at SS | `make g1200-clock-report`, g01 |
| Clock-pin slew at TT | at most 60 ps | 36.1 ps | `make clock-report`, e01 | 35.9 ps | `make g1200-clock-report`, g01 |
| SLVT share | at most 28% | 4.98% of 28,088 cells | `make slvt-share`, e01 | 10.42% of 28,333 cells | `make g1200-slvt-share`, g01 |
| Power at the workload, TT | reported | 48.7 mW, leakage 0.016 mW | e01 | 55.3 mW, leakage 0.029 mW | g03 |
| Power at the workload, SS | reported | 45.2 mW, leakage 0.137 mW | `make power-corners`, g02 | 51.6 mW, leakage 0.218 mW | `make g1200-power-corners`, g02 |
| Static IR drop | at most 2% per rail | 0.92% (VSS) at 48.7 mW, 3 mW per register file | e01 | 0.97% (VDD) at 55.3 mW, 3.4 mW per register file | g03 |
| DRC, LVS, routing, crossings | clean | clean | e01 | clean | g03 |
| Coverage, mutants | sign-off limits | lines and branches 100%, mutants 29 of 30 and 20 of 20, the survivor proved unobservable | e01; `make mutant-proof`, p01 | at 833 ps: lines and branches 100%, mutants 29 of 30 and 20 of 20 | g06 |
| Bench and gate-level runs | every run passes | all | e01, s19 | all, at 833 ps | g06; `make g1200-core-reset-race` |
| ECO 1 against release 1.0 | only the planned edit | 6 cells added, 1 removed, 0 moved, 13 nets rerouted | e01 | not applicable, the grade is built afresh | |
| North and south pin match | equal offset, layer, width | 89 of 89 pairs | `make pin-match`, e01 | 89 of 89 pairs | `make g1200-pin-match`, g01 |
| Scan chains | every chain shifts | 9 chains, 667 bits each, no mismatch | `make scan-shift`, e01 | 9 chains, no mismatch | `make g1200-scan-shift`, g01 |
| Resets across the handshake | interface section 4 | 3,644 trials on the RTL and on ECO 1's final netlist (zero delay), no fault | `make resets`, `make resets-netlist`, t01 | 3,644 trials at 833 ps on the RTL and on the final netlist (zero delay), no fault | `make g1200-resets`, `make g1200-resets-netlist`, t01 |
| Liberty models against routed timing | within 5 ps or 2% | 8,184 arcs, none over, largest 1.50 ps (hold `rn_wdata[3]`, TT) | `make liberty-check`, e01 | 8,184 arcs, none over, largest 5.32 ps of 7.10 allowed (`scan_out[3]` early, SS) | `make g1200-liberty-check`, g01 |
| Equivalence of the final netlist | equal to the RTL | ECO 1's netlist equal to the patched RTL | `make eco1-layout-proof`, e01 | equal to release 1.1's RTL | `make g1200-grade-layout-proof`, g01 |
| Table window checks from random start values | no assertion before reset | 80 runs, none fired | `make window-checks`, e01 | 80 of 80 runs pass, none fired | `make g1200-window-checks`, t01 |

The plan first estimated 47,000 cells, before any synthesis. Both legal
sample widths near the top of the range came out near half of it (22,208
cells at 12 bits, 23,448 at 13), because the asymmetry corrector's squarers
and products were about a quarter of their estimate (run record r01 and r02).
The planned size was corrected at that synthesis to about 25,000 cells at 13
bits, the chosen width, with a ceiling of 50,000. No logic is added to reach
a size. The fixes of the second review added 1,477 cells.

Slacks through the register files rest on the kit's typical-only Liberty
view, and the drop analysis counts each register file at the specified
3 mW (3.4 mW in the grade), so both are estimates there.

## Open items

`signoff/pending` is empty. Release 1.2's grade stood open on a race of the
testbench itself at 833 ps: it moved `rst_n` assertions off the rising clock
edges only, and two landed on a falling edge, where it checks `out_valid`.
The benches now keep every reset edge out of the time step of every clock
edge and guard that rule in every run; the design did not change (run record
t01, design review row 33).

These were not run, rest on estimates, or are known weaknesses:

* The model writer shortens a port's minimum data delay in the shift models
  where the port reaches a flop both directly and through a gate whose other
  inputs come from scan flops held in shift. ECO 1 removed the one such cone
  that set a port's hold (`rn_ack` into `err_stage`). The `rdata_stage` and
  `ack_stage` cones of the same port still have that form but do not set its
  hold. Why the writer does this could not be seen (run record e01).
* The latest path to `out_valid` starts at the core reset synchroniser, 55 to
  78 ps after the reader registers' on the rising edge (FF to SS), and the
  models carry it within 0.5 ps. The late falling arc comes from the same
  flop and is up to 89 ps pessimistic. When `rst_n` is asserted, `out_valid`
  is forced low without a clock, at most 468 ps later at SS, and no model arc
  holds that path (run record o01).
* The `out_valid` miss of scratch layout x1 was an offset of about 10 ps on
  its earliest and latest rising arcs alike, not a missing start point. Its
  cause was not found (run record o01).
* The reset sweep on the final netlists runs with zero delay, so it shows
  the logic's answer to a reset at every phase but not timing inside the
  netlist, which is the sign-off's crossing and timing checks; and it leaves
  out the RTL run's checks of internal nets (reset alignment, handshake
  payloads), which a flat netlist does not keep (run record t01).
* The corner power figures use the flow's one SPEF at every corner, and the
  register files at their specified power at every corner.
* Register-file timing and power rest on the kit's typical-only view and on
  the specified 3 mW each (3.4 mW in the grade).
* DRC ran on 36 of the 130 windows; the kit has no antenna rules and no
  device-level LVS.
* The RTL comparison held `scan_en` at 0, and 565 of its 16,589 compare
  points rest on random cycles. The proofs of ECO 1 hold `scan_en` at 0 too.
* The sign-off's lock check confirms that a configuration includes the
  locked limits only for the configuration named after them. It ran for
  `signoff/laredo_nlc.toml` and `signoff/laredo_nlc_1200.toml`, not for
  `signoff/laredo_nlc_eco1.toml`, which includes the part's file.
* The hand-off manifest of release 1.1 labels the GDS and SPEF with release
  1.0's make targets (run record s11 to s13); later builds name `make eco1`.
* Chip-level pin access and flat timing of the abutted pair were not tried.
  The hop timing across the pair (integration section 5.1) was measured on
  the part only, and a pair with one copy of each grade was not timed.
* The survivor mutant's proof assumes that the detector's stage-0 register
  resets with it and that `TA_ON` keeps its reset value for 128 cycles after
  release (run record p01). The second window assertion,
  `window_one_at_a_time`, was never seen to fire, because the register bank
  cannot issue a window read and write together.

## Hand-off views

`make handoff` builds the part's hand-off into `build/views/handoff` from its
final layout, ECO 1's, and `make g1200-handoff` the grade's into
`build/g1200/views/handoff`. Each holds the GDS, the LEF abstract, the timing netlist and one with physical
cells and supply pins for the chip's LVS, SPEF, the SDC of each mode (as
written in `constraints/` and resolved by the timer), Liberty models at SS,
TT and FF in both modes, the Liberty comparison report, the LEF pin check and
a manifest with the grade, the run, and the target, source and checksum of
each file. It fails when
a check fails, after writing the whole folder. `doc/integration.rst` is the
datasheet for placing two copies on the chip.

## Running

`make ci` is the test command: model tests, the sign-off command's function
checks with coverage and mutants, the proof of ECO 1's RTL patch, the
two-macro chain bench, the latency and four-state checks, the reset check,
the table window checks, the reset edge guard's failure test, the grade's
function checks with coverage and mutants at 833 ps and its core reset
evidence at four periods, the flow through detailed placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
of the constraints, the floorplan, scan and pin checks, and each check's
failure test; then the 1.2 GHz grade's flow through detailed placement, its
placed timing, the equivalence of its placed netlist with its RTL, its early
sign-off and its floorplan, scan and pin checks. `.ci/run` installs what it
needs and calls it. `make` builds release 1.0's layout, then ECO 1 on it
(`make eco1`) after proving the patched RTL copy equal to the frozen RTL,
and then the 1.2 GHz grade (`make g1200-gds`). `make signoff` builds all
three from a clean checkout, runs the project's own checks on both final
layouts (the reset sweep on each final netlist among them), then the whole
sign-off of each configuration,
`signoff/laredo_nlc.toml` (release 1.0), `signoff/laredo_nlc_eco1.toml`
(ECO 1) and `signoff/laredo_nlc_1200.toml` (the grade), and last the corner
power of both final layouts.

The grade is release 1.1's RTL (the frozen RTL with ECO 1's patch),
synthesized at 833 ps. `make GRADE=1200 TARGET`, or `make g1200-TARGET`
from the part's command line, runs any target of the grade; its settings
are in `grade.mk`, its mode files in `constraints/grade_1200` and its
build folders under `build/g1200`.

The project needs the sign-off command `signoff`, the ASAP7 kit as installed
with OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout,
ImageMagick for the run pictures, Python 3.11 with pytest, SymbiYosys with
Yices for the mutant proof, and the tools named in `tools/README.rst`, which
also gives their versions and says which tool runs each step. Build results
go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model |
| `rtl/`, `macros/` | RTL; behavioural models of the register files and the clock-gate cell |
| `tb/`, `tests/` | benches, model tests, generated cases and their generator, release 1.2's main bench kept for the race evidence (`tests/release_1_2`), the sign-off's fault patches (`tests/faults`) |
| `formal/` | harness of the proof of the surviving mutant |
| `constraints/` | SDC by mode; the 1.2 GHz grade's mode files in `constraints/grade_1200` |
| `flow/`, `scripts/` | layout stages, ECO 1's stage and the project's own checks |
| `eco/` | ECO 1 in RTL form, its design file and the proof's refused copy |
| `signoff/` | sign-off configurations, the locked limits of both grades, the pending file (empty) |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
