# ---------------------------------------------------------------------------
# checks.mk : the block's own checks on the final layout
# ---------------------------------------------------------------------------
CHECK_DIR          = $(CHECKS_ROOT)
CHECK_IN           = $(CHECK_DIR)/in
CHECK_DEF         ?= $(FINAL_DIR)/final.def
CHECK_NETLIST     ?= $(FINAL_DIR)/final.v
CHECK_CHAINS      ?= $(PNR_DIR)/scan_chains.tsv
CHECK_FLOORPLAN   ?= $(PNR_DIR)/1_floorplan.def
CHECK_SETTINGS     = flow/floorplan.toml
CHECK_LEFS         = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CELL_MODELS        = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODELS       = macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv
check_comma       := ,

# The proofs of the final netlist and the checks of a grade's pins follow
# the layout: ECO 1's for the part, grade.mk's for a speed grade.
LAYOUT_CHECKS ?= eco1-layout-proof test-eco1-rtl-proof
OWN_CHECKS = scan-shift test-scan-shift pin-match test-pin-match slvt-share test-slvt-share \
             utilisation test-utilisation clock-report test-clock-report xcheck latency resets test-resets \
             liberty-check test-liberty-check check-lef test-check-lef \
             mutant-proof test-mutant-proof window-checks test-window-checks \
             $(LAYOUT_CHECKS) out-valid-paths test-out-valid-paths

.PHONY: own-checks scan-shift test-scan-shift pin-match test-pin-match pin-case \
        slvt-share test-slvt-share utilisation test-utilisation

in_copy = $(CHECK_IN)/$(notdir $(1))

# The flow rebuilds its outputs in place, so every check reads a copy.
fetch = mkdir -p $(CHECK_IN) && for file in $(1); do \
            test -f $$file || { echo "missing input $$file"; exit 1; }; \
            cp $$file $(CHECK_IN)/.copy.$$$$ && mv $(CHECK_IN)/.copy.$$$$ $(CHECK_IN)/$$(basename $$file); \
        done

# $(call refused,NAME,LOG,STATUS,LINE) passes when a bad case exits 1 with LINE
refused = if [ $(3) -ne 1 ] || ! grep -qxF "$(4)" $(2); then \
              echo "$(1): the bad case was not refused for its planted faults"; exit 1; \
          fi; \
          echo "$(1): the bad case was refused for its planted faults"

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
SCAN_DIR     = $(CHECK_DIR)/scan
SCAN_BAD_DIR = $(CHECK_DIR)/scan_bad

# $(call scan_bench,FOLDER,NETLIST,CHAINS) writes the bench, wrappers and file list
scan_bench = $(PYTHON) scripts/scan_bench.py --netlist $(2) --chains $(3) --cell-models $(CELL_MODELS) \
                 --macro-models $(MACRO_MODELS) --out $(1) > $(1)/bench.log 2>&1 || { cat $(1)/bench.log; exit 1; }

scan-shift:
	@$(call fetch,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call scan_bench,$(SCAN_DIR),$(call in_copy,$(CHECK_NETLIST)),$(call in_copy,$(CHECK_CHAINS)))
	@$(call sim_gates,scan_tb,$(SCAN_DIR)/files.f) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E "^(chain|SCAN) " $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/shift.log)" != "SCAN PASS 9 chains" ]; then \
	    tail -n 5 $(SCAN_DIR)/shift.log; echo "scan-shift: FAILED, see $(SCAN_DIR)/shift.log"; exit 1; \
	fi; \
	echo "scan-shift: PASS $$(sed -n 's/^scan_bench: //p' $(SCAN_DIR)/bench.log)"

# Two bad inputs: a netlist whose links from chain 2 and chain 5 are crossed,
# and a stitch record one flop short on chain 3. Each must fail on exactly
# the chains it touches.
test-scan-shift:
	@$(call fetch,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)/crossed $(SCAN_BAD_DIR)/short
	@$(PYTHON) tests/swap_scan_links.py --netlist $(call in_copy,$(CHECK_NETLIST)) \
	    --chains $(call in_copy,$(CHECK_CHAINS)) --first 2:100 --second 5:400 --out $(SCAN_BAD_DIR)/crossed/netlist.v
	@$(call scan_bench,$(SCAN_BAD_DIR)/crossed,$(SCAN_BAD_DIR)/crossed/netlist.v,$(call in_copy,$(CHECK_CHAINS)))
	@$(call sim_gates,scan_tb,$(SCAN_BAD_DIR)/crossed/files.f) > $(SCAN_BAD_DIR)/crossed/shift.log 2>&1; status=$$?; \
	grep -E "^(chain|SCAN) " $(SCAN_BAD_DIR)/crossed/shift.log; \
	test "$$(grep -cE '^chain (2|5): .* [1-9][0-9]* mismatches' $(SCAN_BAD_DIR)/crossed/shift.log)" = 2 || status=0; \
	$(call refused,test-scan-shift (crossed links),$(SCAN_BAD_DIR)/crossed/shift.log,$$status,SCAN FAIL 2 of 9 chains)
	@awk -F'\t' 'NR == FNR { last[$$1] = $$2; next } !($$1 == "3" && $$2 == last["3"])' \
	    $(call in_copy,$(CHECK_CHAINS)) $(call in_copy,$(CHECK_CHAINS)) > $(SCAN_BAD_DIR)/short/scan_chains.tsv
	@$(call scan_bench,$(SCAN_BAD_DIR)/short,$(call in_copy,$(CHECK_NETLIST)),$(SCAN_BAD_DIR)/short/scan_chains.tsv)
	@$(call sim_gates,scan_tb,$(SCAN_BAD_DIR)/short/files.f) > $(SCAN_BAD_DIR)/short/shift.log 2>&1; status=$$?; \
	grep -E "^(chain|SCAN) " $(SCAN_BAD_DIR)/short/shift.log; \
	test "$$(grep -cE '^chain 3: .* [1-9][0-9]* mismatches' $(SCAN_BAD_DIR)/short/shift.log)" = 1 || status=0; \
	$(call refused,test-scan-shift (short record),$(SCAN_BAD_DIR)/short/shift.log,$$status,SCAN FAIL 1 of 9 chains)

# ---------------------------------------------------------------------------
# North and south pin match
# ---------------------------------------------------------------------------
PIN_CASE        = tests/cases/pin_match_bad.def
PIN_CASE_SOURCE ?= $(PNR_DIR)/6_detail_place.def
PIN_CASE_FAULTS = rn_addr[3], rn_rdata[31], rn_wdata[5], scan_in[2], scan_in[6]

pin-match:
	@$(call fetch,$(CHECK_DEF))
	@$(PYTHON) scripts/check_pin_match.py --settings $(CHECK_SETTINGS) --def $(call in_copy,$(CHECK_DEF)) \
	    | tee $(CHECK_DIR)/pin_match.txt

test-pin-match: $(PIN_CASE)
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_pin_match.py --settings $(CHECK_SETTINGS) --def $(PIN_CASE) \
	    > $(CHECK_DIR)/pin_match_bad.txt; status=$$?; \
	cat $(CHECK_DIR)/pin_match_bad.txt; \
	$(call refused,test-pin-match,$(CHECK_DIR)/pin_match_bad.txt,$$status,check_pin_match: FAILED $(PIN_CASE_FAULTS))

# Rewrites the committed case from the placed pins
pin-case:
	@$(call fetch,$(PIN_CASE_SOURCE))
	$(PYTHON) tests/gen_pin_case.py --def $(call in_copy,$(PIN_CASE_SOURCE)) --out $(PIN_CASE)

# ---------------------------------------------------------------------------
# SLVT share and utilisation
# ---------------------------------------------------------------------------
CELL_CASE = tests/cases/cells_bad.def

slvt-share:
	@$(call fetch,$(CHECK_DEF))
	@$(PYTHON) scripts/slvt_share.py --settings $(CHECK_SETTINGS) --lef $(CHECK_LEFS) \
	    --def $(call in_copy,$(CHECK_DEF)) | tee $(CHECK_DIR)/slvt_share.txt

test-slvt-share: $(CELL_CASE)
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/slvt_share.py --settings $(CHECK_SETTINGS) --lef $(CHECK_LEFS) \
	    --def $(CELL_CASE) > $(CHECK_DIR)/slvt_share_bad.txt; status=$$?; \
	cat $(CHECK_DIR)/slvt_share_bad.txt; \
	$(call refused,test-slvt-share,$(CHECK_DIR)/slvt_share_bad.txt,$$status,slvt_share: FAILED 40.00% of 10 standard cells$(check_comma) limit 28%)

utilisation:
	@$(call fetch,$(CHECK_FLOORPLAN) $(CHECK_DEF))
	@$(PYTHON) scripts/utilisation.py --settings $(CHECK_SETTINGS) --lef $(CHECK_LEFS) \
	    --floorplan $(call in_copy,$(CHECK_FLOORPLAN)) --def $(call in_copy,$(CHECK_DEF)) \
	    | tee $(CHECK_DIR)/utilisation.txt

test-utilisation: $(CELL_CASE)
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/utilisation.py --settings $(CHECK_SETTINGS) --lef $(CHECK_LEFS) \
	    --floorplan $(CELL_CASE) --def $(CELL_CASE) > $(CHECK_DIR)/utilisation_bad.txt; status=$$?; \
	cat $(CHECK_DIR)/utilisation_bad.txt; \
	$(call refused,test-utilisation,$(CHECK_DIR)/utilisation_bad.txt,$$status,utilisation: FAILED start 2.64% (target 53%)$(check_comma) final 2.64%)

# ---------------------------------------------------------------------------
# Setup slack of named path classes
# ---------------------------------------------------------------------------
PATH_CLASS_PLACED     = $(PNR_DIR)/6_detail_place.odb
PATH_CLASS_FINAL      = $(FINAL_DIR)/final.odb
PATH_CLASS_SPEF       = $(FINAL_DIR)/final.spef
PATH_CLASS_BAD_REPORT = $(CHECK_DIR)/path_classes_bad.txt
PATH_CLASS_BAD        = missing_register {-to {registers u_reader_*.u_baseline.missing_register[*}}
PATH_CLASS_BAD_LINE   = problem: missing_register: registers pattern u_reader_*.u_baseline.missing_register[* matches nothing

.PHONY: path-classes test-path-classes

# $(call path_classes,STAGE,DATABASE,SPEF,REPORT) runs one session, its log beside the report
path_classes = STAGE=$(1) DATABASE=$(2) SPEF=$(3) REPORT=$(4) $(PNR) scripts/path_classes.tcl > $(4:.txt=.log) 2>&1

# A session passes on exit 0 with its PASS line last
path-classes: scripts/path_classes.tcl $(SDC_FILES)
	@$(call fetch,$(PATH_CLASS_PLACED) $(PATH_CLASS_FINAL) $(PATH_CLASS_SPEF))
	@rm -f $(CHECK_DIR)/path_classes_placed.txt $(CHECK_DIR)/path_classes_final.txt
	@status=0; \
	$(call path_classes,placed,$(call in_copy,$(PATH_CLASS_PLACED)),,$(CHECK_DIR)/path_classes_placed.txt) || status=1; \
	$(call path_classes,final,$(call in_copy,$(PATH_CLASS_FINAL)),$(call in_copy,$(PATH_CLASS_SPEF)),$(CHECK_DIR)/path_classes_final.txt) || status=1; \
	for stage in placed final; do \
	    report=$(CHECK_DIR)/path_classes_$$stage.txt; \
	    if [ -f $$report ]; then cat $$report; echo; else tail -n 20 $${report%.txt}.log; status=1; fi; \
	    tail -n 1 $$report 2>/dev/null | grep -q "^path_classes: PASS " || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "path-classes: PASS, placed and final"; \
	else echo "path-classes: FAIL, see $(CHECK_DIR)/path_classes_*.log"; exit 1; fi

# A class whose register pattern matches nothing must be the only one refused
test-path-classes: scripts/path_classes.tcl $(SDC_FILES)
	@$(call fetch,$(PATH_CLASS_PLACED))
	@rm -f $(PATH_CLASS_BAD_REPORT)
	@EXTRA_CLASSES='$(PATH_CLASS_BAD)' $(call path_classes,placed,$(call in_copy,$(PATH_CLASS_PLACED)),,$(PATH_CLASS_BAD_REPORT)); \
	status=$$?; touch $(PATH_CLASS_BAD_REPORT); cat $(PATH_CLASS_BAD_REPORT); \
	grep -qxF "$(PATH_CLASS_BAD_LINE)" $(PATH_CLASS_BAD_REPORT) || status=0; \
	$(call refused,test-path-classes,$(PATH_CLASS_BAD_REPORT),$$status,path_classes: FAILED missing_register)

# ---------------------------------------------------------------------------
# All own checks, each run even when an earlier one fails
# ---------------------------------------------------------------------------
# A step without a make target counts as failed, because it cannot run.
own-checks:
	@mkdir -p $(CHECK_DIR)/logs
	@summary=$(CHECK_DIR)/summary.txt; failed=0; \
	{ echo "Own checks on $(CHECK_DEF) and $(CHECK_NETLIST), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Floorplan $(CHECK_FLOORPLAN), scan chains $(CHECK_CHAINS)"; echo; \
	  printf '%-18s %-8s %s\n' check result detail; } > $$summary; \
	for step in $(OWN_CHECKS); do \
	    log=$(CHECK_DIR)/logs/$$step.log; \
	    if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	        result=PASS; detail="$$(tail -n 1 $$log)"; \
	    elif grep -qF "No rule to make target '$$step'" $$log; then \
	        result=MISSING; detail="no make target $$step"; \
	    else \
	        result=FAIL; detail="$$(grep -v '^make' $$log | tail -n 1)"; \
	    fi; \
	    [ $$result = PASS ] || failed=$$((failed + 1)); \
	    printf '%-18s %-8s %s\n' $$step $$result "$$detail" >> $$summary; \
	done; \
	echo >> $$summary; echo "$$failed of $(words $(OWN_CHECKS)) checks failed or could not run" >> $$summary; \
	cat $$summary; test $$failed -eq 0
