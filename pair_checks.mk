# ---------------------------------------------------------------------------
# pair_checks.mk : the abutted pair's own checks
# ---------------------------------------------------------------------------
# The pair is judged on its layout and netlist with the copy's (revision C with ECO 3) hand-off
# LEF, final netlist and stitch record. The checks read copies of these,
# because the flows rebuild them in place.
PAIR_CHECK_DIR     = $(PAIR_DIR)/checks
PAIR_CHECK_IN      = $(PAIR_CHECK_DIR)/in
PAIR_CHECK_DEF     = $(PAIR_PNR_DIR)/final.def
PAIR_CHECK_NETLIST = $(PAIR_PNR_DIR)/final.v
PAIR_COPY_NETLIST  = $(PAIR_COPY_PNR)/final.v
PAIR_COPY_CHAINS   = $(REVC_DIR)/pnr/scan_chains.tsv

.PHONY: pair-pin-match test-pair-pin-match pair-scan-shift test-pair-scan-shift \
        pair-xcheck test-pair-xcheck pair-grid-drop test-pair-grid-drop pair-drop-sum test-pair-drop-sum

# $(call pair_fetch,FILE,NAME) copies FILE to $(PAIR_CHECK_IN)/NAME
pair_fetch = test -f $(1) || { echo "missing input $(1)"; exit 1; }; \
    mkdir -p $(PAIR_CHECK_IN) && cp $(1) $(PAIR_CHECK_IN)/.copy.$$$$ && mv $(PAIR_CHECK_IN)/.copy.$$$$ $(PAIR_CHECK_IN)/$(2)

# ---------------------------------------------------------------------------
# Seam twins and pair pins
# ---------------------------------------------------------------------------
PAIR_PIN_CASES = $(PAIR_CHECK_DIR)/pin_cases
PAIR_PIN_CHECK = $(PYTHON) scripts/check_pair_pins.py --lef $(PAIR_CHECK_IN)/laredo_nlc.lef --tech-lef $(TECH_LEF)

pair-pin-match: scripts/check_pair_pins.py
	@$(call pair_fetch,$(PAIR_CHECK_DEF),pair_final.def)
	@$(call pair_fetch,$(PAIR_COPY_LEF),laredo_nlc.lef)
	@$(PAIR_PIN_CHECK) --def $(PAIR_CHECK_IN)/pair_final.def | tee $(PAIR_CHECK_DIR)/pin_match.txt

# Two bad copies of the layout: the north copy one manufacturing grid step
# north, and one with a pin moved a step, a pin on M5 and two seam nets
# crossed. Each must be refused for exactly its planted faults, which the
# generator counts from the layout.
test-pair-pin-match: scripts/check_pair_pins.py tests/gen_pair_pin_case.py
	@$(call pair_fetch,$(PAIR_CHECK_DEF),pair_final.def)
	@$(call pair_fetch,$(PAIR_COPY_LEF),laredo_nlc.lef)
	@rm -rf $(PAIR_PIN_CASES)
	@$(PYTHON) tests/gen_pair_pin_case.py --def $(PAIR_CHECK_IN)/pair_final.def --tech-lef $(TECH_LEF) \
	    --out $(PAIR_PIN_CASES)
	@while read -r case line; do \
	    $(PAIR_PIN_CHECK) --def $(PAIR_PIN_CASES)/$$case.def < /dev/null > $(PAIR_PIN_CASES)/$$case.txt; status=$$?; \
	    grep -v "^FAIL" $(PAIR_PIN_CASES)/$$case.txt; \
	    $(call refused,test-pair-pin-match ($$case),$(PAIR_PIN_CASES)/$$case.txt,$$status,$$line); \
	done < $(PAIR_PIN_CASES)/expected.txt

# ---------------------------------------------------------------------------
# Scan shift through both copies
# ---------------------------------------------------------------------------
PAIR_SCAN_DIR     = $(PAIR_CHECK_DIR)/scan
PAIR_SCAN_BAD_DIR = $(PAIR_CHECK_DIR)/scan_bad

# $(call pair_scan_bench,FOLDER,PAIR_NETLIST) writes the bench, wrappers and file list
pair_scan_bench = $(PYTHON) scripts/pair_scan_bench.py --pair-netlist $(2) --copy-netlist $(PAIR_CHECK_IN)/copy_final.v \
    --chains $(PAIR_CHECK_IN)/scan_chains.tsv --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
    --out $(1) > $(1)/bench.log 2>&1 || { cat $(1)/bench.log; exit 1; }

pair_scan_inputs = $(call pair_fetch,$(PAIR_CHECK_NETLIST),pair_final.v); \
    $(call pair_fetch,$(PAIR_COPY_NETLIST),copy_final.v); \
    $(call pair_fetch,$(PAIR_COPY_CHAINS),scan_chains.tsv)

pair-scan-shift: scripts/pair_scan_bench.py scripts/scan_bench.py
	@$(pair_scan_inputs)
	@rm -rf $(PAIR_SCAN_DIR) && mkdir -p $(PAIR_SCAN_DIR)
	@$(call pair_scan_bench,$(PAIR_SCAN_DIR),$(PAIR_CHECK_IN)/pair_final.v)
	@$(call sim_gates,pair_scan_tb,$(PAIR_SCAN_DIR)/files.f) > $(PAIR_SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E "^(chain|SCAN) " $(PAIR_SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(PAIR_SCAN_DIR)/shift.log)" != "SCAN PASS 9 chains" ]; then \
	    tail -n 5 $(PAIR_SCAN_DIR)/shift.log; echo "pair-scan-shift: FAILED, see $(PAIR_SCAN_DIR)/shift.log"; exit 1; \
	fi; \
	echo "pair-scan-shift: PASS $$(sed -n 's/^pair_scan_bench: //p' $(PAIR_SCAN_DIR)/bench.log)"

# A copy of the pair's netlist whose seam nets of chains 2 and 5 are crossed
# and whose seam of chain 7 is tied low must fail on exactly those chains.
test-pair-scan-shift: scripts/pair_scan_bench.py scripts/scan_bench.py tests/gen_pair_scan_case.py
	@$(pair_scan_inputs)
	@rm -rf $(PAIR_SCAN_BAD_DIR) && mkdir -p $(PAIR_SCAN_BAD_DIR)
	@$(PYTHON) tests/gen_pair_scan_case.py --netlist $(PAIR_CHECK_IN)/pair_final.v --cross 2,5 --tie 7 \
	    --out $(PAIR_SCAN_BAD_DIR)/pair.v
	@$(call pair_scan_bench,$(PAIR_SCAN_BAD_DIR),$(PAIR_SCAN_BAD_DIR)/pair.v)
	@$(call sim_gates,pair_scan_tb,$(PAIR_SCAN_BAD_DIR)/files.f) > $(PAIR_SCAN_BAD_DIR)/shift.log 2>&1; status=$$?; \
	grep -E "^(chain|SCAN) " $(PAIR_SCAN_BAD_DIR)/shift.log; \
	test "$$(grep -cE '^chain (2|5|7): .* [1-9][0-9]* mismatches' $(PAIR_SCAN_BAD_DIR)/shift.log)" = 3 || status=0; \
	$(call refused,test-pair-scan-shift,$(PAIR_SCAN_BAD_DIR)/shift.log,$$status,SCAN FAIL 3 of 9 chains)

# ---------------------------------------------------------------------------
# Four-state check of the pair after reset
# ---------------------------------------------------------------------------
PAIR_XCHECK_DIR    = $(PAIR_CHECK_DIR)/xcheck
PAIR_CELL_GROUPS   = AO INVBUF OA SEQ SIMPLE
PAIR_CELL_DIR      = $(PLATFORM_DIR)/verilog/stdcell
PAIR_XCHECK_CELLS  = $(foreach group,$(PAIR_CELL_GROUPS),$(wildcard $(PAIR_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))
PAIR_XCHECK_COPIES = $(foreach vt,L SL,$(foreach group,$(PAIR_CELL_GROUPS),$(PAIR_XCHECK_DIR)/cells/$(group)_$(vt).v))
PAIR_XCHECK_MACROS = $(wildcard macros/fakeregfile_*.sv)
PAIR_XCHECK_RUN    = tb/pair_xcheck_tb.sv +version=$(call rtl_version,$(PAIR_COPY_RTL_DIR))

# The kit models its regular-Vt cells only, so renamed copies stand in for
# the low and super-low Vt cells. The copy's netlist loses its fill and tap
# cells, which have no pins. The ID register's version comes from revision
# C's RTL copy, which must be there.
pair_xcheck_inputs = \
    test $(words $(PAIR_XCHECK_CELLS)) -eq $(words $(PAIR_CELL_GROUPS)) \
        || { echo "cell models missing in $(PAIR_CELL_DIR)"; exit 1; }; \
    test -f $(PAIR_COPY_RTL_DIR)/nlc_revision.sv || { echo "missing input $(PAIR_COPY_RTL_DIR)/nlc_revision.sv"; exit 1; }; \
    $(call pair_fetch,$(PAIR_CHECK_NETLIST),pair_final.v); \
    $(call pair_fetch,$(PAIR_COPY_NETLIST),copy_final.v); \
    mkdir -p $(PAIR_XCHECK_DIR)/cells; \
    for vt in L SL; do for group in $(PAIR_CELL_GROUPS); do \
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(PAIR_CELL_DIR)/asap7sc7p5t_$${group}_RVT_TT_*.v \
            > $(PAIR_XCHECK_DIR)/cells/$${group}_$$vt.v || exit 1; \
    done; done; \
    awk '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_\\.\[\]]+ \(\);$$/ { next } { print }' \
        $(PAIR_CHECK_IN)/copy_final.v > $(PAIR_XCHECK_DIR)/copy_netlist.v

pair-xcheck: tb/pair_xcheck_tb.sv
	@$(pair_xcheck_inputs)
	@$(call sim_list,$(PAIR_XCHECK_DIR)/netlist.f,$(PAIR_XCHECK_CELLS) $(PAIR_XCHECK_COPIES) $(PAIR_XCHECK_MACROS) \
	    $(PAIR_XCHECK_DIR)/copy_netlist.v $(PAIR_CHECK_IN)/pair_final.v $(PAIR_XCHECK_RUN))
	@$(call sim_gates,pair_xcheck_tb,$(PAIR_XCHECK_DIR)/netlist.f) > $(PAIR_XCHECK_DIR)/netlist.log 2>&1; \
	    status=$$?; grep -E "^(north|south): checked" $(PAIR_XCHECK_DIR)/netlist.log; \
	    $(call check_verdict,XCHECK,$(PAIR_XCHECK_DIR)/netlist.log,x-check of the pair)

# The copy's netlist with its stage-4 to stage-10 erase flags holding their
# value in reset, instead of clearing, stands in for one copy at a time. The
# run must fail on that copy's erase outputs.
test-pair-xcheck: tb/pair_xcheck_tb.sv tests/gen_pair_xcheck_case.py
	@$(pair_xcheck_inputs)
	@for copy in north:n south:s; do \
	    folder=$(PAIR_XCHECK_DIR)/planted_$${copy%%:*}; prefix=$${copy##*:}; \
	    rm -rf $$folder; \
	    $(PYTHON) tests/gen_pair_xcheck_case.py --copy-netlist $(PAIR_XCHECK_DIR)/copy_netlist.v \
	        --pair-netlist $(PAIR_CHECK_IN)/pair_final.v --instance u_$${copy%%:*} \
	        --registers 'u_reader_?.flags_carry[*' --out $$folder || exit 1; \
	    $(call sim_list,$$folder/netlist.f,$(PAIR_XCHECK_CELLS) $(PAIR_XCHECK_COPIES) $(PAIR_XCHECK_MACROS) \
	        $$folder/laredo_nlc_planted.v $(PAIR_XCHECK_DIR)/copy_netlist.v $$folder/pair.v $(PAIR_XCHECK_RUN)); \
	    $(call sim_gates,pair_xcheck_tb,$$folder/netlist.f) > $$folder/netlist.log 2>&1; status=$$?; \
	    grep -E "^(north|south): checked" $$folder/netlist.log; \
	    if [ $$status -ne 0 ] && grep -qE "^ERROR .* $${prefix}_out_[ab]_erase unknown" $$folder/netlist.log; then \
	        echo "x-check of the pair with unreset registers in the $${copy%%:*} copy: failed, as it must"; \
	    else \
	        echo "x-check of the pair with unreset registers in the $${copy%%:*} copy: not caught (exit $$status, $$folder/netlist.log)"; \
	        exit 1; \
	    fi; \
	done

# ---------------------------------------------------------------------------
# Static drop of the pair's grid
# ---------------------------------------------------------------------------
# The sign-off's drop check does not run at the pair (signoff/pending), so
# the grid is analysed here from its M9 pins to the copies' M7 pins, with
# each copy drawing its own sign-off run's power at TT. The layout tool and
# OpenROAD give drops six times apart on the same script and DEF, so both
# run and each rail is judged on the worse.
PAIR_GRID_DIR       = $(PAIR_CHECK_DIR)/grid_drop
PAIR_GRID_LIMIT_PCT = 0.8
PAIR_SUPPLY_V       = 0.7
PAIR_GRID_SUMMARY   = $(PAIR_GRID_DIR)/drop.json
PAIR_GRID_CASES     = $(PAIR_CHECK_DIR)/grid_drop_cases
PAIR_COPY_POWER     = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
                      $(PAIR_COPY_REPORT)

PAIR_OPENROAD       = openroad -no_splash -exit -threads $(PAIR_THREADS)

# $(call pair_grid_drop,FOLDER,COPY_MW)
pair_grid_drop = $(PYTHON) scripts/pair_grid_drop.py --dir $(1)/layout --dir $(1)/openroad \
    --volts $(PAIR_SUPPLY_V) --copy-mw $(2) --def $(PAIR_CHECK_DEF) --limit $(PAIR_GRID_LIMIT_PCT) --out $(1)/drop.json

# $(call pair_grid_run,FOLDER,COPY_MW,NAME,COMMAND) runs one tool's analysis into FOLDER/NAME
pair_grid_run = mkdir -p $(1)/$(3) && PAIR_DROP_DIR=$(1)/$(3) PAIR_COPY_MW=$(2) THREADS=$(PAIR_THREADS) \
    PAIR_COPY_LIB=$(PAIR_COPY_VIEWS)/laredo_nlc_tt_func.lib $(4) flow/pair/grid_drop.tcl > $(1)/$(3)/analysis.log 2>&1 \
    || { tail -n 20 $(1)/$(3)/analysis.log; echo "pair-grid-drop: the analysis failed, see $(1)/$(3)/analysis.log"; exit 1; }; \

# $(call pair_grid_analysis,FOLDER,COPY_MW)
pair_grid_analysis = $(call pair_grid_run,$(1),$(2),layout,$(PNR_PAIR)) $(call pair_grid_run,$(1),$(2),openroad,$(PAIR_OPENROAD))

pair-grid-drop: $(PAIR_PNR_DIR)/final.def flow/pair/grid_drop.tcl scripts/pair_grid_drop.py
	@rm -rf $(PAIR_GRID_DIR)
	@mw=$$($(PAIR_COPY_POWER)) || { echo "pair-grid-drop: no power_mw in the copy's report"; exit 1; }; \
	$(call pair_grid_analysis,$(PAIR_GRID_DIR),$$mw) \
	$(call pair_grid_drop,$(PAIR_GRID_DIR),$$mw) | tee $(PAIR_GRID_DIR)/check.txt

# Twelve times a copy's power must break the limit, and a folder without
# the analysis's voltage files must be refused.
test-pair-grid-drop: $(PAIR_PNR_DIR)/final.def flow/pair/grid_drop.tcl scripts/pair_grid_drop.py
	@rm -rf $(PAIR_GRID_CASES) && mkdir -p $(PAIR_GRID_CASES)/empty
	@mw=$$($(PAIR_COPY_POWER)) || exit 1; mw=$$(awk -v mw=$$mw 'BEGIN { print 12 * mw }'); \
	$(call pair_grid_analysis,$(PAIR_GRID_CASES)/over,$$mw) \
	log=$(PAIR_GRID_CASES)/over.txt; $(call pair_grid_drop,$(PAIR_GRID_CASES)/over,$$mw) > $$log; status=$$?; cat $$log; \
	line=$$(grep -E "^pair_grid_drop: FAILED VDD [0-9.]+%(, VSS [0-9.]+%)? \(limit $(PAIR_GRID_LIMIT_PCT)% per rail, [0-9.]+ mW a copy\)$$" $$log) || status=0; \
	$(call refused,test-pair-grid-drop (12 times the power),$$log,$$status,$$line)
	@log=$(PAIR_GRID_CASES)/empty.txt; $(call pair_grid_drop,$(PAIR_GRID_CASES)/empty,45) > $$log; status=$$?; cat $$log; \
	$(call refused,test-pair-grid-drop (no analysis),$$log,$$status,pair_grid_drop: FAILED no voltage file $(PAIR_GRID_CASES)/empty/layout/VDD.voltage.csv)

# ---------------------------------------------------------------------------
# Static drop of the copy and the pair's grid
# ---------------------------------------------------------------------------
# The specification's 2% per rail is shared between the levels, whose drops
# add. The copy's drop is its sign-off's, the pair's that of its own grid
# analysis above. Each must be of the layout in place.
PAIR_DROP_LIMIT_PCT   = 2
PAIR_DROP_COPY_REPORT = $(PAIR_COPY_REPORT)
PAIR_DROP_BAD         = $(PAIR_CHECK_DIR)/drop_cases

# $(call pair_drop_sum,COPY_REPORT,PAIR_GRID_SUMMARY)
pair_drop_sum = $(PYTHON) scripts/pair_drop_sum.py --copy-report $(1) --copy-def $(PAIR_COPY_PNR)/final.def \
    --pair-drop $(2) --pair-def $(PAIR_CHECK_DEF) --limit $(PAIR_DROP_LIMIT_PCT)

pair-drop-sum: scripts/pair_drop_sum.py
	@mkdir -p $(PAIR_CHECK_DIR)
	@$(call pair_drop_sum,$(PAIR_DROP_COPY_REPORT),$(PAIR_GRID_SUMMARY)) | tee $(PAIR_CHECK_DIR)/drop_sum.txt

# Made-up copies of the pair's grid analysis: drops that add to more than
# the limit on VDD, one without drops, and either input missing must each
# be refused. One whose drops add to less must pass, so that the refusals
# are not the only outcome.
test-pair-drop-sum: scripts/pair_drop_sum.py tests/gen_pair_drop_case.py
	@rm -rf $(PAIR_DROP_BAD) && mkdir -p $(PAIR_DROP_BAD)
	@case_report() { $(PYTHON) tests/gen_pair_drop_case.py --grid $(PAIR_GRID_SUMMARY) \
	    --pair-def $(PAIR_CHECK_DEF) --out $(PAIR_DROP_BAD)/$$1.json "$${@:2}" || exit 1; }; \
	case_report over --drop VDD=0.85 VSS=0.10; \
	case_report no_figure --drop VDD=0.10 VSS=0.10 --no-figure; \
	case_report sound --drop VDD=0.50 VSS=0.40; \
	run() { log=$(PAIR_DROP_BAD)/$$1.txt; shift; "$$@" > $$log; status=$$?; cat $$log; }; \
	run over $(call pair_drop_sum,$(PAIR_DROP_COPY_REPORT),$(PAIR_DROP_BAD)/over.json); \
	line=$$(grep -E "^pair_drop_sum: FAILED VDD [0-9.]+% \(limit $(PAIR_DROP_LIMIT_PCT)% per rail\)$$" $$log) || status=0; \
	$(call refused,test-pair-drop-sum (over),$$log,$$status,$$line); \
	run no_figure $(call pair_drop_sum,$(PAIR_DROP_COPY_REPORT),$(PAIR_DROP_BAD)/no_figure.json); \
	$(call refused,test-pair-drop-sum (no figure),$$log,$$status,pair_drop_sum: FAILED no drop per rail in $(PAIR_DROP_BAD)/no_figure.json); \
	run no_pair $(call pair_drop_sum,$(PAIR_DROP_COPY_REPORT),$(PAIR_DROP_BAD)/absent.json); \
	$(call refused,test-pair-drop-sum (no pair analysis),$$log,$$status,pair_drop_sum: FAILED no grid analysis $(PAIR_DROP_BAD)/absent.json); \
	run no_copy $(call pair_drop_sum,$(PAIR_DROP_BAD)/absent.json,$(PAIR_DROP_BAD)/sound.json); \
	$(call refused,test-pair-drop-sum (no copy report),$$log,$$status,pair_drop_sum: FAILED no report $(PAIR_DROP_BAD)/absent.json); \
	run sound $(call pair_drop_sum,$(PAIR_DROP_COPY_REPORT),$(PAIR_DROP_BAD)/sound.json); \
	if [ $$status -ne 0 ]; then echo "test-pair-drop-sum: the sound case was refused"; exit 1; fi; \
	echo "test-pair-drop-sum: the sound case passed"

# ---------------------------------------------------------------------------
# DRC windows on the seam
# ---------------------------------------------------------------------------
# The sign-off's DRC judges 50 of the pair's 247 windows, 13 of which hold
# the seam. The seeds below draw other windows, so that with the sign-off's
# own draw every seam window is judged.
PAIR_DRC_SEEDS    = 2 3 5 7
PAIR_DRC_JOBS     = 8
PAIR_DRC_MAIN     = build/signoff/$(basename $(notdir $(PAIR_CONFIG)))
PAIR_DRC_RUNS     = $(foreach seed,$(PAIR_DRC_SEEDS),build/signoff/pair-drc-s$(seed))
PAIR_SEAM_WINDOWS = $(PYTHON) scripts/seam_windows.py --seam-y 92.34 --width 128.898 --height 184.68

.PHONY: pair-seam-drc test-pair-seam-drc

pair-seam-drc: scripts/seam_windows.py
	@mkdir -p $(PAIR_CHECK_DIR)
	@for seed in $(PAIR_DRC_SEEDS); do \
	    signoff run $(PAIR_CONFIG) --only drc --seed $$seed --out build/signoff/pair-drc-s$$seed -j $(PAIR_DRC_JOBS) \
	        > $(PAIR_CHECK_DIR)/drc_seed$$seed.log 2>&1 \
	        || { tail -n 5 $(PAIR_CHECK_DIR)/drc_seed$$seed.log; echo "pair-seam-drc: the run with seed $$seed failed"; exit 1; }; \
	    grep -E "^(PASS|FAIL|ERROR) +drc " $(PAIR_CHECK_DIR)/drc_seed$$seed.log | sed "s/^/seed $$seed: /"; \
	done
	@$(PAIR_SEAM_WINDOWS) $(PAIR_DRC_MAIN) $(PAIR_DRC_RUNS) | tee $(PAIR_CHECK_DIR)/seam_windows.txt

# The sign-off's own draw alone leaves seam windows unjudged, and a missing
# run must be refused.
test-pair-seam-drc: scripts/seam_windows.py
	@log=$(PAIR_CHECK_DIR)/seam_windows_main.txt; $(PAIR_SEAM_WINDOWS) $(PAIR_DRC_MAIN) > $$log; status=$$?; cat $$log; \
	line=$$(grep -E "^SEAM OPEN [0-9]+ of 13 seam windows not judged: columns [0-9, ]+$$" $$log) || status=0; \
	$(call refused,test-pair-seam-drc (one draw),$$log,$$status,$$line)
	@log=$(PAIR_CHECK_DIR)/seam_windows_missing.txt; $(PAIR_SEAM_WINDOWS) $(PAIR_CHECK_DIR)/absent > $$log 2>&1; status=$$?; cat $$log; \
	$(call refused,test-pair-seam-drc (missing run),$$log,$$status,seam_windows: $(PAIR_CHECK_DIR)/absent/report.json: no drc check ([Errno 2] No such file or directory: '$(PAIR_CHECK_DIR)/absent/report.json'))
