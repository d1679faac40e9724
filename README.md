# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7 at 1.0625 GHz. Every
cycle it takes four 8-bit samples from each reader, removes the baseline
estimate and an adapted asymmetry term, adds a pattern-dependent offset from a
256-entry table and drives four 10-bit samples with erasure flags per reader.
Decisions from the detector train the three loops. The chip stacks two copies
north to south by abutment. The specification is in `doc/spec.rst` and
`doc/interface.rst`, the integration notes in `doc/integration.rst`.

![Routed layout, run r07](runs/r07_final.png)

## Status

The RTL was frozen at sample width 13 and then changed for the four faults
of the second design review (`doc/design_review.rst`, section 4): clock-aligned
resets, a handshake payload without reset, a leak on the pattern tables and a
stable reset fast gain. The outline stayed at its RTL-freeze size. The routed
design of run r07 gave **SIGNOFF PASS** in the whole sign-off run s06 (commit
af755ef), and 15 of the 16 own checks pass on it (`make own-checks`).
`make signoff` from a clean checkout (run s07, commit ff7ef8b) rebuilt the
same layout and gave SIGNOFF PASS with the record check.

The block is **not signed off**: the Liberty check misses 5 ps on 2 of its
8,184 arcs, the hold of `rn_ack` in the SS shift model (6.1 ps, the model
being the stricter). The item stands in `signoff/pending` with its cause
(run records r07 and s04 to s07). The design is flat, so flat timing across a
hierarchy does not apply.

## Targets

Each figure names the run and the commit that measured it. Runs r07 and s06
are at commit af755ef.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload`, s06 |
| Sample in to sample out | at most 13 cycles | 12 | `make latency`, r07 |
| Decision in to updated baseline | at most 8 cycles | 7 | `make latency`, r07 |
| Planned size | about 25,000 cells at 13 bits, at most 50,000 | 24,659 synthesized (28,083 routed) | s06 |
| Outline | fixed at RTL freeze, at most 11,902.5 um2, about 1.4:1 at 53% start | 128.898 x 92.340 um (11,902 um2), 1.40:1, 54.1% | r07; goal in l01 |
| Setup, all modes and corners | slack >= 0 | +43.9 ps (func, SS) | s06 |
| Hold, all modes and corners | slack >= 0 | +11.3 ps (FF) | s06 |
| Insertion delay of `clk` at SS | at most 350 ps | 211.4 ps, every sink | `make clock-report`, r07 |
| Skew of `clk` at SS | at most 80 ps | 32.9 ps, every sink | `make clock-report`, r07 |
| Port registers about the mean arrival | 30 ps (5%) | 9.3 ps at SS | `make clock-report`, r07 |
| Clock-pin slew at TT | at most 60 ps | 36.1 ps | `make clock-report`, r07 |
| SLVT share | at most 28% | 4.98% of 28,083 cells | `make slvt-share`, r07 |
| Static IR drop | at most 2% per rail | 0.92% at 48.7 mW | s06 |
| DRC, LVS, routing, crossings | clean | clean | s06 |
| Coverage, mutants | sign-off limits | lines and branches 100%, mutants 29 of 30 and 20 of 20 | s06 |
| North and south pin match | equal offset, layer, width | 89 of 89 pairs | `make pin-match`, r07 |
| Scan chains | every chain shifts | 9 chains, 667 bits each, no mismatch | `make scan-shift`, r07 |
| Resets across the handshake | interface section 4 | 3,644 trials, no fault | `make resets`, r07 |
| Liberty models against routed timing | within 5 ps or 2% | **2 of 8,184 arcs over**, largest 6.09 ps (hold `rn_ack`, SS shift) | `make liberty-check`, r07 |

The plan first estimated 47,000 cells, before any synthesis. Both legal
sample widths near the top of the range came out near half of it (22,208
cells at 12 bits, 23,448 at 13), because the asymmetry corrector's squarers
and products were about a quarter of their estimate (run record r01 and r02).
The planned size was corrected at that synthesis to about 25,000 cells at 13
bits, the chosen width, with a ceiling of 50,000. No logic is added to reach
a size. The fixes of the second review added 1,477 cells.

Slacks through the register files rest on the kit's typical-only Liberty
view, and the drop analysis counts each register file at the specified
3 mW, so both are estimates there.

## Running

`make ci` is the test command: model tests, the sign-off command's function
checks with coverage and mutants, the two-macro chain bench, the latency and
four-state checks, the reset check, the flow through detailed placement, the equivalence check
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
