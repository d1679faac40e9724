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
model-test:
	$(PYTHON) -m pytest -q tests/model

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
           revc-place revc-equivalence revc-early revc-check-floorplan revc-placed-checks

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
