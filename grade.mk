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
# Core reset test of the released bench at the grade's period
# ---------------------------------------------------------------------------
# The bench moves each rst_n assertion off the rising clk edges but not off
# the falling ones, where it samples out_valid. At 833 ps two assertions of
# test=core_reset fall on a falling edge, and the bench then reads out_valid
# in the same time step, before the reset reaches it. The released bench
# must fail only there, and a build copy that also keeps the assertions off
# the falling edges must pass on the same RTL.
RACE_DIR        = $(CHECKS_ROOT)/core_reset_race
RACE_EDGE_LINE  = || edge_phase(moved, 0, period_ps) == 0
RACE_COPY_BENCH = $(RACE_DIR)/edges/laredo_nlc_tb.sv
RACE_SECOND    ?= edges

.PHONY: core-reset-race test-core-reset-race

# $(call race_run,NAME,BENCH) builds and runs test=core_reset in RACE_DIR/NAME
race_run = $(call sim_bench,laredo_nlc_tb,$(RACE_DIR)/$(1),-Itb $(2) $(BENCH_FILES)) > $(RACE_DIR)/$(1)/build.log 2>&1 \
               || { tail -n 30 $(RACE_DIR)/$(1)/build.log; exit 1; }; \
           $(RACE_DIR)/$(1)/laredo_nlc_tb +test=core_reset +period_ns=$(BENCH_PERIOD_NS) > $(RACE_DIR)/$(1)/core_reset.log 2>&1

core-reset-race: tb/laredo_nlc_tb.sv $(BENCH_FILES)
	@rm -rf $(RACE_DIR) && mkdir -p $(RACE_DIR)/released $(RACE_DIR)/edges $(RACE_DIR)/second
	@sed 's/^\( *\)|| edge_phase(moved, reg_rise_ps(), reg_period_ps()) == 0)/\1$(RACE_EDGE_LINE)\n&/' \
	    tb/laredo_nlc_tb.sv > $(RACE_COPY_BENCH)
	@test "$$(diff tb/laredo_nlc_tb.sv $(RACE_COPY_BENCH) | grep -c '^>')" -eq 1 \
	    || { echo "core-reset-race: the copy does not differ from the bench by the one line"; exit 1; }
	@$(call race_run,released,tb/laredo_nlc_tb.sv)
	@$(call race_run,second,$(if $(filter edges,$(RACE_SECOND)),$(RACE_COPY_BENCH),tb/laredo_nlc_tb.sv))
	@released=$(RACE_DIR)/released/core_reset.log; second=$(RACE_DIR)/second/core_reset.log; \
	errors=$$(grep -c '^ERROR' $$released); \
	reset_errors=$$(grep -c '^ERROR [0-9]* ps, .*: out_valid high while rst_n is low$$' $$released); \
	grep '^ERROR' $$released; \
	echo "second run: $$(grep -E '^BENCH (PASS|FAIL)' $$second | tail -n 1)"; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$released | tail -n 1)" = "BENCH FAIL" ] && [ $$errors -gt 0 ] \
	    && [ $$reset_errors -eq $$errors ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$second | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "core-reset-race: PASS the released bench fails only on out_valid at $$errors rst_n assertions, and passes with the falling edges avoided"; \
	else echo "core-reset-race: FAILED ($$errors errors, $$reset_errors on out_valid at an rst_n assertion)"; exit 1; fi

# With the released bench run twice, the second run fails too and the check
# must refuse it.
test-core-reset-race: tb/laredo_nlc_tb.sv $(BENCH_FILES)
	@$(MAKE) --no-print-directory core-reset-race RACE_SECOND=released > $(CHECKS_ROOT)/core_reset_race_bad.txt 2>&1; \
	status=$$?; tail -n 3 $(CHECKS_ROOT)/core_reset_race_bad.txt; \
	if [ $$status -ne 0 ] && grep -q "^core-reset-race: FAILED" $(CHECKS_ROOT)/core_reset_race_bad.txt; then \
	    echo "test-core-reset-race: the released bench in place of the copy was refused, as it must"; \
	else echo "test-core-reset-race: the released bench in place of the copy was not refused"; exit 1; fi
