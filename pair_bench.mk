# ---------------------------------------------------------------------------
# pair_bench.mk : cases and bench runs of the abutted pair
# ---------------------------------------------------------------------------
# Each run of the pair's bench drives one case file into each copy. The
# pair's own cases come from tests/gen_pair_cases.py on revision C's model
# and case writer, and the others are revision C's own, copied beside them.
# The runs are the plusargs of design_pair.json's bench.
PAIR_CASE_DIR      ?= build/pair/cases
PAIR_BENCH_DIR     ?= build/pair/bench
PAIR_BENCH_SOURCES  = tb/laredo_nlc_pair_tb.sv tb/pair_copy.svh
PAIR_SCENARIOS      = workload resets chain
PAIR_OWN_CASES      = $(foreach name,$(PAIR_SCENARIOS),$(PAIR_CASE_DIR)/pair_$(name)_north.txt $(PAIR_CASE_DIR)/pair_$(name)_south.txt)
PAIR_COPIED_CASES   = $(patsubst $(REVC_CASE_DIR)/%,$(PAIR_CASE_DIR)/%,$(REVC_CASES))

.PHONY: pair-cases pair-bench

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
pair-cases: $(PAIR_OWN_CASES) $(PAIR_COPIED_CASES)

$(PAIR_OWN_CASES) &: tests/gen_pair_cases.py $(REVC_BENCH_COPY) $(PAIR_COPY_RTL_DIR)/laredo_nlc.sv $(PAIR_COPY_RTL_DIR)/nlc_revision.sv
	@mkdir -p $(PAIR_CASE_DIR)
	$(PYTHON) tests/gen_pair_cases.py --bench $(REVC_BENCH_DIR) --rtl $(PAIR_COPY_RTL_DIR) --out $(PAIR_CASE_DIR)

$(PAIR_COPIED_CASES): $(PAIR_CASE_DIR)/%.txt: $(REVC_CASE_DIR)/%.txt
	@mkdir -p $(PAIR_CASE_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------
# One verdict line per run. A run fails on a non-zero exit, a last verdict
# other than BENCH PASS, a BENCH FAIL, an error or a failed assertion, and
# the target fails when any run does or when design_pair.json lists none.
pair-bench: $(PAIR_OWN_CASES) $(PAIR_COPIED_CASES) $(PAIR_BENCH_SOURCES) $(PAIR_COPY_RTL_FILES) $(PAIR_RTL) $(BENCH_MODELS)
	@rm -rf $(PAIR_BENCH_DIR) && mkdir -p $(PAIR_BENCH_DIR)
	@$(call sim_bench,laredo_nlc_pair_tb,$(PAIR_BENCH_DIR)/main,-Itb tb/laredo_nlc_pair_tb.sv $(PAIR_COPY_RTL_FILES) $(PAIR_RTL) $(BENCH_MODELS)) \
	    > $(PAIR_BENCH_DIR)/main.build.log 2>&1 || { tail -n 30 $(PAIR_BENCH_DIR)/main.build.log; exit 1; }
	@sed -n 's/^ *"\(+test=[^"]*\)",*$$/\1/p' design_pair.json > $(PAIR_BENCH_DIR)/runs.txt; \
	runs=0; failed=0; failures=""; \
	while read -r args; do \
	    test=$${args%% *}; test=$${test#+test=}; log=$(PAIR_BENCH_DIR)/$$test.log; runs=$$((runs + 1)); \
	    $(PAIR_BENCH_DIR)/main/laredo_nlc_pair_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	    echo "$$test: $${verdict:-no verdict} (exit $$status, $$log)"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|^ERROR|^%Error|Assertion failed" $$log; then \
	        failed=$$((failed + 1)); failures="$$failures $$test"; \
	    fi; \
	done < $(PAIR_BENCH_DIR)/runs.txt; \
	if [ $$runs -eq 0 ]; then echo "pair-bench: design_pair.json lists no bench run"; exit 1; fi; \
	echo "pair-bench: $$failed of $$runs runs failed$$failures"; test $$failed -eq 0
