# ---------------------------------------------------------------------------
# eco3_bench.mk : rs_ reset bench with and without ECO 3
# ---------------------------------------------------------------------------
# The bench runs on each mended RTL copy of ECO 3 and must pass there. The
# grade reads the part's copy, so it has no run of its own. On the unmended
# copies, and on a mended copy whose rs_ outputs have lost their gate, it
# must fail with the error that its check gives.
ECO3_BENCH_DIR   ?= $(ECO3_DIR)/bench
ECO3_BENCH_TOP    = rs_reset_tb
ECO3_BENCH_FILES  = tb/rs_reset_tb.sv tb/nlc_bench_common.svh
ECO3_BENCH_TESTS  = pin_phase seam_skew
ECO3_UNGATED_DIR  = $(ECO3_BENCH_DIR)/refused/ungated_rtl
ECO3_UNGATED_RTL  = $(addprefix $(ECO3_UNGATED_DIR)/,$(notdir $(ECO3_revc_RTL_FILES)))

.PHONY: eco3-rs-reset test-eco3-rs-reset

# The builds and runs take at most four threads.
eco3-rs-reset test-eco3-rs-reset: override THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
# $(call rs_reset_build,FOLDER,RTL_FILES) builds the bench in FOLDER/obj.
define rs_reset_build
rm -rf $(1) && mkdir -p $(1) && \
$(call sim_bench,$(ECO3_BENCH_TOP),$(1)/obj,-Itb tb/rs_reset_tb.sv $(2) $(BENCH_MODELS)) > $(1)/build.log 2>&1 \
    || { tail -n 30 $(1)/build.log; echo "the bench did not build on $(firstword $(2)) and the rest, see $(1)/build.log"; exit 1; }
endef

# $(call rs_reset_run,NAME,FOLDER,RTL_FILES,TEST) runs one test with the ID
# version of the RTL copy. It prints one line and leaves the log in log,
# the exit code in status and the last verdict in verdict.
define rs_reset_run
log=$(2)/$(4).log; \
$(2)/obj/$(ECO3_BENCH_TOP) +test=$(4) +version=$(call rtl_version,$(patsubst %/,%,$(dir $(firstword $(3))))) \
    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
echo "$(1) $(4): $${verdict:-no verdict} (exit $$status, $$log)"
endef

# $(call rs_reset_passes,NAME,RTL_FILES) runs every test on a mended copy.
# A run fails on a non-zero exit, a last verdict other than BENCH PASS, or
# any BENCH FAIL or error line, and is added to failed and failures.
define rs_reset_passes
$(call rs_reset_build,$(ECO3_BENCH_DIR)/$(1),$(2)) \
$(foreach test,$(ECO3_BENCH_TESTS),; \
    $(call rs_reset_run,$(1),$(ECO3_BENCH_DIR)/$(1),$(2),$(test)); runs=$$((runs + 1)); \
    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|^ERROR|^%Error" $$log; then \
        failed=$$((failed + 1)); failures="$$failures $(1)/$(test)"; \
    fi)
endef

# $(call rs_reset_caught,WHAT,PATTERNS) follows rs_reset_run. The run is
# caught when it exited non-zero with BENCH FAIL and an ERROR line for each
# pattern, and is added to missed otherwise.
define rs_reset_caught
missing=""; \
for pattern in $(2); do grep -qE "^ERROR .*: $$pattern" $$log || missing="$$missing '$$pattern'"; done; \
if [ $$status -ne 0 ] && [ "$$verdict" = "BENCH FAIL" ] && [ -z "$$missing" ]; then echo "$(1): failed, as it must"; \
else echo "$(1): not caught (exit $$status, no error for$${missing:- the verdict})"; missed="$$missed $(1)"; fi
endef

# $(call rs_reset_refused,NAME,RTL_FILES) runs both tests on an unmended
# copy. The outputs fall at the assertion, between edges, and the seam's
# late control nets then carry a cleared transfer's request or acknowledge
# into the south copy with its data already 0.
define rs_reset_refused
$(call rs_reset_build,$(ECO3_BENCH_DIR)/refused/$(1),$(2)); \
$(call rs_reset_run,$(1),$(ECO3_BENCH_DIR)/refused/$(1),$(2),pin_phase); \
$(call rs_reset_caught,$(1) pin_phase,"rs_ pins changed between rising reg_clk edges"); \
$(call rs_reset_run,$(1),$(ECO3_BENCH_DIR)/refused/$(1),$(2),seam_skew); \
$(call rs_reset_caught,$(1) seam_skew,"partial write" "partial answer")
endef

# ---------------------------------------------------------------------------
# Mended copies
# ---------------------------------------------------------------------------
eco3-rs-reset: $(ECO3_BENCH_FILES) $(BENCH_MODELS) $(ECO3_part_RTL_FILES) $(ECO3_revb_RTL_FILES) $(ECO3_revc_RTL_FILES)
	@runs=0; failed=0; failures=""; \
	$(call rs_reset_passes,part,$(ECO3_part_RTL_FILES)); \
	$(call rs_reset_passes,revb,$(ECO3_revb_RTL_FILES)); \
	$(call rs_reset_passes,revc,$(ECO3_revc_RTL_FILES)); \
	echo "eco3-rs-reset: $$failed of $$runs runs failed$$failures"; test $$failed -eq 0

# ---------------------------------------------------------------------------
# Unmended copies and an ungated one
# ---------------------------------------------------------------------------
# The ungated copy is revision C's mended copy with the gate taken off the
# 80 outputs, so that they fall only when the stages reset, on the second
# edge. It passes seam_skew, and pin_phase must find the pins still set
# after the first edge.
test-eco3-rs-reset: $(ECO3_BENCH_FILES) $(BENCH_MODELS) $(ECO_RTL_FILES) $(ECO2_RTL_FILES) $(REVC_RTL_FILES) \
                    $(ECO3_revc_RTL_FILES)
	@rm -rf $(ECO3_UNGATED_DIR) && mkdir -p $(ECO3_UNGATED_DIR) && cp $(ECO3_revc_RTL_FILES) $(ECO3_UNGATED_DIR)/
	@sed -i -E '/^  assign rs_/ s/ (&& !reg_rst|& \{[0-9]+\{!reg_rst\}\});/;/' $(ECO3_UNGATED_DIR)/nlc_regport.sv
	@test "$$(grep -cE '^  assign rs_[a-z]+ += [a-z]+_stage;$$' $(ECO3_UNGATED_DIR)/nlc_regport.sv)" -eq 8 \
	    || { echo "test-eco3-rs-reset: the gate was not taken off all eight rs_ outputs"; exit 1; }
	@missed=""; \
	$(call rs_reset_refused,eco1,$(ECO_RTL_FILES)); \
	$(call rs_reset_refused,eco2,$(ECO2_RTL_FILES)); \
	$(call rs_reset_refused,revc,$(REVC_RTL_FILES)); \
	$(call rs_reset_build,$(ECO3_BENCH_DIR)/refused/ungated,$(ECO3_UNGATED_RTL)); \
	$(call rs_reset_run,ungated,$(ECO3_BENCH_DIR)/refused/ungated,$(ECO3_UNGATED_RTL),pin_phase); \
	$(call rs_reset_caught,ungated pin_phase,"rs_ pins not 0 one step after the first rising reg_clk edge"); \
	if [ -z "$$missed" ]; then echo "test-eco3-rs-reset: every run failed, as it must"; \
	else echo "test-eco3-rs-reset: not caught:$$missed"; exit 1; fi

# ---------------------------------------------------------------------------
# Bench copies of the mended layouts
# ---------------------------------------------------------------------------
# The frozen layouts keep their benches. Each mended copy takes its base's
# model, case generator and benches, the part's as they are and revision B's
# and C's with ECO 2's patch, and eco/eco3_tests.patch on top. The mended
# layouts' reset sweep is reset_tb.sv in these copies.
ECO3_TEST_PATCH    = eco/eco3_tests.patch
ECO3_BENCH_COPIES  = part revb revc
ECO3_part_BENCH_PATCHES = $(ECO3_TEST_PATCH)
ECO3_revb_BENCH_PATCHES = $(ECO2_TEST_PATCH) $(ECO3_TEST_PATCH)
ECO3_revc_BENCH_PATCHES = $(ECO2_TEST_PATCH) $(ECO3_TEST_PATCH)

$(foreach copy,$(ECO3_BENCH_COPIES),$(eval ECO3_$(copy)_BENCH_DIR = $(ECO3_DIR)/$(copy)/bench))
$(foreach copy,$(ECO3_BENCH_COPIES),$(eval ECO3_$(copy)_BENCH_COPY = \
    $(addprefix $(ECO3_$(copy)_BENCH_DIR)/,tests/gen_cases.py $(MODEL_SOURCES) $(BENCH_SOURCES))))
$(foreach copy,$(ECO3_BENCH_COPIES),$(eval ECO3_$(copy)_RESETS_BENCH = $(ECO3_$(copy)_BENCH_DIR)/tb/reset_tb.sv))

.PHONY: eco3-bench-sources eco3-benches

eco3-bench-sources: $(foreach copy,$(ECO3_BENCH_COPIES),$(ECO3_$(copy)_BENCH_COPY))

# $(call eco3_bench_copy_rule,COPY) makes the bench copy of build/eco3/COPY
define eco3_bench_copy_rule
$$(ECO3_$(1)_BENCH_COPY) &: $$(CASE_SOURCES) $$(BENCH_SOURCES) $$(ECO3_$(1)_BENCH_PATCHES)
	@rm -rf $$(ECO3_$(1)_BENCH_DIR) && mkdir -p $$(ECO3_$(1)_BENCH_DIR)/model $$(ECO3_$(1)_BENCH_DIR)/tests $$(ECO3_$(1)_BENCH_DIR)/tb
	cp $$(MODEL_SOURCES) $$(ECO3_$(1)_BENCH_DIR)/model/
	cp tests/gen_cases.py $$(ECO3_$(1)_BENCH_DIR)/tests/
	cp $$(BENCH_SOURCES) $$(ECO3_$(1)_BENCH_DIR)/tb/
	for patch in $$(ECO3_$(1)_BENCH_PATCHES); do \
	    patch --no-backup-if-mismatch -p1 -d $$(ECO3_$(1)_BENCH_DIR) < $$$$patch || exit 1; \
	done
endef

$(foreach copy,$(ECO3_BENCH_COPIES),$(eval $(call eco3_bench_copy_rule,$(copy))))

# ---------------------------------------------------------------------------
# Benches on the mended copies
# ---------------------------------------------------------------------------
# Each mended copy runs the main bench's cases of its base's design file and
# the chain bench, with the base's cases: the part's own in tests/cases and
# those of ECO 2 and revision C, whose versions the mended copies keep.
# Revision C's copy also runs the reset sweep. The target fails when any run
# does, or when a design file lists no case.
ECO3_BENCH_RUN_DIR = $(ECO3_BENCH_DIR)/runs
ECO3_part_TESTS    = $(call design_tests,eco/design.json)
ECO3_revb_TESTS    = $(ECO2_TESTS)
ECO3_revc_TESTS    = $(REVC_TESTS)
ECO3_part_CASE_DIR = tests/cases
ECO3_revb_CASE_DIR = $(ECO2_CASE_DIR)
ECO3_revc_CASE_DIR = $(REVC_CASE_DIR)
ECO3_part_CASES    = $(patsubst %,$(ECO3_part_CASE_DIR)/%.txt,$(ECO3_part_TESTS))
ECO3_revb_CASES    = $(ECO2_CASES)
ECO3_revc_CASES    = $(REVC_CASES)
ECO3_RESETS_DIR    = $(ECO3_BENCH_RUN_DIR)/revc_resets

# The builds take at most four threads.
eco3-benches: override THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# $(call eco3_bench_runs,COPY) runs one copy's benches and adds its failures
# to total and all.
define eco3_bench_runs
test -n "$(strip $(ECO3_$(1)_TESTS))" || { echo "eco3-benches: no case listed for $(1)"; exit 1; }; \
$(call bench_runs,$(ECO3_BENCH_RUN_DIR)/$(1),$(ECO3_$(1)_BENCH_DIR)/tb,$(ECO3_DIR)/$(1)/rtl,$(ECO3_$(1)_CASE_DIR),$(ECO3_$(1)_TESTS)); \
echo "eco3-benches $(1): $$failed of $(words $(ECO3_$(1)_TESTS) chain) runs failed$$failures"; \
runs=$$((runs + $(words $(ECO3_$(1)_TESTS) chain))); total=$$((total + failed)); \
for run in $$failures; do all="$$all $(1)/$$run"; done
endef

eco3-benches: $(foreach copy,$(ECO3_BENCH_COPIES),$(ECO3_$(copy)_BENCH_COPY) $(ECO3_$(copy)_RTL_FILES) $(ECO3_$(copy)_CASES)) \
              $(BENCH_MODELS)
	@runs=0; total=0; all=""; \
	$(call eco3_bench_runs,part); \
	$(call eco3_bench_runs,revb); \
	$(call eco3_bench_runs,revc); \
	mkdir -p $(ECO3_RESETS_DIR); \
	$(call sim_list,$(ECO3_RESETS_DIR)/rtl.f,$(BENCH_MODELS) $(ECO3_revc_RTL_FILES) $(ECO3_revc_RESETS_BENCH) +period_ns=$(BENCH_PERIOD_NS)); \
	$(call sim_gates,reset_tb,$(ECO3_RESETS_DIR)/rtl.f) > $(ECO3_RESETS_DIR)/rtl.log 2>&1; status=$$?; \
	grep -E "^NOTE" $(ECO3_RESETS_DIR)/rtl.log; runs=$$((runs + 1)); \
	line=$$(grep -E "^RESETS (PASS|FAIL)" $(ECO3_RESETS_DIR)/rtl.log | tail -n 1); \
	echo "eco3-benches revc resets: $${line:-no verdict line} (exit $$status, $(ECO3_RESETS_DIR)/rtl.log)"; \
	if [ $$status -ne 0 ] || [ "$$line" != "RESETS PASS" ]; then \
	    grep -E "^ERROR" $(ECO3_RESETS_DIR)/rtl.log | head -n 20; total=$$((total + 1)); all="$$all revc/resets"; \
	fi; \
	echo "eco3-benches: $$total of $$runs runs failed$$all"; test $$total -eq 0
