# Laredo-NLC

Laredo-NLC is the nonlinear and baseline compensation macro of a two-reader
perpendicular-recording read channel, hardened on ASAP7 in two speed grades of
one outline and pin set: the part at 1.0625 GHz and the grade at 1.2 GHz. Every
cycle it takes four 8-bit samples from each reader, removes the baseline
estimate and an adapted asymmetry term, adds a pattern-dependent offset from a
256-entry table and drives four 10-bit samples with erasure flags per reader.
Decisions from the detector train the three loops. The chip stacks two copies
north to south by abutment. Revision B is the part built again with 26
clusters of spare cells and a version field that metal can set, and ECO 2
adds two asperity bits to `STATUS` on it in metal alone. Revision C is the
part's next full-mask revision: ECO 2's function in the RTL, revision B's
spare cells, and the standard cells' power on the workload 18.8% below ECO
2's. The specification is in `doc/spec.rst` and
`doc/interface.rst`, the integration notes in `doc/integration.rst`.

![Routed layout of run r07, release 1.0's layout, which ECO 1 changes in one window of 6 x 1.2 um](runs/r07_final.png)

![Routed layout of run g01, the 1.2 GHz grade in the same outline and pins](runs/g01_final.png)

![Routed layout of run c03, revision C, with its 78 clock gates marked](runs/c03_revc_final.png)

## Status

**Release 1.4** is commit a54ac67. It adds revision C to the five layouts
of release 1.3, and **all six layouts are signed off**. From a fresh clone
with an empty build folder and HOME, `make signoff` rebuilt release 1.0's
layout, ECO 1's, the grade's, revision B's and ECO 2's with their earlier
final DEFs (c96e4369495e711f, 8fa4fa1c2d69abd3, 1d63f7fe1991427a,
af70918a456920ef, c76968cab5f81aa4) and revision B's released GDS, and
revision C's with the DEF and GDS of run c03. The six sign-offs passed
(runs s25, s26, g10, b05, e06, c04), and so did the `--release` run of
revision C (c05). To save time, `make signoff` was stopped after the
builds and its remaining targets were run side by side in the same clone,
2 h 12 min in all (run record s25 to c05). The own checks passed on every
layout but one check of revision C's, its Liberty check (open items).

* **Revision C** (run records c01 to c03) is ECO 2's RTL with
  `revc/revision.patch` (66 new clock gates on registers that hold under a
  load enable or whose value changes rarely, version 0x05),
  `revc/pattern_ring.patch` and `revc/delay_rings.patch` (four delay lines
  as rings of gated entries), laid out with revision B's floorplan, pins,
  grid, spare stage and flow and the flow settings of `revc.mk` (leaf
  buffers aimed at a 60 ps edge, hold repair with delay cells to 5 ps,
  threshold recovery where 20 ps of slack stay). Run c03: SIGNOFF PASS with
  29 checks and the goal on the standard cells' power met, 15.09 mW against
  ECO 2's 18.59 mW (18.8% less, target 10%), setup +26.1 ps, hold +4.8 ps,
  SLVT 2.31% (ECO 2 4.63%), leakage at SS 0.105 mW (ECO 2 0.133 mW). Its
  gates are proved equal to ECO 2's RTL with the version set aside, and
  each ring's unit equal to ECO 2's from a reset. The own checks pass 40 of 41 in the release run; the miss
  is the Liberty check, on 12 register-port inputs whose models are up to
  16.3 ps pessimistic (open items).
* **Revision B** (run record b01 and b02) is release 1.1's RTL with
  `revb/revision.patch`, which reads the version field of `ID` (0x03) from
  eight tie-cell bit cells, laid out with the part's floorplan, pins, clock,
  grid and flow and 26 spare clusters inserted after global placement: 262
  spare gates and flip-flops and 52 tie cells, 42.0 um2 with the bit cells,
  starting utilisation 54.40%. Run b02: SIGNOFF PASS with 29 checks, setup
  +29.1 ps, hold +11.9 ps; the own checks 33 of 33. Its released DEF and
  GDS checksums are in `revb/released.sha256`.
* **ECO 2** (run record e02) adds `STATUS` bits 5 and 6, which record an
  asperity flag of reader A or B until a read of `STATUS`, and version 0x04,
  as `eco/eco2_status.patch` with `eco/eco2_tests.patch` for the model and
  benches, and `flow/eco2.tcl` on revision B's released database: 20 spare
  gates, two spare flops and three bit cells reconnected, 51 nets routed in
  M2 to M4 with every other net's wiring held. Run e02: SIGNOFF PASS with
  30 checks, no cell added, removed, moved or resized, M5 to M7 and their
  vias unchanged, 48 nets rerouted, both fault patches caught by the bench.
  The project's own equivalence proof of the ECO's netlist, which ended
  without a verdict in release 1.3, passes since its hints name the two
  spare flip-flops that hold the new bits (run record e05).

Release 1.3 (commit 0dab17a) signed off the first five layouts from a fresh
clone (run record s23 to e04).

Release 1.2.1 (commit 498fe1b) signed off the part and the grade from a
fresh clone (run record s20 to g08): `make signoff` rebuilt release 1.0's
layout, ECO 1's and the grade's and signed off all three (s20, s21, g07),
and the `--release` runs of ECO 1 (s22) and the grade (g08) passed.

The grade meets its targets, given beside the part's in the table below:
setup +35.5 ps at 833 ps, hold +10.6 ps, its ports inside the part's budgets
in ps, the clock tree, 10.4% SLVT, 0.97% drop at 55.3 mW, the part's pins
and outline, the latencies, the Liberty check, and coverage and mutants
measured at 833 ps. It is release 1.1's RTL synthesized at 833 ps with SLVT
priced at a third of the part's, laid out with the part's floorplan and flow
(run records g01 to g03).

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
figure again, and s23, s24 and g09 at 0dab17a every figure of both.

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

Revisions B and C and ECO 2 are held to the part's limits (the locked
files of revisions B and C are the part's). Run b02 is revision B's
recorded sign-off and the own checks on its layout (commit 948d653), e02
ECO 2's recorded sign-off and the own checks on its layout (commit 948d653,
ECO stage of 9d4ce20); the release runs b03, b04, e03 and e04 at 0dab17a
gave every figure again. Run c03 is revision C's recorded sign-off and the
own checks on its layout (commit 668a6c5, recorded at a54ac67). The release runs c04 and c05 at a54ac67 gave every figure of revision C
again, and s25, s26, g10, b05 and e06 every figure of the others.

| Target | Specification | Revision B | Run | ECO 2 of revision B | Run | Revision C | Run |
|---|---|---|---|---|---|---|---|
| Core clock | 941 ps | 941 ps | b02 | 941 ps | e02 | 941 ps | c03 |
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload`, b02 | 8.000 | bench `test=workload`, e02 | 8.000 | bench `test=workload`, c03 |
| Sample in to sample out, decision in to baseline | at most 13 and 8 cycles | 12 and 7 | `make revb-latency`, b02 | 12 and 7 | `make eco2-latency`, e02 | 12 and 7 | `make revc-latency`, c03 |
| Version field of `ID` | 0x03 in revision B, 0x04 after ECO 2 | 0x03 | bench, b02 | 0x04 | bench, e02 | 0x05 | bench, c03 |
| `STATUS` bits 5 and 6 | interface section 3.4 | read 0 | bench, b02 | set, held and cleared as specified; a set on the read's edge kept | bench `test=status`, e02 | as in ECO 2, as ordinary registers | bench `test=status`, c03 |
| Spare and bit cells | about 1% of the cells, at most about 90 um2 | 26 clusters, 262 gates and flops, 52 ties, 16 bit cells, 42.0 um2 | `make revb-spare-cells`, b02 | 20 gates and 2 flops of 5 clusters used | spare table of the hand-off, e02 | 26 clusters, 315 gates, flops and ties, 16 bit cells, 42.4 um2 | `make revc-spare-cells`, c03 |
| Outline, starting utilisation | 11,902 um2, 53% within 2 points, spares counted | 54.40% | `make revb-utilisation`, b02 | unchanged | frozen `outline`, e02 | 54.70% | `make revc-utilisation`, c03 |
| Pins | the part's | 347 pins, 369 shapes, equal | `make revb-lef-pin-compare`, b02 | equal | `make eco2-lef-pin-compare`, e02 | 347 pins, 369 shapes, equal | `make revc-lef-pin-compare`, release 1.4 (c04) |
| Setup, all modes and corners | slack >= 0 | +29.1 ps (func, SS) | b02 | +29.1 ps (func, SS) | e02 | +26.1 ps (func, SS), target +20 ps | c03 |
| Hold, all modes and corners | slack >= 0 | +11.9 ps (FF) | b02 | +11.9 ps (FF) | e02 | +4.8 ps (FF) | c03 |
| Insertion delay and skew of `clk` at SS | at most 350 and 80 ps | 209.9 ps, 33.3 ps | `make revb-clock-report`, b02 | 209.9 ps, 33.3 ps | `make eco2-clock-report`, e02 | 207.1 ps, 23.9 ps | `make revc-clock-report`, c03 |
| SLVT share | at most 28% | 4.63% of 28,037 cells | `make revb-slvt-share`, b02 | 4.63% | `make eco2-slvt-share`, e02 | 2.31% of 27,023 cells, ECO 2's or less | `make revc-slvt-share`, c03 |
| Power at the workload, TT | reported | 48.7 mW | b02 | 48.7 mW | e02 | 45.2 mW, of it cells 15.09 mW, 18.8% below ECO 2's | c03 |
| Leakage at SS | revision C not above ECO 2 | not run | | 0.133 mW | `make eco2-power-corners`, release 1.4 | 0.105 mW | `make revc-power-corners`, c03 |
| Static IR drop | at most 2% per rail | 0.85% (VSS) | b02 | 0.85% (VSS) | e02 | 0.75% (VSS) | c03 |
| DRC, LVS, routing, crossings | clean | clean | b02 | clean | e02 | clean | c03 |
| Coverage, mutants | sign-off limits | 839 of 839 lines, 286 of 286 branches; 29 of 30, 20 of 20 | b02 | 846 of 846 lines, 288 of 288 branches; 29 of 30, 20 of 20 | e02 | lines and branches 100%; mutants 100%, control 95%, the survivor proved equivalent | c03; `make revc-mutant-proof` |
| Equivalence | equal to the RTL | the final netlist equal to revision B's RTL | `make revb-revb-layout-proof`, b02 | 5,020 registers equal to the patched RTL's synthesis; the own proof without a verdict | e02; `make eco2-layout-proof` | the final netlist equal to revision C's RTL; the gates equal to ECO 2's RTL, each ring's unit equal to ECO 2's from a reset | `make revc-revc-layout-proof`, `make revc-rtl-proof`, `make revc-rings-proof`, c03 |
| Metal-only change | no cell changed, M5 to M7 and their vias held | | | 0 cells added, removed, moved, resized; 48 nets rerouted of 51 planned; frozen 14 of 14 | e02 | not applicable, a full-mask revision |  |
| Released base | a rebuild equals the released DEF and GDS | af70918a456920ef, 55f13293c6de05ef | `revb/released.sha256` | the ECO stops on a moved cell | `make test-eco2-base-check`, e02 | final DEF edb5af66cb561bb6, GDS 096d9daf521d26c9 | c03, c04 |
| Scan chains | every chain shifts | 9 chains, 608 to 609 and 161 flops | `make revb-scan-shift`, b02 | the same chains | `make eco2-scan-shift`, e02 | 9 chains, 611 or 612 and 162 flops | `make revc-scan-shift`, c03 |
| Resets, four-state, window checks | no fault | pass | `make revb-own-checks`, b02 | pass | `make eco2-own-checks`, e02 | pass | `make revc-own-checks`, c03 |
| Liberty models against routed timing | within 5 ps or 2% | 8,184 arcs, none over, largest 7.33 ps of 9.02 allowed | `make revb-liberty-check`, b02 | 8,184 arcs, none over | `make eco2-liberty-check`, e02 | 88 of 8,184 arcs over, all on 12 register-port inputs, the models pessimistic by up to 16.3 ps (listed miss) | `make revc-liberty-check`, c03 |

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

`signoff/pending` holds one row, of the project's own: the Liberty check of
revision C's models, the one own check that fails, listed first below. No
sign-off check is open. Release 1.2's grade stood open on a race of the
testbench itself at 833 ps: it moved `rst_n` assertions off the rising clock
edges only, and two landed on a falling edge, where it checks `out_valid`.
The benches now keep every reset edge out of the time step of every clock
edge and guard that rule in every run; the design did not change (run record
t01, design review row 33).

These were not run, rest on estimates, or are known weaknesses:

* Revision C's Liberty check (`make revc-liberty-check`) finds 88 of 8,184
  arcs over the limit, all on the 12 register-port inputs (`rn_wdata` bits
  1, 2, 4, 7, 12, 13, 17, 20, 23, 29 and 30 and `rn_addr[2]`) whose input
  buffer's net enters one AO32 cell on two pins. The models are
  pessimistic there, by up to 16.3 ps on hold and 7.2 ps on setup at SS;
  taking the redundant pin off after synthesis was not tried (run record
  c03).
* Revision C's RTL is shown equal to ECO 2's in two parts, the gates at the
  top (`make revc-rtl-proof`) and each ring's unit from a reset (`make
  revc-ring-proof`, `make revc-rings-proof`). A single proof of the whole
  RTL from a reset ended without a verdict and is not used. The sign-off's
  own RTL comparison of revision C leaves 792 of 16,690 compare points on
  random cycles (run c03).
* Revision C's hold margin is +4.8 ps at FF, against ECO 2's +11.9 ps,
  since hold repair stops 5 ps above the limit. Flat timing of an abutted
  pair was not run.
* Revision B's setup margin (+29.1 ps) is 14.8 ps below the part's. The
  spare clusters are not the cause: no spare cell is on revision B's or
  revision C's 200 worst paths, and a rebuild without the spare stage was
  as slow after timing repair. The loss is in the cells of the part's own
  critical classes, from another synthesis of the patched RTL and another
  outcome of setup repair (run record c03, section 6). Why the repair kept
  its logic rebuild in the part and took it back in revision B was not
  found.
* The corner power (`make power-corners`) and the hop timing across an
  abutted pair were not run on revision B or ECO 2.
* ECO 2's mapping onto spare gates was made by hand from nets found by
  random simulation (`scripts/eco_find_nets.py`); only the equivalence
  check confirms it.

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
final layout, ECO 1's, `make g1200-handoff` the grade's into
`build/g1200/views/handoff`, `make revb-handoff` revision B's into
`build/revb/views/handoff`, `make eco2-handoff` ECO 2's into
`build/eco2/views/handoff` and `make revc-handoff` revision C's into
`build/revc/views/handoff`. The last three add `spare_cells.tsv`, the spare
and bit cells with their places, ties and use. Each holds the GDS, the LEF abstract, the timing netlist and one with physical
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
sign-off and its floorplan, scan and pin checks; then the function checks
with coverage and mutants of revision B and of ECO 2, ECO 2's bench on
revision B's RTL and on its two fault patches (each must fail), and
revision B's flow through detailed placement with the spare stage, the
equivalence of its placed netlist, its early sign-off and its floorplan,
scan and pin checks; then revision C's function checks with coverage and
mutants, and its flow through detailed placement with the spare stage, the
equivalence of its placed netlist, its early sign-off and its floorplan,
scan and pin checks. `.ci/run` installs what it needs and calls it. `make`
builds release 1.0's layout, then ECO 1 on it (`make eco1`) after proving
the patched RTL copy equal to the frozen RTL, the 1.2 GHz grade (`make
g1200-gds`), revision B (`make revb-gds`), ECO 2 on it (`make eco2`),
which first compares the rebuilt revision B with `revb/released.sha256`,
and revision C (`make revc-gds`). `make signoff` builds all six from a
clean checkout, runs the project's own checks on the five final layouts
(the reset sweep on each final netlist among them), then the whole
sign-off of each configuration,
`signoff/laredo_nlc.toml` (release 1.0), `signoff/laredo_nlc_eco1.toml`
(ECO 1), `signoff/laredo_nlc_1200.toml` (the grade),
`signoff/laredo_nlc_revb.toml` (revision B),
`signoff/laredo_nlc_eco2.toml` (ECO 2) and `signoff/laredo_nlc_revc.toml`
(revision C), and last the corner power of the part's and the grade's
final layouts.

The grade is release 1.1's RTL (the frozen RTL with ECO 1's patch),
synthesized at 833 ps. `make GRADE=1200 TARGET`, or `make g1200-TARGET`
from the part's command line, runs any target of the grade; its settings
are in `grade.mk`, its mode files in `constraints/grade_1200` and its
build folders under `build/g1200`. Likewise `make revb-TARGET` runs a
target of revision B (`revb.mk`, `build/revb`), `make eco2-TARGET` a
check on ECO 2's layout (`eco2.mk`, `build/eco2`) and `make revc-TARGET` a
target of revision C (`revc.mk`, `revc_proof.mk`, `revc_ring.mk`,
`build/revc`). Revision C's flow settings are listed and explained in
`revc.mk`; with none set, the flow rebuilds every earlier layout bit for
bit.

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
| `rtl/`, `macros/` | RTL; behavioural models of the register files, the clock-gate cell and the tie cells |
| `tb/`, `tests/` | benches (revision C's fill-restart bench in `tb/revc_gates_tb.sv`), model tests, generated cases and their generator, release 1.2's main bench kept for the race evidence (`tests/release_1_2`), the sign-off's fault patches (`tests/faults`) |
| `formal/` | harness of the proof of the surviving mutant |
| `constraints/` | SDC by mode; the 1.2 GHz grade's mode files in `constraints/grade_1200` |
| `flow/`, `scripts/` | layout stages, the spare stage, the stages of ECO 1 and ECO 2 and the project's own checks |
| `eco/` | ECO 1 and ECO 2 in RTL form (ECO 2 also its model and bench changes), their design files and the proof's refused copy |
| `revb/` | revision B's RTL patch and the released checksums of its layout |
| `revc/` | revision C's RTL patches: the clock gates and version, the pattern unit's ring, the other delay rings |
| `signoff/` | sign-off configurations, the locked limits of both grades and of revisions B and C, the pending file (no row) |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
