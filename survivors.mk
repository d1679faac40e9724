# ---------------------------------------------------------------------------
# survivors.mk : proofs of the pair's three surviving mutants
# ---------------------------------------------------------------------------
SURVIVOR_DIR     ?= $(CHECKS_ROOT)/survivors
YOSYS            ?= yosys
SURVIVOR_RTL_DIR  = $(ECO3_DIR)/revc/rtl
SURVIVOR_TIMEOUT  = 1800

# The top's SAMPLE_W, which the readers take as W
SURVIVOR_W        = 13

.PHONY: survivor-proofs test-survivor-proofs

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
# Each unit names the module that holds the mutant, the proof's top, the RTL
# copy's files and the models. The reader's detector, asymmetry corrector,
# pattern unit and table register files are cut out, and the delay line's
# register file is modelled, since its words hold the mutant's difference.
SURVIVOR_MODULE_baseline  = nlc_baseline
SURVIVOR_TOP_baseline     = nlc_baseline_table_proof
SURVIVOR_RTL_baseline     = nlc_icg.sv nlc_baseline.sv
SURVIVOR_MODELS_baseline  = macros/ICGx2_ASAP7_75t_L.sv

SURVIVOR_MODULE_asym      = nlc_asym
SURVIVOR_TOP_asym         = nlc_asym_partial_proof
SURVIVOR_RTL_asym         = nlc_icg.sv nlc_asym.sv
SURVIVOR_MODELS_asym      = macros/ICGx2_ASAP7_75t_L.sv

SURVIVOR_MODULE_reader    = nlc_reader
SURVIVOR_TOP_reader       = nlc_reader_index_proof
SURVIVOR_RTL_reader       = nlc_icg.sv nlc_baseline.sv nlc_table.sv nlc_delay.sv nlc_rf128x64.sv nlc_rf64x64.sv \
                            nlc_reader.sv
SURVIVOR_MODELS_reader    = macros/ICGx2_ASAP7_75t_L.sv macros/fakeregfile_64x64.sv formal/nlc_reader_cuts.sv

# The mutant copy's cut units are removed, and its nets from them are driven
# by the reference copy's, whose cut outputs become free values.
SURVIVOR_CUT_NETS         = flags3 ta_state y5 coef u_baseline.z look_index u_table.look_data_lo \
                            u_table.look_data_hi u_table.adapt_data_lo u_table.adapt_data_hi
SURVIVOR_CUT_CELLS        = u_ta u_asym u_pattern u_table.u_look_lo.u_mem u_table.u_look_hi.u_mem \
                            u_table.u_adapt_lo.u_mem u_table.u_adapt_hi.u_mem
SURVIVOR_SCRIPT_reader    = "delete $(foreach cell,$(SURVIVOR_CUT_CELLS),$(SURVIVOR_TOP_reader)/u_mutant.$(cell))" \
                            $(foreach net,$(SURVIVOR_CUT_NETS),"connect -set u_mutant.$(net) u_reference.$(net)") \
                            "cutpoint -blackbox" "opt_clean" "check -assert"

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------
# A job names its unit, the edit that makes the mutant from the RTL copy's
# module, the mode and depth, and parameters of the proof's top. The first
# three are the drawn mutants.
#
# The drawn index mutant sends the reset write of entry 10 to address 2,
# outside the array, where the write is lost. The copy leaves that write
# out instead. Written as a write to address 2, the same change to the flag
# pipeline, which out_erase shows, was not refuted by the proof, so that
# form is not read as the drawn mutant acts.
SURVIVOR_table_reset_UNIT         = baseline
SURVIVOR_table_reset_EDIT         = s/^\(\s*\)table_2 <= 1'b0;$$/\1table_2 <= 1'b1;/
SURVIVOR_table_reset_MODE         = bmc
SURVIVOR_table_reset_DEPTH        = 7

SURVIVOR_index_reset_UNIT         = reader
SURVIVOR_index_reset_EDIT         = s/^\(\s*\)index_carry\[s\] <= '0;$$/\1if (s != 10) index_carry[s] <= '0;/
SURVIVOR_index_reset_MODE         = bmc
SURVIVOR_index_reset_DEPTH        = 74

SURVIVOR_partial_reset_UNIT       = asym
SURVIVOR_partial_reset_EDIT       = s/^\(\s*\)partial_lo\[i\] <= '0;$$/\1partial_lo[i] <= i == 0 ? partial_lo_next[i] : '0;/
SURVIVOR_partial_reset_MODE       = prove
SURVIVOR_partial_reset_DEPTH      = 2

# upd_delta's gate without table_2, so that the loop's steps never reach it
SURVIVOR_delta_closed_UNIT        = baseline
SURVIVOR_delta_closed_EDIT        = s/^\(\s*\)\.enable      (rst | table_2),$$/\1.enable      (rst),/
SURVIVOR_delta_closed_MODE        = bmc
SURVIVOR_delta_closed_DEPTH       = 12

# Entry 10 of the flag pipeline kept through the reset, as the drawn
# mutant keeps entry 10 of the index pipeline
SURVIVOR_flags_reset_UNIT         = reader
SURVIVOR_flags_reset_EDIT         = s/^\(\s*\)flags_carry\[s\] <= '0;$$/\1if (s != 10) flags_carry[s] <= '0;/
SURVIVOR_flags_reset_MODE         = bmc
SURVIVOR_flags_reset_DEPTH        = 8

# The drawn partial-sum mutant after a reset of one cycle, with the outputs
# alone checked
SURVIVOR_partial_short_UNIT       = asym
SURVIVOR_partial_short_EDIT       = $(SURVIVOR_partial_reset_EDIT)
SURVIVOR_partial_short_MODE       = bmc
SURVIVOR_partial_short_DEPTH      = 6
SURVIVOR_partial_short_PARAMETERS = RESET_MIN=1 STRENGTHEN=0

# The drawn index mutant with every register compared 10 cycles after the
# reset, while the delay line still holds its entry
SURVIVOR_index_early_UNIT         = reader
SURVIVOR_index_early_EDIT         = $(SURVIVOR_index_reset_EDIT)
SURVIVOR_index_early_MODE         = bmc
SURVIVOR_index_early_DEPTH        = 16
SURVIVOR_index_early_PARAMETERS   = SETTLE=10

# index11 loaded from entry 9 in place of entry 10, which changes the reader
# outside the reset and must fail the check of the copies there
SURVIVOR_index_shift_UNIT         = reader
SURVIVOR_index_shift_EDIT         = s/^\(\s*\)index11 <= index_carry\[10\];$$/\1index11 <= index_carry[9];/

SURVIVOR_PROOFS          = table_reset index_reset partial_reset
SURVIVOR_REFUTED         = delta_closed flags_reset index_early partial_short
SURVIVOR_STEADY          = table_reset index_reset
SURVIVOR_STEADY_REFUTED  = delta_closed index_shift

# ---------------------------------------------------------------------------
# One job
# ---------------------------------------------------------------------------
# The window proofs run on ABC's bounded check, because the SMT solver took
# over a minute a cycle beyond cycle 20 of the reader's 74. Their
# counterexamples are not turned back into traces (aigsmt none), since that
# step fails on the cut points, so a refuted window job names no cycle.
SURVIVOR_ENGINE_bmc   = abc bmc3
SURVIVOR_ENGINE_prove = smtbmc yices
SURVIVOR_OPTIONS_bmc  = 'aigsmt none'

# The clock gates become enables of the ungated clock. A gate behind another
# gate (the asymmetry corrector's lane copies) is taken in a second pass,
# with its enable first turned into a multiplexer, because a second pass
# over a flip-flop that already has an enable drops the inner gate. A latch
# left over, or a clock other than clk, stops the job.

SURVIVOR_FRONT = "prep -top $$top" "flatten" "formalff -declockgate" "dffunmap" "formalff -declockgate" \
                 "opt_expr -mux_undef" "opt_clean" "select -assert-none t:\$$dlatch" \
                 "select -assert-none t:\$$dff* t:\$$sdff* t:\$$adff* t:\$$mem_v2 %u %u %u %x:+[CLK,RD_CLK,WR_CLK] w:* %i w:clk %d"

# $(call survivor_mutant,JOB,FILE) writes the job's mutant of its unit's
# module to FILE, renamed with _mutant, and stops unless the edit changed
# exactly one line.
survivor_mutant = source=$(SURVIVOR_RTL_DIR)/$(SURVIVOR_MODULE_$(SURVIVOR_$(1)_UNIT)).sv; \
    sed -e "s/^module $(SURVIVOR_MODULE_$(SURVIVOR_$(1)_UNIT)) \#(/module $(SURVIVOR_MODULE_$(SURVIVOR_$(1)_UNIT))_mutant \#(/" \
        -e "$(SURVIVOR_$(1)_EDIT)" $$source > $(2); \
    test "$$(diff $$source $(2) | grep -c '^>')" = 2 || { echo "$(1): the mutant did not apply"; exit 1; }; \
    diff $$source $(2) | sed -n 's/^[<>] *//p' | tail -n 2 > $(SURVIVOR_DIR)/$(1).diff

# Each job leaves its verdict word, exit code and seconds in JOB.verdict.
# An undecided or timed-out proof and a crash give a word other than PASS.
# So does a register of the reference copy that the proof's top does not
# compare, since the argument from the settled state needs every one.
survivor-%: $(ECO3_revc_RTL_FILES) formal/nlc_baseline_table_proof.sv formal/nlc_asym_partial_proof.sv \
            formal/nlc_reader_index_proof.sv formal/nlc_reader_cuts.sv
	@test -n "$(SURVIVOR_$*_UNIT)" || { echo "no survivor job $*"; exit 1; }
	@mkdir -p $(SURVIVOR_DIR)/mutants && rm -rf $(SURVIVOR_DIR)/$* $(SURVIVOR_DIR)/$*.verdict
	@unit=$(SURVIVOR_$*_UNIT); module=$(SURVIVOR_MODULE_$(SURVIVOR_$*_UNIT)); top=$(SURVIVOR_TOP_$(SURVIVOR_$*_UNIT)); \
	mutant=$(abspath $(SURVIVOR_DIR))/mutants/$*.sv; job=$(SURVIVOR_DIR)/$*.sby; \
	$(call survivor_mutant,$*,$$mutant); \
	files="$(addprefix $(CURDIR)/,$(SURVIVOR_MODELS_$(SURVIVOR_$*_UNIT))) \
	    $(addprefix $(abspath $(SURVIVOR_RTL_DIR))/,$(SURVIVOR_RTL_$(SURVIVOR_$*_UNIT))) $(CURDIR)/formal/$$top.sv"; \
	names="$$(for file in $$files; do basename $$file; done | tr '\n' ' ')"; \
	printf '%s\n' '[options]' 'mode $(SURVIVOR_$*_MODE)' 'depth $(SURVIVOR_$*_DEPTH)' 'timeout $(SURVIVOR_TIMEOUT)' \
	    $(SURVIVOR_OPTIONS_$(SURVIVOR_$*_MODE)) '' \
	    '[engines]' '$(SURVIVOR_ENGINE_$(SURVIVOR_$*_MODE))' '' \
	    '[script]' "read_slang -G W=$(SURVIVOR_W) $(addprefix -G ,$(SURVIVOR_$*_PARAMETERS)) --top $$top $$names $${module}_mutant.sv" \
	    $(SURVIVOR_FRONT) $(SURVIVOR_SCRIPT_$(SURVIVOR_$*_UNIT)) '' \
	    '[files]' $$files "$${module}_mutant.sv $$mutant" > $$job; \
	start=$$(date +%s); \
	$(SBY) -f -d $(SURVIVOR_DIR)/$* $$job > $(SURVIVOR_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*)$$/\1/p' $(SURVIVOR_DIR)/$*.log | tail -n 1); \
	unlisted=$$(awk '$$1 == "cell" && $$2 ~ /^\$$(dff|dffe|sdff|sdffe|sdffce|adff|ff|mem_v2)$$/ && $$3 ~ /u_reference\./ \
	        { name = $$3; sub(/.*u_reference\./, "", name); sub(/\[.*/, "", name); print name }' \
	        $(SURVIVOR_DIR)/$*/model/design.il 2> /dev/null | sort -u | while read name; do \
	    grep -qE "u_reference\.$$(echo $$name | sed 's/\./\\./g')([^a-z_0-9]|$$)" formal/$$top.sv || echo $$name; \
	done | paste -sd' ' -); \
	if [ -n "$$unlisted" ]; then echo "$*: registers missing from the proof's state: $$unlisted"; verdict=UNLISTED; fi; \
	echo "$${verdict:-ERROR} $$status $$seconds" > $(SURVIVOR_DIR)/$*.verdict; \
	failed=$$(sed -n 's/.*failed assertion [^ ]*\.\([a-z_0-9]*\) at .* step \([0-9]*\)$$/\1 at cycle \2/p' $(SURVIVOR_DIR)/$*.log \
	    | sort -u -t' ' -k4n | head -n 3 | paste -sd, -); \
	echo "$*: $$module with '$$(tail -n 1 $(SURVIVOR_DIR)/$*.diff)': $${verdict:-no verdict}$${failed:+, failed }$$failed (exit $$status, $$seconds s)"

# ---------------------------------------------------------------------------
# Copies outside the reset
# ---------------------------------------------------------------------------
# The window proofs end with every register equal, and their argument needs
# the two copies to be one machine while the reset is low. The equivalence
# check of Yosys shows that with the reset tied low, register by register.
# The reader's cut units and register files stand as inputs common to both
# copies, with their pins as outputs, since their code is not mutated.
SURVIVOR_STEADY_CUT_reader = "delete $(addprefix c:,$(SURVIVOR_CUT_CELLS) u_delay.u_mem.u_mem.memory) \
                                 c:\$$driver\$$u_delay.u_mem.u_mem.rdata_out" \
                             "expose w:u_delay.u_mem.u_mem.waddr_in w:u_delay.u_mem.u_mem.wdata_in w:u_delay.u_mem.u_mem.raddr_in" \
                             "expose -input w:u_delay.u_mem.u_mem.rdata_out $(addprefix w:,$(SURVIVOR_CUT_NETS))"

# $(call survivor_steady_front,TOP,FILES,UNIT) reads one copy for the check
survivor_steady_front = "read_slang -G W=$(SURVIVOR_W) --top $(1) $(2)" "prep -top $(1)" "flatten" \
    "formalff -declockgate" "dffunmap" "formalff -declockgate" "opt_expr -mux_undef" "memory -nomap" \
    $(SURVIVOR_STEADY_CUT_$(3)) "memory_map" "opt_clean" "cd $(1)" "delete -input w:rst" "connect -set rst 1'b0" \
    "cd" "chformal -remove" "opt -full"

survivor-steady-%: $(ECO3_revc_RTL_FILES) formal/nlc_reader_cuts.sv
	@test -n "$(SURVIVOR_$*_UNIT)" || { echo "no survivor job $*"; exit 1; }
	@mkdir -p $(SURVIVOR_DIR)/mutants && rm -f $(SURVIVOR_DIR)/steady-$*.verdict
	@unit=$(SURVIVOR_$*_UNIT); module=$(SURVIVOR_MODULE_$(SURVIVOR_$*_UNIT)); \
	mutant=$(SURVIVOR_DIR)/mutants/steady-$*.sv; script=$(SURVIVOR_DIR)/steady-$*.ys; \
	$(call survivor_mutant,$*,$$mutant); \
	files="$(SURVIVOR_MODELS_$(SURVIVOR_$*_UNIT)) $(addprefix $(SURVIVOR_RTL_DIR)/,$(SURVIVOR_RTL_$(SURVIVOR_$*_UNIT)))"; \
	copies="$$(for file in $$files; do case $$file in */$$module.sv) ;; *) echo $$file;; esac; done | tr '\n' ' ')"; \
	printf '%s\n' $(call survivor_steady_front,$$module,$$files,$(SURVIVOR_$*_UNIT)) "design -stash reference" \
	    $(call survivor_steady_front,$${module}_mutant,$$copies $$mutant,$(SURVIVOR_$*_UNIT)) \
	    "design -copy-from reference -as $$module $$module" "equiv_make $$module $${module}_mutant equiv" \
	    "hierarchy -top equiv" "equiv_simple" "equiv_induct" "equiv_status -assert" > $$script; \
	start=$$(date +%s); \
	$(YOSYS) -l $(SURVIVOR_DIR)/steady-$*.log -q $$script > /dev/null 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" $(SURVIVOR_DIR)/steady-$*.log | tail -n 1); \
	case "$$status $$line" in \
	    "0 "*" and 0 are unproven."*) verdict=PASS;; \
	    *" are unproven."*) verdict=FAIL;; \
	    *) verdict=ERROR;; \
	esac; \
	echo "$$verdict $$status $$seconds" > $(SURVIVOR_DIR)/steady-$*.verdict; \
	echo "steady-$*: $$module with '$$(tail -n 1 $(SURVIVOR_DIR)/$*.diff)', reset low: $$verdict,$${line#*cells} (exit $$status, $$seconds s)"

# $(call survivor_tally,JOBS,WORD) counts the jobs whose verdict is not WORD,
# with the exit code that goes with it.
survivor_tally = missed=0; \
    for job in $(1); do \
        read verdict status seconds < $(SURVIVOR_DIR)/$$job.verdict || verdict=ERROR; \
        case "$$verdict $$status" in "$(2)") ;; *) missed=$$((missed + 1)); echo "$$job: $$verdict, see $(SURVIVOR_DIR)/$$job.log";; esac; \
    done

# ---------------------------------------------------------------------------
# Proofs and their refutations
# ---------------------------------------------------------------------------
# The drawn mutants, each against the RTL copy's own module, and the two
# window proofs' copies with the reset low. One job at a time took 4 minutes:
# the reader's window 158 s and its copies 30 s, the corrector's induction
# 22 s on two solver processes, the baseline loop's window 6 s and copies
# 24 s.
survivor-proofs: $(addprefix survivor-,$(SURVIVOR_PROOFS)) $(addprefix survivor-steady-,$(SURVIVOR_STEADY))
	@$(call survivor_tally,$(SURVIVOR_PROOFS) $(addprefix steady-,$(SURVIVOR_STEADY)),PASS 0); \
	if [ $$missed -ne 0 ]; then echo "survivor-proofs: $$missed of $(words $(SURVIVOR_PROOFS) $(SURVIVOR_STEADY)) jobs not proved"; exit 1; fi; \
	echo "survivor-proofs: PASS, $(words $(SURVIVOR_PROOFS)) mutants proved unseen at their units' ports"

# Observable variants beside each proof, and changes outside the reset
# beside each check of the copies. Each must be refuted: a counterexample
# from the solver, or an unproven register from the equivalence check. Two
# jobs at a time took 2 minutes 40 seconds, most of it the reader's two
# windows.
test-survivor-proofs: $(addprefix survivor-,$(SURVIVOR_REFUTED)) $(addprefix survivor-steady-,$(SURVIVOR_STEADY_REFUTED))
	@$(call survivor_tally,$(SURVIVOR_REFUTED),FAIL 2); refuted=$$missed; \
	$(call survivor_tally,$(addprefix steady-,$(SURVIVOR_STEADY_REFUTED)),FAIL 1); \
	missed=$$((missed + refuted)); \
	if [ $$missed -ne 0 ]; then echo "test-survivor-proofs: $$missed variants not refuted"; exit 1; fi; \
	echo "test-survivor-proofs: all $(words $(SURVIVOR_REFUTED) $(SURVIVOR_STEADY_REFUTED)) variants were refuted, as they must"
