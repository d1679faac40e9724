# ---------------------------------------------------------------------------
# revc_ring.mk : revision C's delay rings, their proofs and faults
# ---------------------------------------------------------------------------
REVC_RING_DIR = build/revc_ring

.PHONY: revc-ring-proof test-revc-ring-proof test-revc-ring-bench

# ---------------------------------------------------------------------------
# Sequential proof of the unit against ECO 2's
# ---------------------------------------------------------------------------
# The ring's registers hold other states than ECO 2's shift, so the unit is
# compared at its ports from one cycle of its synchronous reset, with scan
# off. ECO 2's unit has no scan_en, so its copy takes an unread one to match
# the ports. The second run proves the ring's own netlist against its RTL,
# so that the two together reach revision C's RTL.
REVC_RING_PROOF_DIR = $(REVC_RING_DIR)/proof
REVC_RING_GOLDEN    = $(REVC_RING_PROOF_DIR)/eco2/nlc_pattern.sv
REVC_RING_UNIT      = $(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RTL_DIR)/nlc_pattern.sv
REVC_RING_RST_LINE  = input  logic           rst,

revc-ring-proof test-revc-ring-proof: UNIT_PROOF_TOP        = nlc_pattern
revc-ring-proof test-revc-ring-proof: UNIT_PROOF_PARAMETERS = W=13
revc-ring-proof test-revc-ring-proof: UNIT_PROOF_CLOCK      = clk
revc-ring-proof test-revc-ring-proof: UNIT_PROOF_RESET      = rst=1
revc-ring-proof test-revc-ring-proof: UNIT_PROOF_CYCLES     = 1
revc-ring-proof test-revc-ring-proof: UNIT_PROOF_CONSTANTS  = scan_en=0

$(REVC_RING_GOLDEN): $(ECO2_RTL_DIR)/nlc_pattern.sv
	@mkdir -p $(@D)
	sed 's/^\(\s*\)$(REVC_RING_RST_LINE)$$/&\n\1input  logic           scan_en,/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "$@: scan_en was not added"; rm -f $@; exit 1; }

revc-ring-proof: $(REVC_RING_GOLDEN) $(REVC_RTL_FILES)
	$(call unit_reset_proof,$(REVC_RING_PROOF_DIR)/against_eco2,$(REVC_RING_GOLDEN),$(REVC_RING_UNIT))
	$(call unit_reset_proof,$(REVC_RING_PROOF_DIR)/against_own,$(REVC_RING_UNIT),$(REVC_RING_UNIT))

# Three planted faults must each be refused: the read one entry ahead, one
# entry's write gate held closed, and every gate held open.
REVC_RING_PLANTED = $(REVC_RING_PROOF_DIR)/planted

# $(call revc_ring_plant,NAME,EDIT) writes a copy of the ring's unit with
# the sed edit, and stops when the edit changes nothing.
revc_ring_plant = mkdir -p $(REVC_RING_PLANTED)/$(1) && \
    sed $(2) $(REVC_RTL_DIR)/nlc_pattern.sv > $(REVC_RING_PLANTED)/$(1)/nlc_pattern.sv && \
    { ! cmp -s $(REVC_RTL_DIR)/nlc_pattern.sv $(REVC_RING_PLANTED)/$(1)/nlc_pattern.sv \
        || { echo "$(1): the planted fault did not apply"; exit 1; }; }

test-revc-ring-proof: $(REVC_RING_GOLDEN) $(REVC_RTL_FILES) tests/faults/revc_ring_stale_entry.patch
	@rm -rf $(REVC_RING_PLANTED) && mkdir -p $(REVC_RING_PLANTED)/stale_entry
	@$(call revc_ring_plant,read_ahead,"s/^\(\s*assign y9 = entry\[slot\)\];/\1 + 2'd1];/")
	@$(call revc_ring_plant,gates_open,"s/(rst | (slot == 2'(index)))/(1'b1)/")
	@cp $(REVC_RTL_DIR)/nlc_pattern.sv $(REVC_RING_PLANTED)/stale_entry/
	@patch --no-backup-if-mismatch -s -p2 -d $(REVC_RING_PLANTED)/stale_entry < tests/faults/revc_ring_stale_entry.patch
	$(call unit_reset_refused,$(REVC_RING_PLANTED)/read_ahead.proof,$(REVC_RING_GOLDEN), \
	    $(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RING_PLANTED)/read_ahead/nlc_pattern.sv)
	$(call unit_reset_refused,$(REVC_RING_PLANTED)/gates_open.proof,$(REVC_RING_GOLDEN), \
	    $(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RING_PLANTED)/gates_open/nlc_pattern.sv)
	$(call unit_reset_refused,$(REVC_RING_PLANTED)/stale_entry.proof,$(REVC_RING_GOLDEN), \
	    $(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RING_PLANTED)/stale_entry/nlc_pattern.sv)

# ---------------------------------------------------------------------------
# The main bench on a stale entry
# ---------------------------------------------------------------------------
# One entry's write gate held closed leaves every fourth group at 0 from
# stage 9 on, which the workload case must refuse.
REVC_RING_FAULT_DIR  = $(REVC_RING_DIR)/benches/stale_entry
REVC_RING_FAULT_RUNS = workload

test-revc-ring-bench: $(REVC_CASES) $(REVC_BENCH_COPY) $(BENCH_MODELS) tests/faults/revc_ring_stale_entry.patch
	@rm -rf $(REVC_RING_FAULT_DIR).rtl && cp -r $(REVC_RTL_DIR) $(REVC_RING_FAULT_DIR).rtl
	@patch --no-backup-if-mismatch -p2 -d $(REVC_RING_FAULT_DIR).rtl < tests/faults/revc_ring_stale_entry.patch
	@$(call bench_runs,$(REVC_RING_FAULT_DIR),$(REVC_BENCH_DIR)/tb,$(REVC_RING_FAULT_DIR).rtl,$(REVC_CASE_DIR),$(REVC_TESTS)); \
	missing=""; \
	for run in $(REVC_RING_FAULT_RUNS); do \
	    case " $$failures " in *" $$run "*) grep -m 2 "^ERROR" $(REVC_RING_FAULT_DIR)/$$run.log;; *) missing="$$missing $$run";; esac; \
	done; \
	if [ -z "$$missing" ]; then echo "test-revc-ring-bench: a stale entry failed$$failures, as it must"; \
	else echo "test-revc-ring-bench: a stale entry was not caught by$$missing (failed:$${failures:- none})"; exit 1; fi

# ---------------------------------------------------------------------------
# Rings of the detector, baseline and asymmetry delays
# ---------------------------------------------------------------------------
# Each unit with a ring is proved at its ports against ECO 2's unit from one
# cycle of the core reset, with scan off, and against its own RTL, as the
# pattern unit is above.
REVC_RINGS_DIR    = build/revc_ring2
REVC_RINGS_GOLDEN = $(REVC_RINGS_DIR)/eco2
REVC_RINGS_UNITS  = ta baseline asym

REVC_RINGS_PROOFS = $(foreach unit,$(REVC_RINGS_UNITS),revc-$(unit)-ring-proof)
REVC_RINGS_TESTS  = $(foreach unit,$(REVC_RINGS_UNITS),test-revc-$(unit)-ring-proof)
REVC_RINGS_BENCH  = $(foreach unit,$(REVC_RINGS_UNITS),test-revc-$(unit)-ring-bench)

.PHONY: revc-rings-proof test-revc-rings-proof test-revc-rings-bench \
        $(REVC_RINGS_PROOFS) $(REVC_RINGS_TESTS) $(REVC_RINGS_BENCH)

revc-rings-proof: $(REVC_RINGS_PROOFS)
test-revc-rings-proof: $(REVC_RINGS_TESTS)
test-revc-rings-bench: $(REVC_RINGS_BENCH)

$(REVC_RINGS_PROOFS) $(REVC_RINGS_TESTS): UNIT_PROOF_CLOCK     = clk
$(REVC_RINGS_PROOFS) $(REVC_RINGS_TESTS): UNIT_PROOF_RESET     = rst=1
$(REVC_RINGS_PROOFS) $(REVC_RINGS_TESTS): UNIT_PROOF_CYCLES    = 1
$(REVC_RINGS_PROOFS) $(REVC_RINGS_TESTS): UNIT_PROOF_CONSTANTS = scan_en=0

# ECO 2's detector has no scan_en, so its copy takes an unread one
REVC_TA_RST_LINE = input  logic        rst,

$(REVC_RINGS_GOLDEN)/nlc_ta.sv: $(ECO2_RTL_DIR)/nlc_ta.sv
	@mkdir -p $(@D)
	sed 's/^\(\s*\)$(REVC_TA_RST_LINE)$$/&\n\1input  logic        scan_en,/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "$@: scan_en was not added"; rm -f $@; exit 1; }

# $(call revc_rings_proof,UNIT,GOLDEN) proves the unit's RTL copy against
# the golden files and against itself.
define revc_rings_proof
	$(call unit_reset_proof,$(REVC_RINGS_DIR)/proof/$(1)/against_eco2,$(2),$(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RTL_DIR)/nlc_$(1).sv)
	$(call unit_reset_proof,$(REVC_RINGS_DIR)/proof/$(1)/against_own,$(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RTL_DIR)/nlc_$(1).sv,$(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RTL_DIR)/nlc_$(1).sv)
endef

# $(call revc_rings_plant,UNIT,NAME,EDIT) writes a copy of the unit with the
# sed edit, and stops when the edit changes nothing.
revc_rings_plant = mkdir -p $(REVC_RINGS_DIR)/planted/$(1)/$(2) && \
    sed $(3) $(REVC_RTL_DIR)/nlc_$(1).sv > $(REVC_RINGS_DIR)/planted/$(1)/$(2)/nlc_$(1).sv && \
    { ! cmp -s $(REVC_RTL_DIR)/nlc_$(1).sv $(REVC_RINGS_DIR)/planted/$(1)/$(2)/nlc_$(1).sv \
        || { echo "$(1) $(2): the planted fault did not apply"; exit 1; }; }

# $(call revc_rings_patched,UNIT,NAME,PATCH) writes a copy of the unit with
# the fault patch applied.
revc_rings_patched = mkdir -p $(REVC_RINGS_DIR)/planted/$(1)/$(2) && \
    cp $(REVC_RTL_DIR)/nlc_$(1).sv $(REVC_RINGS_DIR)/planted/$(1)/$(2)/ && \
    patch --no-backup-if-mismatch -s -p2 -d $(REVC_RINGS_DIR)/planted/$(1)/$(2) < $(3)

# $(call revc_rings_refused,UNIT,NAME,GOLDEN) must find the planted copy
# unequal to the golden files.
define revc_rings_refused
	$(call unit_reset_refused,$(REVC_RINGS_DIR)/planted/$(1)/$(2).proof,$(3), \
	    $(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RINGS_DIR)/planted/$(1)/$(2)/nlc_$(1).sv)
endef

# $(call revc_rings_bench,NAME,PATCH,RUNS) runs the main bench on a copy of
# the RTL with the fault patch and passes when every run of RUNS fails.
define revc_rings_bench
	@rm -rf $(REVC_RINGS_DIR)/benches/$(1).rtl && mkdir -p $(REVC_RINGS_DIR)/benches
	@cp -r $(REVC_RTL_DIR) $(REVC_RINGS_DIR)/benches/$(1).rtl
	@patch --no-backup-if-mismatch -p2 -d $(REVC_RINGS_DIR)/benches/$(1).rtl < $(2)
	@$(call bench_runs,$(REVC_RINGS_DIR)/benches/$(1),$(REVC_BENCH_DIR)/tb,$(REVC_RINGS_DIR)/benches/$(1).rtl,$(REVC_CASE_DIR),$(REVC_TESTS)); \
	missing=""; \
	for run in $(3); do \
	    case " $$failures " in *" $$run "*) grep -m 2 "^ERROR" $(REVC_RINGS_DIR)/benches/$(1)/$$run.log;; *) missing="$$missing $$run";; esac; \
	done; \
	if [ -z "$$missing" ]; then echo "$(1): failed$$failures, as it must"; \
	else echo "$(1): not caught by$$missing (failed:$${failures:- none})"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Detector windows
# ---------------------------------------------------------------------------
revc-ta-ring-proof test-revc-ta-ring-proof: UNIT_PROOF_TOP        = nlc_ta
revc-ta-ring-proof test-revc-ta-ring-proof: UNIT_PROOF_PARAMETERS =

REVC_TA_GOLDEN = $(ECO2_RTL_DIR)/nlc_icg.sv $(REVC_RINGS_GOLDEN)/nlc_ta.sv

revc-ta-ring-proof: $(REVC_TA_GOLDEN) $(REVC_RTL_FILES)
	$(call revc_rings_proof,ta,$(REVC_TA_GOLDEN))

# Three planted faults must each be refused: every gate held open, one
# entry added twice in place of another, and one entry never written.
REVC_TA_FAULT = tests/faults/revc_ring_ta_stale_window.patch

test-revc-ta-ring-proof: $(REVC_TA_GOLDEN) $(REVC_RTL_FILES) $(REVC_TA_FAULT)
	@rm -rf $(REVC_RINGS_DIR)/planted/ta
	@$(call revc_rings_plant,ta,gates_open,"s/(rst | (window_slot == 2'(index)))/(1'b1)/")
	@$(call revc_rings_plant,ta,entry_twice,"s/+ 12'(window_entry\[3\]\[i\])/+ 12'(window_entry[0][i])/")
	@$(call revc_rings_patched,ta,stale_window,$(REVC_TA_FAULT))
	$(call revc_rings_refused,ta,gates_open,$(REVC_TA_GOLDEN))
	$(call revc_rings_refused,ta,entry_twice,$(REVC_TA_GOLDEN))
	$(call revc_rings_refused,ta,stale_window,$(REVC_TA_GOLDEN))

# A window entry never written leaves one group in four out of the moving
# sum, so the detector flags late or not at all, which the asperity case
# must refuse.
test-revc-ta-ring-bench: $(REVC_CASES) $(REVC_BENCH_COPY) $(BENCH_MODELS) $(REVC_TA_FAULT)
	$(call revc_rings_bench,ta_stale_window,$(REVC_TA_FAULT),asperity)

# ---------------------------------------------------------------------------
# Baseline estimate's carries
# ---------------------------------------------------------------------------
# The estimate moves too seldom in the checker's own runs for it to relate
# the ring's entries to the shift's, and the proof of the whole unit ends
# with no answer. So in both designs the carries take their input from a new
# port (carry_in) in place of the estimate, and the proof holds for any
# sequence there. The port feeds registers only and the proof compares the
# estimate at the baseline port, so tying the port back to the estimate
# leaves the two designs equal.
revc-baseline-ring-proof test-revc-baseline-ring-proof: UNIT_PROOF_TOP        = nlc_baseline
revc-baseline-ring-proof test-revc-baseline-ring-proof: UNIT_PROOF_PARAMETERS = W=13

REVC_BASELINE_CUT       = $(REVC_RINGS_DIR)/cut
REVC_BASELINE_PORT_LINE = input  logic                scan_en,
REVC_BASELINE_GOLDEN    = $(ECO2_RTL_DIR)/nlc_icg.sv $(REVC_BASELINE_CUT)/eco2/nlc_baseline.sv
REVC_BASELINE_UNIT      = $(REVC_RTL_DIR)/nlc_icg.sv $(REVC_RTL_DIR)/nlc_baseline.sv

# $(call revc_carry_cut,IN,OUT,TARGET) writes IN with the port added and the
# estimate written into TARGET replaced by the port, and stops unless just
# these two lines change.
revc_carry_cut = mkdir -p $(dir $(2)) && \
    sed -e 's/^\(\s*\)$(REVC_BASELINE_PORT_LINE)$$/&\n\1input  logic [W-1:0]        carry_in,/' \
        -e 's/^\(\s*\)$(3) <= b;$$/\1$(3) <= carry_in;/' $(1) > $(2) && \
    { test "$$(diff $(1) $(2) | grep -c '^>')" = 2 || { echo "$(2): the carries' input was not cut"; rm -f $(2); exit 1; }; }

$(REVC_BASELINE_CUT)/eco2/nlc_baseline.sv: $(ECO2_RTL_DIR)/nlc_baseline.sv
	@$(call revc_carry_cut,$<,$@,b_carry\[1\])

$(REVC_BASELINE_CUT)/revc/nlc_baseline.sv: $(REVC_RTL_FILES)
	@$(call revc_carry_cut,$(REVC_RTL_DIR)/nlc_baseline.sv,$@,carry_entry\[index\])

revc-baseline-ring-proof: $(REVC_BASELINE_GOLDEN) $(REVC_BASELINE_CUT)/revc/nlc_baseline.sv
	$(call unit_reset_proof,$(REVC_RINGS_DIR)/proof/baseline/against_eco2,$(REVC_BASELINE_GOLDEN), \
	    $(REVC_RTL_DIR)/nlc_icg.sv $(REVC_BASELINE_CUT)/revc/nlc_baseline.sv)
	$(call unit_reset_proof,$(REVC_RINGS_DIR)/proof/baseline/against_own,$(REVC_BASELINE_UNIT),$(REVC_BASELINE_UNIT))

# Three planted faults, each cut as above, must each be refused: the read
# one entry ahead, every gate held open, and one entry never written. A cut
# that finds no write of the estimate must stop.
REVC_BASELINE_FAULT = tests/faults/revc_ring_baseline_stale_carry.patch

# $(call revc_carry_cut_planted,NAME) cuts the planted copy NAME
revc_carry_cut_planted = mv $(REVC_RINGS_DIR)/planted/baseline/$(1)/nlc_baseline.sv \
        $(REVC_RINGS_DIR)/planted/baseline/$(1)/uncut.sv && \
    $(call revc_carry_cut,$(REVC_RINGS_DIR)/planted/baseline/$(1)/uncut.sv, \
        $(REVC_RINGS_DIR)/planted/baseline/$(1)/nlc_baseline.sv,carry_entry\[index\])

test-revc-baseline-ring-proof: $(REVC_BASELINE_GOLDEN) $(REVC_RTL_FILES) $(REVC_BASELINE_FAULT)
	@rm -rf $(REVC_RINGS_DIR)/planted/baseline
	@$(call revc_rings_plant,baseline,read_ahead,"s/{W{carry_slot == 4'(index)}}/{W{carry_slot + 4'd1 == 4'(index)}}/")
	@$(call revc_rings_plant,baseline,gates_open,"s/(rst | (carry_slot == 4'(index)))/(1'b1)/")
	@$(call revc_rings_patched,baseline,stale_carry,$(REVC_BASELINE_FAULT))
	@for name in read_ahead gates_open stale_carry; do \
	    $(call revc_carry_cut_planted,$$name) || exit 1; \
	done
	@if ( $(call revc_carry_cut,$(ECO2_RTL_DIR)/nlc_baseline.sv,$(REVC_RINGS_DIR)/planted/baseline/missed/nlc_baseline.sv,carry_entry\[index\]) ) \
	    > /dev/null; then echo "a cut that missed the carries' input was taken"; exit 1; \
	else echo "$(REVC_RINGS_DIR)/planted/baseline/missed: the cut stopped, as it must"; fi
	$(call revc_rings_refused,baseline,read_ahead,$(REVC_BASELINE_GOLDEN))
	$(call revc_rings_refused,baseline,gates_open,$(REVC_BASELINE_GOLDEN))
	$(call revc_rings_refused,baseline,stale_carry,$(REVC_BASELINE_GOLDEN))

# A carry entry never written takes the whole estimate off every tenth
# group at stage 11, which the workload case must refuse.
test-revc-baseline-ring-bench: $(REVC_CASES) $(REVC_BENCH_COPY) $(BENCH_MODELS) $(REVC_BASELINE_FAULT)
	$(call revc_rings_bench,baseline_stale_carry,$(REVC_BASELINE_FAULT),workload)

# ---------------------------------------------------------------------------
# Asymmetry unit's samples
# ---------------------------------------------------------------------------
revc-asym-ring-proof test-revc-asym-ring-proof: UNIT_PROOF_TOP        = nlc_asym
revc-asym-ring-proof test-revc-asym-ring-proof: UNIT_PROOF_PARAMETERS = W=13

REVC_ASYM_GOLDEN = $(ECO2_RTL_DIR)/nlc_icg.sv $(ECO2_RTL_DIR)/nlc_asym.sv

revc-asym-ring-proof: $(REVC_ASYM_GOLDEN) $(REVC_RTL_FILES)
	$(call revc_rings_proof,asym,$(REVC_ASYM_GOLDEN))

# Three planted faults must each be refused: the read one entry ahead, every
# gate held open, and one entry never written.
REVC_ASYM_FAULT = tests/faults/revc_ring_asym_stale_sample.patch

test-revc-asym-ring-proof: $(REVC_ASYM_GOLDEN) $(REVC_RTL_FILES) $(REVC_ASYM_FAULT)
	@rm -rf $(REVC_RINGS_DIR)/planted/asym
	@$(call revc_rings_plant,asym,read_ahead,"s/{W{r_slot == 2'(index)}}/{W{r_slot + 2'd1 == 2'(index)}}/")
	@$(call revc_rings_plant,asym,gates_open,"s/(rst | (r_slot == 2'(index)))/(1'b1)/")
	@$(call revc_rings_patched,asym,stale_sample,$(REVC_ASYM_FAULT))
	$(call revc_rings_refused,asym,read_ahead,$(REVC_ASYM_GOLDEN))
	$(call revc_rings_refused,asym,gates_open,$(REVC_ASYM_GOLDEN))
	$(call revc_rings_refused,asym,stale_sample,$(REVC_ASYM_GOLDEN))

# A sample entry never written sends every third group through stage 5 as
# 0, which the workload case must refuse.
test-revc-asym-ring-bench: $(REVC_CASES) $(REVC_BENCH_COPY) $(BENCH_MODELS) $(REVC_ASYM_FAULT)
	$(call revc_rings_bench,asym_stale_sample,$(REVC_ASYM_FAULT),workload)
