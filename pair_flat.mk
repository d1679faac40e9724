# ---------------------------------------------------------------------------
# pair_flat.mk : flat timing of the abutted pair
# ---------------------------------------------------------------------------
# Both copies are read from the copy's (revision C with ECO 3) final netlist and SPEF under their
# instance paths, one mode and corner per session, and the seam hops are
# compared with the sign-off's top timing of the pair, which reads the
# copies' Liberty models.
PAIR_FLAT_DIR        = $(PAIR_DIR)/checks/flat
PAIR_FLAT_TEST_DIR   = $(PAIR_FLAT_DIR)/test
PAIR_FLAT_SCRIPT     = scripts/pair_flat_timing.tcl
PAIR_FLAT_COPY_SDC   = constraints/pair/flat_copies.sdc
PAIR_FLAT_THREADS    = 4
PAIR_FLAT_CASES      = func_ss func_ff shift_ss shift_ff
PAIR_SIGNOFF_TIMING ?= build/signoff/laredo_nlc_pair/timing

PAIR_FLAT_COPY_NETLIST = $(PAIR_COPY_PNR)/final.v
PAIR_FLAT_COPY_SPEF    = $(PAIR_COPY_PNR)/final.spef
PAIR_FLAT_CHAINS       = $(REVC_DIR)/pnr/scan_chains.tsv
PAIR_FLAT_MACRO_LIBS   = $(foreach lib,$(MACRO_LIBS),$(REVC_DIR)/macros/$(notdir $(lib)))
PAIR_FLAT_NETLIST      = $(PAIR_PNR_DIR)/final.v

PAIR_FLAT_SETTINGS = FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    FLAT_COPY_NETLIST=$(PAIR_FLAT_COPY_NETLIST) FLAT_COPY_SPEF=$(PAIR_FLAT_COPY_SPEF) \
    FLAT_CHAINS=$(PAIR_FLAT_CHAINS) FLAT_PAIR_NETLIST=$(PAIR_FLAT_NETLIST) FLAT_COPY_SDC=$(PAIR_FLAT_COPY_SDC)

# Kit cells by corner, and the sign-off's folder of each mode and corner
pair_flat_corner   = $(subst ss,SS,$(subst ff,FF,$(1)))
pair_signoff_tsv   = $(PAIR_SIGNOFF_TIMING)/$(1)/$(call pair_flat_corner,$(2))$(if $(filter shift,$(1)),_shift)/sta.tsv

# $(call pair_flat_session,FOLDER,MODE,CORNER,SETTINGS) times one mode and
# corner in FOLDER/MODE_CORNER, where its log goes; SETTINGS replace any of
# the inputs. The exit code is left to the summary, which reads the results.
pair_flat_session = mkdir -p $(1)/$(2)_$(3) && \
    $(PAIR_FLAT_SETTINGS) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1)/$(2)_$(3) \
    FLAT_LIBS="$(LIBS_$(call pair_flat_corner,$(3))) $(PAIR_FLAT_MACRO_LIBS)" \
    FLAT_MODE_SDC=constraints/pair/$(2).sdc FLAT_SIGNOFF=$(call pair_signoff_tsv,$(2),$(3)) $(4) \
    $(PNR) $(PAIR_FLAT_SCRIPT) > $(1)/$(2)_$(3)/session.log 2>&1; \
    tail -n 1 $(1)/$(2)_$(3)/session.log

# $(call pair_flat_case,FOLDER,MODE_CORNER) is the session of one case
pair_flat_case = $(call pair_flat_session,$(1),$(firstword $(subst _, ,$(2))),$(lastword $(subst _, ,$(2))))

PAIR_FLAT_INPUTS = $(PAIR_PNR_DIR)/final.odb $(PAIR_FLAT_SCRIPT) $(PAIR_FLAT_COPY_SDC) $(PAIR_SDC_FILES)

.PHONY: pair-flat-timing test-pair-flat-timing

# ---------------------------------------------------------------------------
# Flat timing of the four sessions
# ---------------------------------------------------------------------------
pair-flat-timing: override THREADS = $(PAIR_FLAT_THREADS)
pair-flat-timing: $(PAIR_FLAT_INPUTS)
	@rm -rf $(addprefix $(PAIR_FLAT_DIR)/,$(PAIR_FLAT_CASES) summary.txt seconds) && mkdir -p $(PAIR_FLAT_DIR)
	@start=$$(date +%s.%N); \
	$(foreach case,$(PAIR_FLAT_CASES),$(call pair_flat_case,$(PAIR_FLAT_DIR),$(case));) \
	FLAT_MODE=summary FLAT_OUT=$(PAIR_FLAT_DIR) FLAT_CASES="$(subst _, ,$(PAIR_FLAT_CASES))" \
	    $(PNR) $(PAIR_FLAT_SCRIPT) > $(PAIR_FLAT_DIR)/summary.txt 2>&1; status=$$?; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", b - a }' > $(PAIR_FLAT_DIR)/seconds; \
	grep -v '^generated-by' $(PAIR_FLAT_DIR)/summary.txt; \
	echo "pair-flat-timing: $$(cat $(PAIR_FLAT_DIR)/seconds) s, logs in $(PAIR_FLAT_DIR)"; \
	exit $$status

# ---------------------------------------------------------------------------
# Failure test
# ---------------------------------------------------------------------------
# Four shift sessions at SS. The first has the inputs as they are, and must
# time a setup and a hold path across the seam for each of the nine chains,
# with the clock gates' test enables free.
# The second leaves the scan enable ports held at 1, which holds the test
# enables too. The third does so and has every clock gate pass no edge, as
# OpenSTA times a gate whose test enable is held at 1, so that the gated
# chain ends go untimed. The fourth has the seam of chain 8 opened at the
# south copy in the pair's netlist. Each of the last three must fail for its
# own fault.
PAIR_FLAT_PORTS_HELD = $(PAIR_FLAT_TEST_DIR)/ports_held/flat_copies.sdc
PAIR_FLAT_GATES_HELD = $(PAIR_FLAT_TEST_DIR)/gates_held/flat_copies.sdc
PAIR_FLAT_OPEN_SEAM  = $(PAIR_FLAT_TEST_DIR)/open_seam/final.v
PAIR_FLAT_HELD_MISS  = ^fail: [0-9]+ clock gates' test enables are held
PAIR_FLAT_CHAIN_MISS = ^fail: (no (setup|hold) path across the seam through u_south/scan_in|chain[0-9] has no)
PAIR_FLAT_OPEN_MISS  = ^fail: the seam is open between u_north/scan_out\[8\] and u_south/scan_in\[8\]
PAIR_FLAT_GATES_STOP = set_disable_timing -from CLK -to GCLK [get_cells -filter "ref_name =~ ICG*" {u_north/* u_south/*}]

# $(call pair_flat_expect,NAME,LOG,VARIABLES) passes when the session in LOG
# failed and its log has a line of the extended pattern in each variable.
pair_flat_expect = if grep -q '^FLAT FAIL' $(2) $(foreach pattern,$(3),&& grep -qE "$($(pattern))" $(2)); then \
    echo "$(1): the check failed, as it must"; else echo "$(1): the check did not fail for its fault ($(2))"; status=1; fi

test-pair-flat-timing: override THREADS = $(PAIR_FLAT_THREADS)
test-pair-flat-timing: $(PAIR_FLAT_INPUTS)
	@rm -rf $(PAIR_FLAT_TEST_DIR) && mkdir -p $(dir $(PAIR_FLAT_PORTS_HELD) $(PAIR_FLAT_GATES_HELD) $(PAIR_FLAT_OPEN_SEAM))
	@grep -v '^ *unset_case_analysis ' $(PAIR_FLAT_COPY_SDC) > $(PAIR_FLAT_PORTS_HELD)
	@! cmp -s $(PAIR_FLAT_COPY_SDC) $(PAIR_FLAT_PORTS_HELD) \
	    || { echo "test-pair-flat-timing: $(PAIR_FLAT_COPY_SDC) has no unset_case_analysis to take out"; exit 1; }
	@{ cat $(PAIR_FLAT_PORTS_HELD); echo '$(PAIR_FLAT_GATES_STOP)'; } > $(PAIR_FLAT_GATES_HELD)
	@sed -e '/^ laredo_nlc u_north /i\ wire seam_open;' \
	    -e '/^ laredo_nlc u_south /,/;$$/s/\.scan_in({[^,]*,/.scan_in({seam_open,/' $(PAIR_FLAT_NETLIST) > $(PAIR_FLAT_OPEN_SEAM)
	@test "$$(grep -c seam_open $(PAIR_FLAT_OPEN_SEAM))" = 2 \
	    || { echo "test-pair-flat-timing: the seam of chain 8 was not opened in $(PAIR_FLAT_OPEN_SEAM)"; exit 1; }
	@$(call pair_flat_session,$(PAIR_FLAT_TEST_DIR)/good,shift,ss)
	@$(call pair_flat_session,$(PAIR_FLAT_TEST_DIR)/ports_held,shift,ss,FLAT_COPY_SDC=$(PAIR_FLAT_PORTS_HELD))
	@$(call pair_flat_session,$(PAIR_FLAT_TEST_DIR)/gates_held,shift,ss,FLAT_COPY_SDC=$(PAIR_FLAT_GATES_HELD))
	@$(call pair_flat_session,$(PAIR_FLAT_TEST_DIR)/open_seam,shift,ss,FLAT_PAIR_NETLIST=$(PAIR_FLAT_OPEN_SEAM))
	@good=$(PAIR_FLAT_TEST_DIR)/good/shift_ss/session.log; \
	status=0; \
	grep -q '^FLAT ' $$good || { echo "unchanged: the session did not end ($$good)"; status=1; }; \
	hops=$$(grep -c '^hop' $(PAIR_FLAT_TEST_DIR)/good/shift_ss/results.tsv); \
	test "$$hops" = 18 || { echo "unchanged: $$hops hop paths, not a setup and a hold path for each of nine chains"; status=1; }; \
	if grep -E "$(PAIR_FLAT_HELD_MISS)|$(PAIR_FLAT_CHAIN_MISS)" $$good; then \
	    echo "unchanged: a test enable is held or a chain is not timed across the seam"; status=1; fi; \
	$(call pair_flat_expect,ports held,$(PAIR_FLAT_TEST_DIR)/ports_held/shift_ss/session.log,PAIR_FLAT_HELD_MISS); \
	$(call pair_flat_expect,gates held,$(PAIR_FLAT_TEST_DIR)/gates_held/shift_ss/session.log,PAIR_FLAT_CHAIN_MISS); \
	$(call pair_flat_expect,open seam,$(PAIR_FLAT_TEST_DIR)/open_seam/shift_ss/session.log,PAIR_FLAT_OPEN_MISS PAIR_FLAT_CHAIN_MISS); \
	exit $$status
