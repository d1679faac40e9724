# ---------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ---------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/laredo_nlc.toml
SIGNOFF_ECO_CONFIG = signoff/laredo_nlc_eco1.toml
SIGNOFF_GRADE_CONFIG = signoff/laredo_nlc_1200.toml
SIGNOFF_REVB_CONFIG = signoff/laredo_nlc_revb.toml
SIGNOFF_ECO2_CONFIG = signoff/laredo_nlc_eco2.toml
SIGNOFF_REVC_CONFIG = signoff/laredo_nlc_revc.toml
SIGNOFF_JOBS  ?= 8
SIM_DIR       ?= build/sim
BENCH_FILES    = $(RTL_FILES) $(wildcard macros/*.sv)

.PHONY: ci model-test function-checks chain-bench early placed-checks

# ---------------------------------------------------------------------------
# Model and benches
# ---------------------------------------------------------------------------
# The model's tests, and the tests of the project's own check scripts on
# small netlists of their own
model-test:
	$(PYTHON) -m pytest -q tests/model tests/scripts

# The sign-off command's own function checks, coverage included since RTL
# freeze; the grade's run at its own clock into a folder of its own, after
# its RTL copy is made, since the design file names the copy. A level with
# its own cases or bench copy waits for them too (benches.mk).
FUNCTION_OUT    ?= build/signoff/ci-function
function-checks: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(FUNCTION_OUT) -j $(SIGNOFF_JOBS)

chain-bench:
	@mkdir -p $(SIM_DIR)
	$(call sim_bench,chain_tb,$(SIM_DIR)/chain,tb/chain_tb.sv $(BENCH_FILES)) > $(SIM_DIR)/chain_build.log 2>&1 \
	    || { tail -n 30 $(SIM_DIR)/chain_build.log; exit 1; }
	$(SIM_DIR)/chain/chain_tb +test=chain +period_ns=$(BENCH_PERIOD_NS) $(BENCH_VERSION) > $(SIM_DIR)/chain.log 2>&1; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/chain.log | tail -n 1); echo "chain bench: $$verdict"; \
	    test "$$verdict" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(SIM_DIR)/chain.log \
	    || { grep -E "FAIL|ERROR|mismatch" $(SIM_DIR)/chain.log | head -n 20; exit 1; }

# ---------------------------------------------------------------------------
# Constraints on the placed design
# ---------------------------------------------------------------------------
# The sign-off configuration names the register files' power-free Liberty
# copies, so they are made first.
EARLY_OUT ?= build/signoff/ci-early
early: $(PNR_DIR)/6_detail_place.def $(MACRO_POWER_LIBS)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_detail_place.def \
	    --out $(EARLY_OUT) -j $(SIGNOFF_JOBS)

# The project's own checks that need no routing, on the placed design
placed-checks:
	$(MAKE) --no-print-directory pin-match scan-shift test-scan-shift \
	    CHECK_DEF=$(PNR_DIR)/6_detail_place.def CHECK_NETLIST=$(PNR_DIR)/6_detail_place.v

# The pair's constraints on its synthesised netlist, with revision C's
# register-file Liberty copies, which the configuration names. CI builds no
# view of revision C, so the copies stand as black boxes with their RTL's
# ports, and the run notes that their paths are not judged.
PAIR_EARLY_OUT ?= build/signoff/ci-pair-early
.PHONY: pair-early
pair-early: $(PAIR_NETLIST)
	$(MAKE) --no-print-directory revc-ci-level-inputs
	signoff run $(PAIR_CONFIG) --early $(PAIR_NETLIST) --out $(PAIR_EARLY_OUT) -j $(SIGNOFF_JOBS)

# ---------------------------------------------------------------------------
# All steps, each run even when an earlier one fails
# ---------------------------------------------------------------------------
CI_STEPS = model-test function-checks eco1-rtl-proof test-eco1-rtl-proof chain-bench latency test-latency xcheck test-xcheck resets test-resets window-checks test-window-checks \
           test-reset-guard g1200-function-checks g1200-core-reset-race \
           place timing equivalence early check-floorplan test-check-floorplan \
           placed-checks test-pin-match \
           g1200-place g1200-timing g1200-equivalence g1200-early g1200-check-floorplan g1200-placed-checks \
           revb-function-checks eco2-function-checks revb-test-eco2-bench \
           revb-place revb-equivalence revb-early revb-check-floorplan revb-placed-checks \
           revc-function-checks \
           revc-place revc-equivalence revc-early revc-check-floorplan revc-placed-checks \
           eco3-part-function-checks eco3-grade-function-checks eco3-revb-function-checks eco3-revc-function-checks \
           eco3-rs-reset test-eco3-rs-reset eco3-benches \
           pair-bench pair-early survivor-proofs test-survivor-proofs test-limits-late-sign

# ---------------------------------------------------------------------------
# Groups run side by side
# ---------------------------------------------------------------------------
# The part with ECO 1, the grade, revision B with ECO 2, revision C and the
# pair build in folders of their own, so their steps run as five groups at
# once, each in the order of CI_STEPS. The function checks of each layout
# mended by ECO 3 run in its base's group, and ECO 3's benches and the
# proofs of the pair's surviving mutants in the pair's; those proofs run one
# solver job at a time. The threads and sign-off jobs of the first four add
# up to the machine's 15 cores, and the pair's group takes two more while
# it runs. Revisions B and C pin four threads in their
# own settings. Each step gets its group's counts on its command line, so a
# THREADS or SIGNOFF_JOBS given to make ci does not reach it.
CI_DIR          ?= build/ci
CI_GROUPS        = part grade revb revc pair
CI_ECO3_BENCHES  = eco3-rs-reset test-eco3-rs-reset eco3-benches
CI_PAIR_PROOFS   = survivor-proofs test-survivor-proofs
CI_STEPS_part    = $(filter-out g1200-% revb-% eco2-% revc-% pair-% eco3-grade-% eco3-revb-% eco3-revc-% \
                                $(CI_ECO3_BENCHES) $(CI_PAIR_PROOFS),$(CI_STEPS))
CI_STEPS_grade   = $(filter g1200-% eco3-grade-%,$(CI_STEPS))
CI_STEPS_revb    = $(filter revb-% eco2-% eco3-revb-%,$(CI_STEPS))
CI_STEPS_revc    = $(filter revc-% eco3-revc-%,$(CI_STEPS))
CI_STEPS_pair    = $(filter pair-% $(CI_ECO3_BENCHES) $(CI_PAIR_PROOFS),$(CI_STEPS))
CI_THREADS_part  = 4
CI_THREADS_grade = 3
CI_THREADS_revb  = 4
CI_THREADS_revc  = 4
CI_THREADS_pair  = 2
CI_JOBS_part     = 4
CI_JOBS_grade    = 3
CI_JOBS_revb     = 4
CI_JOBS_revc     = 4
CI_JOBS_pair     = 2

ci_comma := ,
ci_group  = $(1):$(CI_THREADS_$(1)):$(CI_JOBS_$(1)):$(subst $(space),$(ci_comma),$(strip $(CI_STEPS_$(1))))

.PHONY: ci-inputs ci-level-inputs

# Inputs that the checks of several levels read, or that any command line
# can make, are made once, before the groups start: the RTL copies, cases,
# bench copies and register-file Liberty copies of every level.
ci-inputs:
	$(MAKE) --no-print-directory ci-level-inputs g1200-ci-level-inputs revb-ci-level-inputs \
	    eco2-ci-level-inputs revc-ci-level-inputs eco3-part-ci-level-inputs eco3-grade-ci-level-inputs \
	    eco3-revb-ci-level-inputs eco3-revc-ci-level-inputs pair-cases

# The list is read in the recipe, after the Makefile has set ECO 2's RTL.
CI_LEVEL_INPUTS = $(filter build/%,$(RTL_FILES) $(MACRO_POWER_LIBS) $(FUNCTION_INPUTS))
ci-level-inputs:
	$(if $(strip $(CI_LEVEL_INPUTS)),$(MAKE) --no-print-directory $(CI_LEVEL_INPUTS))

ci:
	@MAKE="$(MAKE)" bash scripts/ci_groups.sh $(CI_DIR) ci-inputs "$(strip $(CI_STEPS))" \
	    $(foreach group,$(CI_GROUPS),$(call ci_group,$(group)))
