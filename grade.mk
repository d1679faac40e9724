# ---------------------------------------------------------------------------
# grade.mk : settings of the 1.2 GHz speed grade (make GRADE=1200 ...)
# ---------------------------------------------------------------------------
# The grade is release 1.1's RTL (the frozen RTL with ECO 1's patch) built
# afresh at 833 ps in the part's outline, with the part's pins. Every build
# folder of the grade lies under GRADE_DIR, so that the part's stay as they
# are. Read by the Makefile ahead of everything else when GRADE is 1200.
GRADE_DIR       = build/g1200
BUILD           = $(GRADE_DIR)
SDC_DIR         = constraints/grade_1200
FINAL_DIR       = $(GRADE_DIR)/pnr
CHECKS_ROOT     = $(GRADE_DIR)/checks
VIEWS_DIR       = $(GRADE_DIR)/views

# Release 1.1's RTL: a copy of the frozen RTL with ECO 1's patch applied
FROZEN_RTL      = $(sort $(wildcard rtl/*.sv))
GRADE_RTL_DIR   = $(GRADE_DIR)/rtl
GRADE_PATCH     = eco/eco1_regport.patch
RTL_FILES       = $(addprefix $(GRADE_RTL_DIR)/,$(notdir $(FROZEN_RTL)))

$(RTL_FILES) &: $(FROZEN_RTL) $(GRADE_PATCH)
	@rm -rf $(GRADE_RTL_DIR) && mkdir -p $(GRADE_RTL_DIR)
	cp $(FROZEN_RTL) $(GRADE_RTL_DIR)/
	patch --no-backup-if-mismatch -p2 -d $(GRADE_RTL_DIR) < $(GRADE_PATCH)

.PHONY: grade-rtl
grade-rtl: $(RTL_FILES)

# Synthesis at the grade's clock, with SLVT priced at a third of the part's
# so that the late product and coefficient cones take it (run record g01)
export SYNTH_LEAK_PRICE = 0.1

# Benches, sign-off and hand-off of the grade
SIM_DIR               = $(GRADE_DIR)/sim
BENCH_PERIOD_NS       = 0.833
SIGNOFF_CONFIG        = signoff/laredo_nlc_1200.toml
HANDOFF_LAYOUT_TARGET = gds
HANDOFF_SPEF_SOURCE   = flow/final.tcl
HANDOFF_GRADE         = 1.2 GHz grade, clk 833 ps
HANDOFF_PREFIX        = g1200-
EARLY_OUT             = build/signoff/g1200-ci-early
FUNCTION_OUT          = build/signoff/g1200-ci-function

# ---------------------------------------------------------------------------
# Proofs of the final netlist and the abstract's pins
# ---------------------------------------------------------------------------
LAYOUT_CHECKS = grade-layout-proof test-grade-layout-proof lef-pin-compare test-lef-pin-compare \
                core-reset-race test-core-reset-race

.PHONY: grade-layout-proof test-grade-layout-proof

grade-layout-proof: $(FINAL_DIR)/final.v $(RTL_FILES) scripts/netlist_drop_ports.py
	$(call equivalence_proof,grade_layout_vs_rtl,$(GRADE_DIR)/proof_layout,$(FINAL_DIR)/final.v,$(RTL_FILES),$(SYNTH_DIR)/stages)

# A copy of the final netlist with one XOR2 turned into an XNOR2 must be refused.
PROOF_BAD_DIR = $(GRADE_DIR)/proof_bad
test-grade-layout-proof: $(FINAL_DIR)/final.v $(RTL_FILES) scripts/netlist_drop_ports.py
	@mkdir -p $(PROOF_BAD_DIR)
	@awk '!done && /^ *XOR2x1_ASAP7_75t_[LRS]+ / { sub(/XOR2x1/, "XNOR2x1"); print "mutated:", $$0 > "/dev/stderr"; done = 1 } { print } \
	    END { if (!done) { print "no XOR2x1 instance found" > "/dev/stderr"; exit 1 } }' \
	    $(FINAL_DIR)/final.v > $(PROOF_BAD_DIR)/final_xnor.v
	$(call equivalence_refused,grade_layout_bad,$(PROOF_BAD_DIR)/proof,$(PROOF_BAD_DIR)/final_xnor.v,$(RTL_FILES),$(SYNTH_DIR)/stages)

# ---------------------------------------------------------------------------
# Core reset test: release 1.2's bench and the present one
# ---------------------------------------------------------------------------
# Release 1.2's bench moved each rst_n assertion off the rising clk edges but
# not off the falling ones, where it samples out_valid. At 833 ps two
# assertions of test=core_reset fell on a falling edge, and the bench read
# out_valid in the same time step, before the reset reached it. That bench,
# kept unchanged in tests/release_1_2, must still fail at 833 ps, on that
# message alone, and the present bench, which keeps every reset edge out of
# the time step of every clock edge, must pass at 832, 833, 834 and 941 ps
# on the same RTL.
RACE_DIR      = $(CHECKS_ROOT)/core_reset_race
RACE_RELEASED = tests/release_1_2
RACE_PERIODS  = 0.832 0.833 0.834 0.941
RACE_PRESENT ?= tb

.PHONY: core-reset-race test-core-reset-race

# $(call race_build,NAME,FOLDER) builds the bench in FOLDER, with its own
# include, into RACE_DIR/NAME
race_build = $(call sim_bench,laredo_nlc_tb,$(RACE_DIR)/$(1),-I$(2) $(2)/laredo_nlc_tb.sv $(BENCH_FILES)) \
                 > $(RACE_DIR)/$(1)/build.log 2>&1 || { tail -n 30 $(RACE_DIR)/$(1)/build.log; exit 1; }

core-reset-race: $(RACE_RELEASED)/laredo_nlc_tb.sv $(RACE_RELEASED)/nlc_bench_common.svh \
                 $(RACE_PRESENT)/laredo_nlc_tb.sv $(RACE_PRESENT)/nlc_bench_common.svh $(BENCH_FILES)
	@rm -rf $(RACE_DIR) && mkdir -p $(RACE_DIR)/released $(RACE_DIR)/present
	@$(call race_build,released,$(RACE_RELEASED))
	@$(call race_build,present,$(RACE_PRESENT))
	@$(RACE_DIR)/released/laredo_nlc_tb +test=core_reset +period_ns=0.833 > $(RACE_DIR)/released/core_reset.0.833.log 2>&1; \
	for period in $(RACE_PERIODS); do \
	    $(RACE_DIR)/present/laredo_nlc_tb +test=core_reset +period_ns=$$period > $(RACE_DIR)/present/core_reset.$$period.log 2>&1; \
	done
	@released=$(RACE_DIR)/released/core_reset.0.833.log; \
	errors=$$(grep -c '^ERROR' $$released); \
	reset_errors=$$(grep -c '^ERROR [0-9]* ps, .*: out_valid high while rst_n is low$$' $$released); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$released | tail -n 1); \
	echo "release 1.2 bench at 0.833 ns: $${verdict:-no verdict}, $$errors errors, $$reset_errors out_valid high while rst_n is low"; \
	grep '^ERROR' $$released; \
	ok=1; [ "$$verdict" = "BENCH FAIL" ] && [ $$errors -gt 0 ] && [ $$reset_errors -eq $$errors ] || ok=0; \
	for period in $(RACE_PERIODS); do \
	    log=$(RACE_DIR)/present/core_reset.$$period.log; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    echo "present bench at $$period ns: $${verdict:-no verdict}, $$(grep -c '^ERROR' $$log) errors"; \
	    [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log || ok=0; \
	done; \
	if [ $$ok -eq 1 ]; then \
	    echo "core-reset-race: PASS release 1.2's bench fails only on out_valid at $$errors rst_n assertions at 833 ps, and the present bench passes at $(RACE_PERIODS) ns"; \
	else echo "core-reset-race: FAILED"; exit 1; fi

# With release 1.2's bench in the present one's place, the runs at 833 ps
# fail and the check must refuse them.
test-core-reset-race: $(RACE_RELEASED)/laredo_nlc_tb.sv $(RACE_RELEASED)/nlc_bench_common.svh $(BENCH_FILES)
	@mkdir -p $(CHECKS_ROOT)
	@$(MAKE) --no-print-directory core-reset-race RACE_PRESENT=$(RACE_RELEASED) > $(CHECKS_ROOT)/core_reset_race_bad.txt 2>&1; \
	status=$$?; grep -E "^present bench|^core-reset-race" $(CHECKS_ROOT)/core_reset_race_bad.txt; \
	if [ $$status -ne 0 ] && grep -q "^core-reset-race: FAILED" $(CHECKS_ROOT)/core_reset_race_bad.txt; then \
	    echo "test-core-reset-race: release 1.2's bench in the present one's place was refused, as it must"; \
	else echo "test-core-reset-race: release 1.2's bench in the present one's place was not refused"; exit 1; fi
