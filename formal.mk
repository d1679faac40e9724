# ---------------------------------------------------------------------------
# formal.mk : detector reset proof and table window checks
# ---------------------------------------------------------------------------
FORMAL_DIR    ?= $(CHECKS_ROOT)/formal
WINDOW_DIR    ?= $(CHECKS_ROOT)/window
SBY           ?= sby

# The induction closes at depth 7 and is undecided at 5, so 8 leaves a cycle
# of margin.
PROOF_DEPTH    = 8
PROOF_TIMEOUT  = 900

.PHONY: mutant-proof test-mutant-proof window-checks test-window-checks

# ---------------------------------------------------------------------------
# Lost reset in the detector's moving sums
# ---------------------------------------------------------------------------
# A job names a stage, a lane and the cycles after release for which TA_ON
# keeps its reset value. The lane's reset write goes to the lane two away,
# where the mutant's inverted address bit sends it.
PROOF_lane0       = window_2 0 128
PROOF_lane1       = window_2 1 128
PROOF_lane2       = window_2 2 128
PROOF_lane3       = window_2 3 128
PROOF_first_stage = window_1 1 128
PROOF_early_write = window_2 1 1

PROOF_LANES    = lane0 lane1 lane2 lane3
PROOF_OBSERVED = first_stage early_write

# Each job leaves its verdict word, exit code and seconds in JOB.verdict.
# An undecided or timed-out proof and a crash give a word other than PASS.
proof-%: rtl/nlc_ta.sv formal/nlc_ta_reset_proof.sv
	@test -n "$(PROOF_$*)" || { echo "no proof job $*"; exit 1; }
	@mkdir -p $(FORMAL_DIR)/mutants && rm -rf $(FORMAL_DIR)/$* $(FORMAL_DIR)/$*.verdict
	@set -- $(PROOF_$*); stage=$$1; lane=$$2; hold=$$3; \
	mutant=$(abspath $(FORMAL_DIR))/mutants/$*.sv; job=$(FORMAL_DIR)/$*.sby; \
	sed -e 's/^module nlc_ta (/module nlc_ta_mutant (/' \
	    -e "s/$$stage\[i\] <= '0;/$$stage[i == $$lane ? $$((lane ^ 2)) : i] <= '0;/" rtl/nlc_ta.sv > $$mutant; \
	test "$$(diff rtl/nlc_ta.sv $$mutant | grep -c '^>')" = 2 || { echo "$*: the mutant did not apply"; exit 1; }; \
	printf '%s\n' '[options]' 'mode prove' 'depth $(PROOF_DEPTH)' 'timeout $(PROOF_TIMEOUT)' '' \
	    '[engines]' 'smtbmc yices' '' \
	    '[script]' "read_slang -G HOLD=$$hold --top nlc_ta_reset_proof nlc_ta.sv nlc_ta_mutant.sv nlc_ta_reset_proof.sv" \
	    'prep -top nlc_ta_reset_proof' '' \
	    '[files]' '$(CURDIR)/rtl/nlc_ta.sv' "nlc_ta_mutant.sv $$mutant" '$(CURDIR)/formal/nlc_ta_reset_proof.sv' > $$job; \
	start=$$(date +%s); \
	$(SBY) -f -d $(FORMAL_DIR)/$* $$job > $(FORMAL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*)$$/\1/p' $(FORMAL_DIR)/$*.log | tail -n 1); \
	echo "$${verdict:-ERROR} $$status $$seconds" > $(FORMAL_DIR)/$*.verdict; \
	step=$$(grep -o 'failed assertion .* step [0-9]*' $(FORMAL_DIR)/$*.log | head -n 1 | sed 's/.* step /, first difference at cycle /'); \
	echo "$*: lane $$lane of $$stage unreset, TA_ON fixed through cycle $$hold: $${verdict:-no verdict}$$step (exit $$status, $$seconds s)"

# $(call proof_tally,JOBS,WORD) counts the jobs whose verdict is not WORD,
# with the exit code that goes with it, and fails if there are any.
proof_tally = missed=0; \
    for job in $(1); do \
        read verdict status seconds < $(FORMAL_DIR)/$$job.verdict || verdict=ERROR; \
        case "$$verdict $$status" in "$(2)") ;; *) missed=$$((missed + 1)); echo "$$job: $$verdict, see $(FORMAL_DIR)/$$job.log";; esac; \
    done

# Every lane of the second moving-sum stage, from one reset with any value
# in the unreset lane. Four jobs of 65 to 80 s each with two solvers a job,
# about 2.5 minutes under make -j2.
mutant-proof: $(addprefix proof-,$(PROOF_LANES))
	@$(call proof_tally,$(PROOF_LANES),PASS 0); \
	if [ $$missed -ne 0 ]; then echo "mutant-proof: $$missed of $(words $(PROOF_LANES)) lanes not proved"; exit 1; fi; \
	echo "mutant-proof: PASS, $(words $(PROOF_LANES)) lanes proved equal to the detector"

# The first stage's lost reset, which the bench's core reset case catches,
# and the real mutant with TA_ON writable from the second cycle after
# release. Each must end with a counterexample.
test-mutant-proof: $(addprefix proof-,$(PROOF_OBSERVED))
	@$(call proof_tally,$(PROOF_OBSERVED),FAIL 2); \
	if [ $$missed -ne 0 ]; then echo "test-mutant-proof: $$missed observable variants not refuted"; exit 1; fi; \
	echo "test-mutant-proof: both observable variants failed the proof, as they must"

# ---------------------------------------------------------------------------
# Table window assertions from random start values
# ---------------------------------------------------------------------------
WINDOW_SEEDS  ?= 1 2 3 4 5 6 7 8
WINDOW_TESTS   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
WINDOW_LABELS  = u_table.window_only_when_open|u_table.window_one_at_a_time

# An RTL copy with its own version field is run on its own cases, and one
# with its own bench changes on its own bench copy
WINDOW_CASES      ?=
WINDOW_CASE_FILES ?=
WINDOW_BENCH_DIR  ?= tb

# $(call window_runs,FOLDER,TESTS) runs the bench built in FOLDER once for
# each test and seed, and counts in failed the runs that do not pass
# cleanly and in fired those that name a window assertion.
window_runs = runs=0; failed=0; fired=0; \
    for seed in $(WINDOW_SEEDS); do for test in $(2); do \
        log=$(1)/$${test\#+test=}.$$seed.log; \
        $(1)/laredo_nlc_tb $$test $(if $(WINDOW_CASES),+cases=$(WINDOW_CASES)) +period_ns=$(BENCH_PERIOD_NS) \
            $(SIM_RANDOM_START)$$seed > $$log 2>&1; status=$$?; \
        runs=$$((runs + 1)); \
        if grep -qE "$(WINDOW_LABELS)" $$log; then fired=$$((fired + 1)); fi; \
        if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" != "BENCH PASS" ]; then \
            failed=$$((failed + 1)); fi; \
    done; done

window-checks: $(WINDOW_BENCH_DIR)/laredo_nlc_tb.sv $(BENCH_FILES) $(WINDOW_CASE_FILES)
	@rm -rf $(WINDOW_DIR)/rtl && mkdir -p $(WINDOW_DIR)/rtl
	@$(call sim_bench,laredo_nlc_tb,$(WINDOW_DIR)/rtl,-I$(WINDOW_BENCH_DIR) $(WINDOW_BENCH_DIR)/laredo_nlc_tb.sv $(BENCH_FILES)) \
	    > $(WINDOW_DIR)/rtl.build.log 2>&1 || { tail -n 30 $(WINDOW_DIR)/rtl.build.log; exit 1; }
	@$(call window_runs,$(WINDOW_DIR)/rtl,$(WINDOW_TESTS)); \
	echo "window-checks: $$runs bench runs from random start values, $$failed failed, $$fired with a window assertion"; \
	test $$runs -gt 0 && test $$failed -eq 0 && test $$fired -eq 0

# The window refusal is taken out of a copy of the register bank, so that a
# window write with TABLE_EN set reaches a closed table. Every run of the
# window case must then stop on the assertion.
test-window-checks: $(WINDOW_BENCH_DIR)/laredo_nlc_tb.sv $(BENCH_FILES) $(WINDOW_CASE_FILES)
	@rm -rf $(WINDOW_DIR)/planted && mkdir -p $(WINDOW_DIR)/planted/rtl
	@cp $(RTL_FILES) $(WINDOW_DIR)/planted/rtl/
	@sed -i 's/^\(\s*\)|| (window && !win_open_sel);/\1;/' $(WINDOW_DIR)/planted/rtl/nlc_regs.sv
	@! cmp -s rtl/nlc_regs.sv $(WINDOW_DIR)/planted/rtl/nlc_regs.sv || { echo "the planted fault did not apply"; exit 1; }
	@$(call sim_bench,laredo_nlc_tb,$(WINDOW_DIR)/planted,-I$(WINDOW_BENCH_DIR) $(WINDOW_BENCH_DIR)/laredo_nlc_tb.sv \
	    $(filter-out $(RTL_FILES),$(BENCH_FILES)) $(addprefix $(WINDOW_DIR)/planted/rtl/,$(notdir $(RTL_FILES)))) \
	    > $(WINDOW_DIR)/planted.build.log 2>&1 || { tail -n 30 $(WINDOW_DIR)/planted.build.log; exit 1; }
	@$(call window_runs,$(WINDOW_DIR)/planted,+test=window); \
	caught=$$(grep -lE "u_reader_a.u_table.window_only_when_open" $(WINDOW_DIR)/planted/window.*.log | wc -l); \
	if [ $$caught -eq $$runs ] && [ $$failed -eq $$runs ]; then \
	    echo "test-window-checks: $$caught of $$runs runs with a closed-window write stopped on the assertion, as they must"; \
	else echo "test-window-checks: $$caught of $$runs runs with a closed-window write stopped on the assertion"; exit 1; fi
