# ---------------------------------------------------------------------------
# planted.mk : the part's bench on one-line faults planted in an RTL copy
# ---------------------------------------------------------------------------
# Each fault is a patch in tests/faults that once passed every test in CI.
# The target builds the bench on the RTL and on a patched copy, runs the
# case that was added for the fault on both, and passes only if the RTL
# passes, the copy fails, and the copy's first mismatch lies in the case's
# segment named by its comment, on every output that the fault must reach.
PLANTED_DIR ?= $(CHECKS_ROOT)/planted

.PHONY: test-limits-late-sign

# $(call planted_bench,NAME,PATCH,TEST,MARKER,SIGNALS) runs the check in
# $(PLANTED_DIR)/NAME; MARKER is the comment that opens the segment in
# tests/cases/TEST.txt and SIGNALS the outputs each named in a mismatch.
define planted_bench
	@rm -rf $(PLANTED_DIR)/$(1) && mkdir -p $(PLANTED_DIR)/$(1)/copy/rtl
	@cp $(RTL_FILES) $(PLANTED_DIR)/$(1)/copy/rtl/
	@patch --no-backup-if-mismatch -s -p1 -d $(PLANTED_DIR)/$(1)/copy < $(2) \
	    || { echo "$(1): the planted fault did not apply"; exit 1; }
	@changed=0; for file in $(RTL_FILES); do \
	    cmp -s $$file $(PLANTED_DIR)/$(1)/copy/rtl/$$(basename $$file) || changed=1; done; \
	test $$changed = 1 || { echo "$(1): the patched copy equals the RTL"; exit 1; }
	@$(call sim_bench,laredo_nlc_tb,$(PLANTED_DIR)/$(1)/rtl,-Itb tb/laredo_nlc_tb.sv $(RTL_FILES) $(BENCH_MODELS)) \
	    > $(PLANTED_DIR)/$(1)/rtl.build.log 2>&1 || { tail -n 30 $(PLANTED_DIR)/$(1)/rtl.build.log; exit 1; }
	@$(call sim_bench,laredo_nlc_tb,$(PLANTED_DIR)/$(1)/planted,-Itb tb/laredo_nlc_tb.sv \
	    $(addprefix $(PLANTED_DIR)/$(1)/copy/rtl/,$(notdir $(RTL_FILES))) $(BENCH_MODELS)) \
	    > $(PLANTED_DIR)/$(1)/planted.build.log 2>&1 || { tail -n 30 $(PLANTED_DIR)/$(1)/planted.build.log; exit 1; }
	@for copy in rtl planted; do \
	    $(PLANTED_DIR)/$(1)/$$copy/laredo_nlc_tb +test=$(3) +period_ns=$(BENCH_PERIOD_NS) \
	        > $(PLANTED_DIR)/$(1)/$$copy.log 2>&1; \
	    echo "$$?" > $(PLANTED_DIR)/$(1)/$$copy.status; \
	done
	@log=$(PLANTED_DIR)/$(1)/rtl.log; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	echo "$(1): RTL, test=$(3): $${verdict:-no verdict} (exit $$(cat $(PLANTED_DIR)/$(1)/rtl.status), $$log)"; \
	test "$$verdict" = "BENCH PASS" && test "$$(cat $(PLANTED_DIR)/$(1)/rtl.status)" = 0 \
	    && ! grep -qE "^ERROR|^BENCH FAIL|^%Error" $$log \
	    || { grep -E "^ERROR|FAIL|%Error" $$log | head -n 10; exit 1; }
	@log=$(PLANTED_DIR)/$(1)/planted.log; \
	marker=$$(grep -nF "# $(4)" tests/cases/$(3).txt | head -n 1 | cut -d: -f1); \
	test -n "$$marker" || { echo "$(1): tests/cases/$(3).txt has no comment '$(4)'"; exit 1; }; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	first=$$(sed -n 's/^ERROR .*case line \([0-9]*\),.*/\1/p' $$log | head -n 1); \
	errors=$$(sed -n 's/^\([0-9]*\) errors$$/\1/p' $$log | tail -n 1); \
	echo "$(1): planted copy, test=$(3): $${verdict:-no verdict}, $${errors:-no count of} errors, first at case line $${first:-none} (segment from line $$marker)"; \
	test "$$verdict" = "BENCH FAIL" || { echo "$(1): the planted fault was not caught"; exit 1; }; \
	test -n "$$first" && test "$$first" -gt "$$marker" \
	    || { echo "$(1): the first mismatch is not in the segment"; grep -E "^ERROR" $$log | head -n 5; exit 1; }; \
	for signal in $(5); do \
	    grep -qE "^ERROR .*: $$signal " $$log || { echo "$(1): no mismatch on $$signal"; exit 1; }; \
	done; \
	echo "$(1): the planted fault is caught on $(5), as it must be"
endef

# Stage 11's saturated y takes its sign from bit W of the late correction
# instead of its top bit; the last segment of test=limits swings the
# estimate from rail to rail on both readers, beyond each side's range.
test-limits-late-sign: tests/faults/baseline_late_sign.patch tests/cases/limits.txt tb/laredo_nlc_tb.sv \
                       tb/nlc_bench_common.svh $(RTL_FILES) $(BENCH_MODELS)
	$(call planted_bench,limits_late_sign,tests/faults/baseline_late_sign.patch,limits,estimate swung from rail to rail,out_a_data out_b_data)
