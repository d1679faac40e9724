# ---------------------------------------------------------------------------
# revc_proof.mk : proofs and benches of revision C's clock gates
# ---------------------------------------------------------------------------
# The gates are proved and run on ECO 2's RTL copy with revision C's gate
# patch alone, because the rings of the other patches change register states
# and have proofs of their own.
REVC_GATES_DIR       = build/revc_rtl
REVC_GATES_RTL_DIR   = $(REVC_GATES_DIR)/rtl
REVC_GATES_PATCH     = revc/revision.patch
REVC_GATES_RTL_FILES = $(addprefix $(REVC_GATES_RTL_DIR)/,$(notdir $(ECO2_RTL_FILES)))

.PHONY: revc-gates-rtl

# ---------------------------------------------------------------------------
# Patched RTL copy
# ---------------------------------------------------------------------------
revc-gates-rtl: $(REVC_GATES_RTL_FILES)

$(REVC_GATES_RTL_FILES) &: $(ECO2_RTL_FILES) $(REVC_GATES_PATCH)
	@rm -rf $(REVC_GATES_RTL_DIR) && mkdir -p $(REVC_GATES_RTL_DIR)
	cp $(ECO2_RTL_FILES) $(REVC_GATES_RTL_DIR)/
	patch --no-backup-if-mismatch -p2 -d $(REVC_GATES_RTL_DIR) < $(REVC_GATES_PATCH)

# ---------------------------------------------------------------------------
# Synthesis of the copy
# ---------------------------------------------------------------------------
REVC_GATES_SYNTH_DIR     = $(REVC_GATES_DIR)/synth
REVC_GATES_SYNTH_NETLIST = $(REVC_GATES_SYNTH_DIR)/$(DESIGN).v

.PHONY: revc-gates-synth
revc-gates-synth: $(REVC_GATES_SYNTH_NETLIST)

$(REVC_GATES_SYNTH_NETLIST): BUILD = $(REVC_GATES_DIR)
$(REVC_GATES_SYNTH_NETLIST): $(REVC_GATES_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	$(call synthesize_copy,revc_gates_synth,$(REVC_GATES_SYNTH_DIR),$(REVC_GATES_RTL_FILES))

# ---------------------------------------------------------------------------
# Proofs against ECO 2's RTL and against the copy itself
# ---------------------------------------------------------------------------
# The golden is ECO 2's copy with revision C's version cells, so that the
# version field is set aside. The rule shows that those cells differ in
# their VERSION alone.
REVC_GOLDEN_DIR   = $(REVC_GATES_DIR)/golden
REVC_GOLDEN_FILES = $(addprefix $(REVC_GOLDEN_DIR)/,$(notdir $(ECO2_RTL_FILES)))

$(REVC_GOLDEN_FILES) &: $(ECO2_RTL_FILES) $(REVC_GATES_RTL_DIR)/nlc_revision.sv
	@rm -rf $(REVC_GOLDEN_DIR) && mkdir -p $(REVC_GOLDEN_DIR)
	@cp $(ECO2_RTL_FILES) $(REVC_GOLDEN_DIR)/
	@cp $(REVC_GATES_RTL_DIR)/nlc_revision.sv $(REVC_GOLDEN_DIR)/
	@diff $(ECO2_RTL_DIR)/nlc_revision.sv $(REVC_GOLDEN_DIR)/nlc_revision.sv > $(REVC_GOLDEN_DIR)/version.diff; \
	test $$? -eq 1 && cat $(REVC_GOLDEN_DIR)/version.diff
	@test "$$(grep -c '^[<>]' $(REVC_GOLDEN_DIR)/version.diff)" = 2 && test "$$(grep -c "VERSION = 8'h" $(REVC_GOLDEN_DIR)/version.diff)" = 2 \
	    || { echo "revc golden: nlc_revision.sv differs from ECO 2's in more than the VERSION line"; rm -f $@; exit 1; }

.PHONY: revc-rtl-proof
revc-rtl-proof: BUILD = $(REVC_GATES_DIR)
revc-rtl-proof: THREADS = 4
revc-rtl-proof: $(REVC_GATES_SYNTH_NETLIST) $(REVC_GOLDEN_FILES) scripts/netlist_drop_ports.py
	$(call equivalence_proof,revc_gates_vs_eco2,$(REVC_GATES_DIR)/proof_eco2,$(REVC_GATES_SYNTH_NETLIST),$(REVC_GOLDEN_FILES),$(REVC_GATES_SYNTH_DIR)/stages)
	$(call equivalence_proof,revc_gates_vs_own,$(REVC_GATES_DIR)/proof_own,$(REVC_GATES_SYNTH_NETLIST),$(REVC_GATES_RTL_FILES),$(REVC_GATES_SYNTH_DIR)/stages)

# A copy whose carry gate has lost the term of out_valid, so that the valid
# output never rises, must be refused against ECO 2's RTL.
REVC_GATES_BAD_DIR   = $(REVC_GATES_DIR)/proof_bad
REVC_GATES_BAD_FILES = $(addprefix $(REVC_GATES_BAD_DIR)/rtl/,$(notdir $(REVC_GATES_RTL_FILES)))

.PHONY: test-revc-rtl-proof
test-revc-rtl-proof: BUILD = $(REVC_GATES_DIR)
test-revc-rtl-proof: THREADS = 4
test-revc-rtl-proof: $(REVC_GATES_RTL_FILES) $(REVC_GOLDEN_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) scripts/netlist_drop_ports.py
	@rm -rf $(REVC_GATES_BAD_DIR) && mkdir -p $(REVC_GATES_BAD_DIR)/rtl
	@cp $(REVC_GATES_RTL_FILES) $(REVC_GATES_BAD_DIR)/rtl/
	@sed -i 's/ | (valid_carry\[10\] ^ out_valid);$$/;/' $(REVC_GATES_BAD_DIR)/rtl/nlc_reader.sv
	@! diff $(REVC_GATES_RTL_DIR)/nlc_reader.sv $(REVC_GATES_BAD_DIR)/rtl/nlc_reader.sv || { echo "test-revc-rtl-proof: the planted change did not apply"; exit 1; }
	$(call synthesize_copy,revc_gates_bad_synth,$(REVC_GATES_BAD_DIR)/synth,$(REVC_GATES_BAD_FILES))
	$(call equivalence_refused,revc_gates_bad_vs_eco2,$(REVC_GATES_BAD_DIR)/proof,$(REVC_GATES_BAD_DIR)/synth/$(DESIGN).v,$(REVC_GOLDEN_FILES),$(REVC_GATES_BAD_DIR)/synth/stages)

# ---------------------------------------------------------------------------
# Mutant of the pulse gate without the reset
# ---------------------------------------------------------------------------
# The reset term of the pulse gate matters only where the pulses equal their
# next values and are not 0, which needs EXECUTE in two cycles in a row. The
# register bank with that term dropped is proved equal to the copy's at its
# ports from a reset of two cycles, the shortest that the synchroniser
# gives. From a single reset cycle after power-up the pulses can hold, and
# the proof must find that.
REVC_PULSE_DIR    = $(REVC_GATES_DIR)/pulse_mutant
REVC_PULSE_RTL    = $(addprefix $(REVC_GATES_RTL_DIR)/,nlc_icg.sv nlc_sync.sv nlc_revision.sv)
REVC_PULSE_ENABLE = .enable      (rst || |(pulse_next ^ {fill_restart, coef_write_a, coef_write_b,

.PHONY: revc-mutant-proof test-revc-mutant-proof

revc-mutant-proof test-revc-mutant-proof: UNIT_PROOF_TOP        = nlc_regs
revc-mutant-proof test-revc-mutant-proof: UNIT_PROOF_PARAMETERS = W=13
revc-mutant-proof test-revc-mutant-proof: UNIT_PROOF_CLOCK      = clk
revc-mutant-proof test-revc-mutant-proof: UNIT_PROOF_RESET      = rst=1
revc-mutant-proof test-revc-mutant-proof: UNIT_PROOF_CONSTANTS  = scan_en=0
revc-mutant-proof:                        UNIT_PROOF_CYCLES     = 2
test-revc-mutant-proof:                   UNIT_PROOF_CYCLES     = 1

$(REVC_PULSE_DIR)/nlc_regs.sv: $(REVC_GATES_RTL_DIR)/nlc_regs.sv
	@mkdir -p $(@D)
	sed 's/^\(\s*\)$(REVC_PULSE_ENABLE)$$/\1.enable      (|(pulse_next ^ {fill_restart, coef_write_a, coef_write_b,/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "$@: the mutant did not apply"; rm -f $@; exit 1; }

revc-mutant-proof: $(REVC_PULSE_DIR)/nlc_regs.sv $(REVC_GATES_RTL_FILES)
	$(call unit_reset_proof,$(REVC_PULSE_DIR)/reset_2,$(REVC_GATES_RTL_DIR)/nlc_regs.sv $(REVC_PULSE_RTL),$(REVC_PULSE_DIR)/nlc_regs.sv $(REVC_PULSE_RTL))

test-revc-mutant-proof: $(REVC_PULSE_DIR)/nlc_regs.sv $(REVC_GATES_RTL_FILES)
	$(call unit_reset_refused,$(REVC_PULSE_DIR)/reset_1,$(REVC_GATES_RTL_DIR)/nlc_regs.sv $(REVC_PULSE_RTL),$(REVC_PULSE_DIR)/nlc_regs.sv $(REVC_PULSE_RTL))

# ---------------------------------------------------------------------------
# Locked benches on the copy
# ---------------------------------------------------------------------------
# ECO 2's bench copy runs every case of ECO 2's design file on cases made
# from this copy, which read version 0x05, then the chain. The reset sweep,
# the latency bench and the four-state check run on the copy as on the
# part's RTL, and the four-state check also on the copy's synthesis.
REVC_GATES_CASE_DIR  = $(REVC_GATES_DIR)/cases
REVC_GATES_CASES     = $(patsubst %,$(REVC_GATES_CASE_DIR)/%.txt,$(ECO2_TESTS))
REVC_GATES_BENCH_DIR = $(REVC_GATES_DIR)/benches
REVC_GATES_CHECKS    = RTL_FILES="$(REVC_GATES_RTL_FILES)" CHECKS_ROOT=$(REVC_GATES_DIR)/checks

.PHONY: revc-gates-bench revc-gates-checks

$(REVC_GATES_CASES) &: $(ECO2_BENCH_COPY) $(REVC_GATES_RTL_FILES)
	@rm -rf $(REVC_GATES_CASE_DIR)
	$(PYTHON) $(ECO2_BENCH_DIR)/tests/gen_cases.py --rtl $(REVC_GATES_RTL_DIR) --out $(REVC_GATES_CASE_DIR)

revc-gates-bench: $(REVC_GATES_CASES) $(ECO2_BENCH_COPY) $(BENCH_MODELS)
	@$(call bench_runs,$(REVC_GATES_BENCH_DIR)/gates,$(ECO2_BENCH_DIR)/tb,$(REVC_GATES_RTL_DIR),$(REVC_GATES_CASE_DIR),$(ECO2_TESTS)); \
	echo "revc-gates-bench: $$failed of $(words $(ECO2_TESTS) chain) runs failed$$failures"; test $$failed -eq 0

revc-gates-checks: $(REVC_GATES_RTL_FILES) $(REVC_GATES_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory $(REVC_GATES_CHECKS) XCHECK_NETLIST=$(REVC_GATES_SYNTH_NETLIST) \
	    resets latency xcheck-rtl xcheck-netlist test-xcheck

# The decode registers' gate held closed must fail the cases that access
# registers.
REVC_GATES_FAULT_DIR  = $(REVC_GATES_BENCH_DIR)/gate_stuck_off
REVC_GATES_FAULT_RUNS = workload window status chain

.PHONY: test-revc-gates-bench
test-revc-gates-bench: $(REVC_GATES_CASES) $(ECO2_BENCH_COPY) $(BENCH_MODELS) tests/faults/revc_gate_stuck_off.patch
	@rm -rf $(REVC_GATES_FAULT_DIR).rtl && cp -r $(REVC_GATES_RTL_DIR) $(REVC_GATES_FAULT_DIR).rtl
	@patch --no-backup-if-mismatch -p2 -d $(REVC_GATES_FAULT_DIR).rtl < tests/faults/revc_gate_stuck_off.patch
	@$(call bench_runs,$(REVC_GATES_FAULT_DIR),$(ECO2_BENCH_DIR)/tb,$(REVC_GATES_FAULT_DIR).rtl,$(REVC_GATES_CASE_DIR),$(ECO2_TESTS)); \
	missing=""; \
	for run in $(REVC_GATES_FAULT_RUNS); do \
	    case " $$failures " in *" $$run "*) grep -m 2 "^ERROR" $(REVC_GATES_FAULT_DIR)/$$run.log;; *) missing="$$missing $$run";; esac; \
	done; \
	if [ -z "$$missing" ]; then echo "test-revc-gates-bench: the closed decode gate failed$$failures, as it must"; \
	else echo "test-revc-gates-bench: the closed decode gate was not caught by$$missing (failed:$${failures:- none})"; exit 1; fi

# ---------------------------------------------------------------------------
# Fill restart bench
# ---------------------------------------------------------------------------
# The locked cases write the latency only before an idle gap longer than the
# refill, so a fill gate that misses the restart of a full count passes
# them. This bench probes the baseline inside the refill after a write in
# traffic, and a copy whose fill gate has lost its restart term must fail.
REVC_GATES_TB_DIR = $(REVC_GATES_DIR)/gates_tb

.PHONY: revc-gates-tb test-revc-gates-tb

# $(call gates_tb_run,NAME,RTL) builds and runs the bench on the RTL folder,
# and leaves the run's exit code in status and its verdict in verdict.
define gates_tb_run
rm -rf $(REVC_GATES_TB_DIR)/$(1) && mkdir -p $(REVC_GATES_TB_DIR)/$(1); \
$(call sim_bench,revc_gates_tb,$(REVC_GATES_TB_DIR)/$(1)/obj,-Itb tb/revc_gates_tb.sv $(2)/*.sv $(BENCH_MODELS)) \
    > $(REVC_GATES_TB_DIR)/$(1)/build.log 2>&1 || { tail -n 30 $(REVC_GATES_TB_DIR)/$(1)/build.log; exit 1; }; \
$(REVC_GATES_TB_DIR)/$(1)/obj/revc_gates_tb +test=fill_restart +period_ns=$(BENCH_PERIOD_NS) > $(REVC_GATES_TB_DIR)/$(1)/run.log 2>&1; \
status=$$?; verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(REVC_GATES_TB_DIR)/$(1)/run.log | tail -n 1); \
grep -E "^(NOTE|ERROR)" $(REVC_GATES_TB_DIR)/$(1)/run.log; \
echo "$(1): $${verdict:-no verdict} (exit $$status, $(REVC_GATES_TB_DIR)/$(1)/run.log)"
endef

revc-gates-tb: tb/revc_gates_tb.sv tb/nlc_bench_common.svh $(REVC_GATES_RTL_FILES) $(BENCH_MODELS)
	@$(call gates_tb_run,gates,$(REVC_GATES_RTL_DIR)); \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS" && ! grep -qE "^BENCH FAIL|^%Error" $(REVC_GATES_TB_DIR)/gates/run.log

test-revc-gates-tb: tb/revc_gates_tb.sv tb/nlc_bench_common.svh $(REVC_GATES_RTL_FILES) $(BENCH_MODELS)
	@rm -rf $(REVC_GATES_TB_DIR)/no_restart.rtl && cp -r $(REVC_GATES_RTL_DIR) $(REVC_GATES_TB_DIR)/no_restart.rtl
	@sed -i 's/^\(\s*\.enable\s*\)(rst || restart || (write_valid \&\& !fill_count\[6\])),/\1(rst || (write_valid \&\& !fill_count[6])),/' \
	    $(REVC_GATES_TB_DIR)/no_restart.rtl/nlc_delay.sv
	@! cmp -s $(REVC_GATES_RTL_DIR)/nlc_delay.sv $(REVC_GATES_TB_DIR)/no_restart.rtl/nlc_delay.sv \
	    || { echo "test-revc-gates-tb: the planted change did not apply"; exit 1; }
	@$(call gates_tb_run,no_restart,$(REVC_GATES_TB_DIR)/no_restart.rtl); \
	if [ "$$verdict" = "BENCH FAIL" ] && grep -q "so the fill did not restart" $(REVC_GATES_TB_DIR)/no_restart/run.log; then \
	    echo "test-revc-gates-tb: a fill gate without the restart failed, as it must"; \
	else echo "test-revc-gates-tb: a fill gate without the restart was not caught"; exit 1; fi
