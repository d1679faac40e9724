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
EARLY_OUT             = build/signoff/g1200-ci-early

# ---------------------------------------------------------------------------
# Proofs of the final netlist and the abstract's pins
# ---------------------------------------------------------------------------
LAYOUT_CHECKS = grade-layout-proof test-grade-layout-proof lef-pin-compare test-lef-pin-compare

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
