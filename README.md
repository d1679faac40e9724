# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7 at 1.0625 GHz. Every
cycle it takes four 8-bit samples from each reader, removes the baseline
estimate and an adapted asymmetry term, adds a pattern-dependent offset from a
256-entry table and drives four 10-bit samples with erasure flags per reader.
Decisions from the detector train the three loops. The chip stacks two copies
north to south by abutment. The specification is in `doc/spec.rst` and
`doc/interface.rst`, the integration notes in `doc/integration.rst`.

![Routed layout of run r07, the released layout](runs/r07_final.png)

## Status

**Release 1.0** is commit de25e03, built and checked from a fresh clone by
`make signoff` (run s09) and `signoff run signoff/laredo_nlc.toml --release`
(run s10), both SIGNOFF PASS (run record s09 and s10). The block is not
signed off, for the reason given below.

The RTL was frozen at sample width 13 and then changed for the four faults
of the second design review (`doc/design_review.rst`, section 4). The outline
stayed at its RTL-freeze size, which the locked limits now hold as a goal
(run record l01). The routed design of run r07, rebuilt unchanged since,
gives **SIGNOFF PASS** in the whole sign-off run s08 (commit dafc4f1) and in
the release runs s09 and s10 (commit de25e03), and 21 of the 22 own checks
pass on it (`make own-checks`, commits 6fe8e36 and de25e03).

The block is **not signed off**: the Liberty check misses 5 ps on 2 of its
8,184 arcs, the hold of `rn_ack` in the SS shift model (6.1 ps, the model
being the stricter). It is the one row of `signoff/pending` (see the open
items below). The design is flat, so flat timing across a hierarchy does not
apply.

## Targets

Each figure names the run and the commit that measured it. Run r07 is at
commit af755ef, run s08 at dafc4f1 and its own checks at 6fe8e36, all on the
same final layout. The release runs s09 and s10 at de25e03 gave every figure
below again.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload`, s08 |
| Sample in to sample out | at most 13 cycles | 12 | `make latency`, s08 |
| Decision in to updated baseline | at most 8 cycles | 7 | `make latency`, s08 |
| Planned size | about 25,000 cells at 13 bits, at most 50,000 | 24,659 synthesized (28,083 routed) | s08 |
| Outline | fixed at RTL freeze, at most 11,902.5 um2, about 1.4:1 at 53% start | 128.898 x 92.340 um (11,902 um2), 1.40:1, 54.1% | r07; goal in s08 |
| Setup, all modes and corners | slack >= 0 | +43.9 ps (func, SS) | s08 |
| Hold, all modes and corners | slack >= 0 | +11.3 ps (FF) | s08 |
| Insertion delay of `clk` at SS | at most 350 ps | 211.4 ps, every sink | `make clock-report`, s08 |
| Skew of `clk` at SS | at most 80 ps | 32.9 ps, every sink | `make clock-report`, s08 |
| Port registers about the mean arrival | 30 ps (5%) | 9.3 ps at SS | `make clock-report`, s08 |
| Clock-pin slew at TT | at most 60 ps | 36.1 ps | `make clock-report`, s08 |
| SLVT share | at most 28% | 4.98% of 28,083 cells | `make slvt-share`, s08 |
| Static IR drop | at most 2% per rail | 0.92% at 48.7 mW | s08 |
| DRC, LVS, routing, crossings | clean | clean | s08 |
| Coverage, mutants | sign-off limits | lines and branches 100%, mutants 29 of 30 and 20 of 20, the survivor proved unobservable | s08; `make mutant-proof`, p01 |
| North and south pin match | equal offset, layer, width | 89 of 89 pairs | `make pin-match`, s08 |
| Scan chains | every chain shifts | 9 chains, 667 bits each, no mismatch | `make scan-shift`, s08 |
| Resets across the handshake | interface section 4 | 3,644 trials, no fault | `make resets`, s08 |
| Liberty models against routed timing | within 5 ps or 2% | **2 of 8,184 arcs over**, largest 6.09 ps (hold `rn_ack`, SS shift) | `make liberty-check`, s08 |
| LEF pins on their edge and layer, reachable | every pin | 345 signal pins, 24 strap shapes | `make check-lef`, s08 |
| Table window checks from random start values | no assertion before reset | 80 runs, none fired | `make window-checks`, s08 |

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

## Open items

`signoff/pending` holds one row, `liberty_models`. The shift models ask
`rn_ack` for about 6 ps more hold at SS than the routed timing gives. The
model writer leaves out part of the port's minimum data delay whenever the
shift mode holds the register port's scan enables at 1, while the timer that
the sign-off and the reference share times the port the same in both modes.
Larger scan flops and a buffer before the worst data pin did not change it,
and a false path in shift is barred because every clocked port keeps its hold
check. The trigger is `rn_ack` reaching the worst endpoint a second time,
through a term of the response stage that is redundant in its branch. A
response stage without that term removed the difference in a scratch run,
but its rebuilt layout brought a miss on the unsafe side, on `out_valid`,
so it was not landed (run record v02). The error lies on the safe side for the
chip.

These were not run, or rest on estimates:

* The reset check sweeps both resets across the handshake on the RTL only,
  not on the final netlist.
* Register-file timing and power rest on the kit's typical-only view and on
  the specified 3 mW each.
* DRC ran on 36 of the 130 windows; the kit has no antenna rules and no
  device-level LVS.
* The RTL comparison held `scan_en` at 0, and 558 of its 16,589 compare
  points rest on random cycles.
* Chip-level pin access and flat timing of the abutted pair were not tried.
* The survivor mutant's proof assumes that the detector's stage-0 register
  resets with it and that `TA_ON` keeps its reset value for 128 cycles after
  release (run record p01). The second window assertion,
  `window_one_at_a_time`, was never seen to fire, because the register bank
  cannot issue a window read and write together.

## Hand-off views

`make handoff` builds the hand-off into `build/views/handoff` from the final
layout: the GDS, the LEF abstract, the timing netlist and one with physical
cells and supply pins for the chip's LVS, SPEF, the SDC of each mode (as
written in `constraints/` and resolved by the timer), Liberty models at SS,
TT and FF in both modes, the Liberty comparison report, the LEF pin check and
a manifest with the target, source and checksum of each file. It fails when
a check fails, after writing the whole folder. `doc/integration.rst` is the
datasheet for placing two copies on the chip.

## Running

`make ci` is the test command: model tests, the sign-off command's function
checks with coverage and mutants, the two-macro chain bench, the latency and
four-state checks, the reset check, the table window checks, the flow through
detailed placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the constraints,
the floorplan, scan and pin checks, and each check's failure test. `.ci/run`
installs what it needs and calls it. `make signoff` builds the GDS from a
clean checkout and runs the whole sign-off and the project's own checks.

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
| `tb/`, `tests/` | benches, model tests, generated cases and their generator |
| `formal/` | harness of the proof of the surviving mutant |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
