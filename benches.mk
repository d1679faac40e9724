# ---------------------------------------------------------------------------
# benches.mk : bench cases and runs of revision B, ECO 2 and revision C
# ---------------------------------------------------------------------------
# The cases of an RTL copy carry its own SAMPLE_W and version field, and the
# chain bench gets the version as +version. ECO 2's model, case generator
# and benches are a copy of the part's with eco/eco2_tests.patch applied,
# and revision C has a copy of its own, made the same way.
REVB_RTL_DIR    ?= build/revb/rtl
ECO2_RTL_DIR    ?= build/eco2/rtl
REVB_CASE_DIR   ?= build/revb/cases
ECO2_CASE_DIR   ?= build/eco2/cases
ECO2_BENCH_DIR  ?= build/eco2/bench
REVC_CASE_DIR   ?= build/revc/cases
REVC_BENCH_DIR  ?= build/revc/bench
BENCH_RUN_DIR   ?= build/benches
ECO2_TEST_PATCH  = eco/eco2_tests.patch

MODEL_SOURCES    = $(wildcard model/*.py)
CASE_SOURCES     = tests/gen_cases.py $(MODEL_SOURCES)
BENCH_SOURCES    = $(filter-out tb/pair_% tb/laredo_nlc_pair_tb.sv tb/rs_reset_tb.sv,$(wildcard tb/*.sv tb/*.svh))
BENCH_MODELS     = $(wildcard macros/*.sv)

# $(call rtl_version,FOLDER) is the version field of an RTL copy in hex, from
# its bit cells' VERSION, and the part's 02 where the copy has none.
rtl_version = $(or $(shell sed -n "s/.*VERSION *= *8'h\([0-9A-Fa-f]*\).*/\1/p" $(wildcard $(1)/nlc_revision.sv) /dev/null),02)

# Version argument of the chain and x-check benches for the RTL of RTL_FILES
BENCH_VERSION = +version=$(call rtl_version,$(patsubst %/,%,$(dir $(firstword $(RTL_FILES)))))

# $(call design_tests,FILE) lists the cases that a design file's bench runs
design_tests = $(shell sed -n 's/^ *"+test=\([A-Za-z0-9_]*\)[ "].*/\1/p' $(1))

REVB_TESTS  = $(call design_tests,design_revb.json)
ECO2_TESTS  = $(call design_tests,eco/design_eco2.json)
REVC_TESTS  = $(call design_tests,design_revc.json)
REVB_CASES  = $(patsubst %,$(REVB_CASE_DIR)/%.txt,$(REVB_TESTS))
ECO2_CASES  = $(patsubst %,$(ECO2_CASE_DIR)/%.txt,$(ECO2_TESTS))
REVC_CASES  = $(patsubst %,$(REVC_CASE_DIR)/%.txt,$(REVC_TESTS))

.PHONY: revb-cases eco2-bench-sources eco2-cases revb-bench eco2-bench test-eco2-bench \
        revc-bench-sources revc-cases revc-bench

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
revb-cases: $(REVB_CASES)

$(REVB_CASES) &: $(CASE_SOURCES) $(REVB_RTL_DIR)/laredo_nlc.sv $(REVB_RTL_DIR)/nlc_revision.sv
	@rm -rf $(REVB_CASE_DIR)
	$(PYTHON) tests/gen_cases.py --rtl $(REVB_RTL_DIR) --out $(REVB_CASE_DIR)

ECO2_BENCH_COPY = $(addprefix $(ECO2_BENCH_DIR)/,tests/gen_cases.py $(MODEL_SOURCES) $(BENCH_SOURCES))

eco2-bench-sources: $(ECO2_BENCH_COPY)

$(ECO2_BENCH_COPY) &: $(CASE_SOURCES) $(BENCH_SOURCES) $(ECO2_TEST_PATCH)
	@rm -rf $(ECO2_BENCH_DIR) && mkdir -p $(ECO2_BENCH_DIR)/model $(ECO2_BENCH_DIR)/tests $(ECO2_BENCH_DIR)/tb
	cp $(MODEL_SOURCES) $(ECO2_BENCH_DIR)/model/
	cp tests/gen_cases.py $(ECO2_BENCH_DIR)/tests/
	cp $(BENCH_SOURCES) $(ECO2_BENCH_DIR)/tb/
	patch --no-backup-if-mismatch -p1 -d $(ECO2_BENCH_DIR) < $(ECO2_TEST_PATCH)

eco2-cases: $(ECO2_CASES)

$(ECO2_CASES) &: $(ECO2_BENCH_COPY) $(ECO2_RTL_DIR)/laredo_nlc.sv $(ECO2_RTL_DIR)/nlc_revision.sv
	@rm -rf $(ECO2_CASE_DIR)
	$(PYTHON) $(ECO2_BENCH_DIR)/tests/gen_cases.py --rtl $(ECO2_RTL_DIR) --out $(ECO2_CASE_DIR)

REVC_BENCH_COPY = $(addprefix $(REVC_BENCH_DIR)/,tests/gen_cases.py $(MODEL_SOURCES) $(BENCH_SOURCES))

revc-bench-sources: $(REVC_BENCH_COPY)

$(REVC_BENCH_COPY) &: $(CASE_SOURCES) $(BENCH_SOURCES) $(ECO2_TEST_PATCH)
	@rm -rf $(REVC_BENCH_DIR) && mkdir -p $(REVC_BENCH_DIR)/model $(REVC_BENCH_DIR)/tests $(REVC_BENCH_DIR)/tb
	cp $(MODEL_SOURCES) $(REVC_BENCH_DIR)/model/
	cp tests/gen_cases.py $(REVC_BENCH_DIR)/tests/
	cp $(BENCH_SOURCES) $(REVC_BENCH_DIR)/tb/
	patch --no-backup-if-mismatch -p1 -d $(REVC_BENCH_DIR) < $(ECO2_TEST_PATCH)

revc-cases: $(REVC_CASES)

$(REVC_CASES) &: $(REVC_BENCH_COPY) $(REVC_RTL_DIR)/laredo_nlc.sv $(REVC_RTL_DIR)/nlc_revision.sv
	@rm -rf $(REVC_CASE_DIR)
	$(PYTHON) $(REVC_BENCH_DIR)/tests/gen_cases.py --rtl $(REVC_RTL_DIR) --out $(REVC_CASE_DIR)

# ---------------------------------------------------------------------------
# Bench runs on an RTL copy
# ---------------------------------------------------------------------------
# $(call bench_runs,FOLDER,BENCH,RTL,CASES,TESTS) builds the main and chain
# benches of the bench folder BENCH on the RTL folder into FOLDER and runs
# each case of TESTS from the folder CASES, then the chain. It leaves the
# runs that do not pass cleanly in failures, and their count in failed.
define bench_runs
rm -rf $(1) && mkdir -p $(1); \
version=$$(sed -n "s/.*VERSION *= *8'h\([0-9A-Fa-f]*\).*/\1/p" $(3)/nlc_revision.sv 2>/dev/null); \
$(call sim_bench,laredo_nlc_tb,$(1)/main,-I$(2) $(2)/laredo_nlc_tb.sv $(3)/*.sv $(BENCH_MODELS)) \
    > $(1)/main.build.log 2>&1 || { tail -n 30 $(1)/main.build.log; exit 1; }; \
$(call sim_bench,chain_tb,$(1)/chain,-I$(2) $(2)/chain_tb.sv $(3)/*.sv $(BENCH_MODELS)) \
    > $(1)/chain.build.log 2>&1 || { tail -n 30 $(1)/chain.build.log; exit 1; }; \
failed=0; failures=""; \
for test in $(5) chain; do \
    log=$(1)/$$test.log; \
    if [ $$test = chain ]; then \
        $(1)/chain/chain_tb +test=chain +version=$${version:-02} +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
    else \
        $(1)/main/laredo_nlc_tb +test=$$test +cases=$(4) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
    fi; status=$$?; \
    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
    echo "$$test: $${verdict:-no verdict} (exit $$status, $$log)"; \
    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|^%Error|Assertion failed" $$log; then \
        failed=$$((failed + 1)); failures="$$failures $$test"; \
    fi; \
done
endef

revb-bench: $(REVB_CASES) $(BENCH_SOURCES) $(BENCH_MODELS)
	@$(call bench_runs,$(BENCH_RUN_DIR)/revb,tb,$(REVB_RTL_DIR),$(REVB_CASE_DIR),$(REVB_TESTS)); \
	echo "revb-bench: $$failed of $(words $(REVB_TESTS) chain) runs failed$$failures"; test $$failed -eq 0

eco2-bench: $(ECO2_CASES) $(ECO2_BENCH_COPY) $(BENCH_MODELS)
	@$(call bench_runs,$(BENCH_RUN_DIR)/eco2,$(ECO2_BENCH_DIR)/tb,$(ECO2_RTL_DIR),$(ECO2_CASE_DIR),$(ECO2_TESTS)); \
	echo "eco2-bench: $$failed of $(words $(ECO2_TESTS) chain) runs failed$$failures"; test $$failed -eq 0

revc-bench: $(REVC_CASES) $(REVC_BENCH_COPY) $(BENCH_MODELS)
	@$(call bench_runs,$(BENCH_RUN_DIR)/revc,$(REVC_BENCH_DIR)/tb,$(REVC_RTL_DIR),$(REVC_CASE_DIR),$(REVC_TESTS)); \
	echo "revc-bench: $$failed of $(words $(REVC_TESTS) chain) runs failed$$failures"; test $$failed -eq 0

# ---------------------------------------------------------------------------
# ECO 2's bench on RTL without the function or with a fault
# ---------------------------------------------------------------------------
# Revision B's RTL has no bits 5 and 6. Its cases come from ECO 2's model
# with revision B's version, so that only the bits differ, and the status
# and chain runs must fail. Each fault patch on ECO 2's RTL must fail the
# status run: a set on the edge of a read lost to the read's clear, and the
# bits left through a core reset.
ECO2_FAULT_DIR = $(BENCH_RUN_DIR)/eco2_faults
ECO2_FAULTS    = clear_beats_set reset_keeps_bit

# $(call bench_refused,NAME,RTL,CASES,RUNS) runs ECO 2's bench on the RTL
# folder and passes when every run of RUNS fails.
define bench_refused
$(call bench_runs,$(ECO2_FAULT_DIR)/$(1),$(ECO2_BENCH_DIR)/tb,$(2),$(3),$(ECO2_TESTS)); \
missing=""; \
for run in $(4); do \
    case " $$failures " in *" $$run "*) grep -m 3 "^ERROR" $(ECO2_FAULT_DIR)/$(1)/$$run.log;; *) missing="$$missing $$run";; esac; \
done; \
if [ -z "$$missing" ]; then echo "$(1): failed$$failures, as it must"; \
else echo "$(1): not caught by$$missing (failed:$${failures:- none})"; exit 1; fi
endef

test-eco2-bench: $(ECO2_BENCH_COPY) $(ECO2_CASES) $(BENCH_MODELS) $(REVB_RTL_DIR)/nlc_revision.sv \
                 $(patsubst %,tests/faults/eco2_%.patch,$(ECO2_FAULTS))
	@rm -rf $(ECO2_FAULT_DIR) && mkdir -p $(ECO2_FAULT_DIR)/cases
	$(PYTHON) $(ECO2_BENCH_DIR)/tests/gen_cases.py --rtl $(REVB_RTL_DIR) --out $(ECO2_FAULT_DIR)/cases \
	    > $(ECO2_FAULT_DIR)/cases.log
	@$(call bench_refused,revb,$(REVB_RTL_DIR),$(ECO2_FAULT_DIR)/cases,status chain)
	@for fault in $(ECO2_FAULTS); do \
	    rm -rf $(ECO2_FAULT_DIR)/$$fault.rtl && cp -r $(ECO2_RTL_DIR) $(ECO2_FAULT_DIR)/$$fault.rtl && \
	    patch --no-backup-if-mismatch -p2 -d $(ECO2_FAULT_DIR)/$$fault.rtl < tests/faults/eco2_$$fault.patch || exit 1; \
	done
	@$(call bench_refused,clear_beats_set,$(ECO2_FAULT_DIR)/clear_beats_set.rtl,$(ECO2_CASE_DIR),status)
	@$(call bench_refused,reset_keeps_bit,$(ECO2_FAULT_DIR)/reset_keeps_bit.rtl,$(ECO2_CASE_DIR),status)

# ---------------------------------------------------------------------------
# Inputs of the sign-off's function checks
# ---------------------------------------------------------------------------
# The design files of revision B, ECO 2 and revision C name these folders,
# so the checks of those levels wait for them (FUNCTION_INPUTS, set in
# revb.mk and revc.mk).
FUNCTION_INPUTS ?=
function-checks: $(FUNCTION_INPUTS)
