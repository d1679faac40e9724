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

# The proofs of the RTL: the detector's mutant proof of the part's RTL,
# unless a revision names its own.
RTL_PROOFS ?= mutant-proof test-mutant-proof
OWN_CHECKS = scan-shift test-scan-shift pin-match test-pin-match slvt-share test-slvt-share \
             utilisation test-utilisation clock-report test-clock-report xcheck latency resets test-resets \
             resets-netlist test-resets-netlist test-reset-guard \
             liberty-check test-liberty-check check-lef test-check-lef \
             $(RTL_PROOFS) window-checks test-window-checks \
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

# Cells inserted after the floorplan (spare cells) count at the start too.
UTILISATION_ADDED ?=
utilisation:
	@$(call fetch,$(CHECK_FLOORPLAN) $(CHECK_DEF) $(UTILISATION_ADDED))
	@$(PYTHON) scripts/utilisation.py --settings $(CHECK_SETTINGS) --lef $(CHECK_LEFS) \
	    --floorplan $(call in_copy,$(CHECK_FLOORPLAN)) --def $(call in_copy,$(CHECK_DEF)) \
	    $(if $(UTILISATION_ADDED),--added $(call in_copy,$(UTILISATION_ADDED))) \
	    | tee $(CHECK_DIR)/utilisation.txt

test-utilisation: $(CELL_CASE)
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/utilisation.py --settings $(CHECK_SETTINGS) --lef $(CHECK_LEFS) \
	    --floorplan $(CELL_CASE) --def $(CELL_CASE) > $(CHECK_DIR)/utilisation_bad.txt; status=$$?; \
	cat $(CHECK_DIR)/utilisation_bad.txt; \
	$(call refused,test-utilisation,$(CHECK_DIR)/utilisation_bad.txt,$$status,utilisation: FAILED start 2.64% (target 53%)$(check_comma) final 2.64%)

# ---------------------------------------------------------------------------
# Setup and hold slack of named path classes
# ---------------------------------------------------------------------------
PATH_CLASS_PLACED     = $(PNR_DIR)/6_detail_place.odb
PATH_CLASS_FINAL      = $(FINAL_DIR)/final.odb
PATH_CLASS_SPEF       = $(FINAL_DIR)/final.spef
PATH_CLASS_BAD_REPORT = $(CHECK_DIR)/path_classes_bad.txt
PATH_CLASS_BAD        = missing_register {-to {registers u_reader_*.u_baseline.missing_register[*}}
PATH_CLASS_BAD_LINE   = problem: missing_register: registers pattern u_reader_*.u_baseline.missing_register[* matches nothing

.PHONY: path-classes test-path-classes

# $(call path_classes,STAGE,DATABASE,SPEF,REPORT[,CHECK]) runs one session, its log beside the report
path_classes = CHECK=$(5) STAGE=$(1) DATABASE=$(2) SPEF=$(3) REPORT=$(4) $(PNR) scripts/path_classes.tcl > $(4:.txt=.log) 2>&1

# A session passes on exit 0 with its PASS line last
path-classes: scripts/path_classes.tcl $(SDC_FILES)
	@$(call fetch,$(PATH_CLASS_PLACED) $(PATH_CLASS_FINAL) $(PATH_CLASS_SPEF))
	@rm -f $(CHECK_DIR)/path_classes_placed.txt $(CHECK_DIR)/path_classes_final.txt $(CHECK_DIR)/path_classes_final_hold.txt
	@status=0; \
	$(call path_classes,placed,$(call in_copy,$(PATH_CLASS_PLACED)),,$(CHECK_DIR)/path_classes_placed.txt) || status=1; \
	$(call path_classes,final,$(call in_copy,$(PATH_CLASS_FINAL)),$(call in_copy,$(PATH_CLASS_SPEF)),$(CHECK_DIR)/path_classes_final.txt) || status=1; \
	$(call path_classes,final,$(call in_copy,$(PATH_CLASS_FINAL)),$(call in_copy,$(PATH_CLASS_SPEF)),$(CHECK_DIR)/path_classes_final_hold.txt,hold) || status=1; \
	for stage in placed final final_hold; do \
	    report=$(CHECK_DIR)/path_classes_$$stage.txt; \
	    if [ -f $$report ]; then cat $$report; echo; else tail -n 20 $${report%.txt}.log; status=1; fi; \
	    tail -n 1 $$report 2>/dev/null | grep -q "^path_classes: PASS " || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "path-classes: PASS, setup placed and final, hold final"; \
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
# Workload power at SS, TT and FF
# ---------------------------------------------------------------------------
# The sign-off measures power at TT alone. Its run's workload activity is
# taken here to all three corners, one session each. The TT figures must
# agree with the run's report before those of SS and FF count.
# A grade's final layout is signed off with its own configuration, the
# part's with ECO 1's.
POWER_CONFIG        ?= $(if $(GRADE),$(SIGNOFF_CONFIG),$(SIGNOFF_ECO_CONFIG))
POWER_RUN           ?= build/signoff/$(basename $(notdir $(POWER_CONFIG)))
POWER_ACTIVITY      ?= $(POWER_RUN)/activity/activity.tcl
POWER_REFERENCE     ?= $(POWER_RUN)/report.json
POWER_MACRO_LIBS    ?= $(MACRO_POWER_LIBS)
POWER_DIR           ?= $(CHECK_DIR)/power_corners
POWER_TABLE         ?= $(CHECK_DIR)/power_corners.txt
POWER_CORNERS        = ss tt ff
POWER_THREADS        = 2
POWER_TOTAL_PCT      = 1
POWER_LEAKAGE_PCT    = 2
POWER_ANNOTATED_PCT  = 95
POWER_RAISED         = 1.05
POWER_BAD_DIR        = $(CHECK_DIR)/power_corners_bad
POWER_BAD_REFERENCE  = $(CHECK_DIR)/power_corners_raised.json
POWER_BAD_TABLE      = $(CHECK_DIR)/power_corners_bad.txt

# Power of each register file in mW, as NAME=VALUE words, from the
# configuration and the limits file it includes
POWER_MACRO_MW ?= $(shell $(PYTHON) -c 'import sys, tomllib; \
    config = tomllib.load(open(sys.argv[1], "rb")); \
    limits = tomllib.load(open(config["include"], "rb")) if "include" in config else {}; \
    figures = limits.get("power", {}).get("macro_mw", {}) | config.get("power", {}).get("macro_mw", {}); \
    print(*(f"{name}={value}" for name, value in figures.items()))' $(POWER_CONFIG))

.PHONY: power-corners test-power-corners

# $(call power_session,CORNER,FOLDER) writes FOLDER/power_CORNER.txt
power_session = CORNER=$(1) POWER_REPORT=$(2)/power_$(1).txt \
    POWER_DEF=$(call in_copy,$(FINAL_DIR)/final.def) POWER_SPEF=$(call in_copy,$(FINAL_DIR)/final.spef) \
    POWER_ACTIVITY=$(call in_copy,$(POWER_ACTIVITY)) POWER_MACRO_LIBS='$(foreach lib,$(POWER_MACRO_LIBS),$(call in_copy,$(lib)))' \
    POWER_MACRO_MW='$(POWER_MACRO_MW)' $(STA) scripts/power_corners.tcl > $(2)/power_$(1).log 2>&1

# Table and verdict from the corner reports; the TT total and leakage are
# compared with the sign-off's figures power_mw and leakage_power_mw.
define POWER_VERDICT
function number(key) {
    if (!((corner, key) in value)) { unread[corner] = 1; return 0 }
    return value[corner, key]
}
function judge(name, passed) { if (!passed) failed = failed (failed == "" ? "" : ", ") name }
$$1 == "corner" { corner = $$2 }
NF == 2 && $$1 ~ /(_mw|^pins.*)$$/ { value[corner, $$1] = $$2 }
$$1 == "register_files" { sub(/^register_files /, ""); files[corner] = $$0 }
END {
    printf "%-6s %9s %9s %9s %9s %9s %9s %9s %9s\n", "Corner", "Internal", "Switching", "Leakage", \
        "Cells", "Read data", "Reg files", "Total", "Annotated"
    printf "%-6s %9s %9s %9s %9s %9s %9s %9s %9s\n", "", "mW", "mW", "mW", "mW", "mW", "mW", "mW", "%"
    count = split(corners, list, " ")
    for (i = 1; i <= count; i++) {
        corner = list[i]
        if (!((corner, "total_mw") in value)) {
            printf "%-6s %s\n", corner, "no report"
            judge(corner " session", 0)
            continue
        }
        pins = number("pins")
        shared = pins ? 100 * (number("pins_file") + number("pins_clock") + number("pins_constant")) / pins : 0
        share[corner] = shared
        printf "%-6s %9.3f %9.3f %9.4f %9.3f %9.3f %9.3f %9.3f %9.2f\n", corner, number("internal_mw"), \
            number("switching_mw"), number("leakage_mw"), number("cells_mw"), number("read_data_mw"), \
            number("register_files_mw"), number("total_mw"), shared
        if (corner in unread) judge(corner " report", 0)
    }
    print ""
    for (i = 1; i <= count; i++) {
        corner = list[i]
        if (!(corner in share)) continue
        printf "%s pins: %d, from the activity file %d, from the clocks %d, constant %d, missing %d\n", corner, \
            number("pins"), number("pins_file"), number("pins_clock"), number("pins_constant"), number("pins_missing")
        judge(corner " annotated", share[corner] >= annotated_pct)
    }
    corner = "tt"
    if (corner in share) {
        print "register files: " files[corner]
        print ""
        total = number("total_mw"); leakage = number("leakage_mw")
        total_off = 100 * (total - reference_total) / reference_total
        leakage_off = 100 * (leakage - reference_leakage) / reference_leakage
        printf "tt total   %9.3f mW, sign-off power_mw         %9.3f mW, %+6.2f%% (limit %s%%)\n", \
            total, reference_total, total_off, total_pct
        printf "tt leakage %9.4f mW, sign-off leakage_power_mw %9.4f mW, %+6.2f%% (limit %s%%)\n", \
            leakage, reference_leakage, leakage_off, leakage_pct
        judge("tt total", total_off <= total_pct && -total_off <= total_pct)
        judge("tt leakage", leakage_off <= leakage_pct && -leakage_off <= leakage_pct)
    }
    print ""
    if (failed == "") print "power-corners: PASS " count " corners, TT within " total_pct "% of the sign-off"
    else { print "power-corners: FAILED " failed; exit 1 }
}
endef
export POWER_VERDICT

# $(call power_check,FOLDER,TABLE,REFERENCE) runs the sessions and the verdict
# in one shell, which exits 1 on any failure.
power_check = \
    rm -rf $(1) && mkdir -p $(1); \
    reference=$$($(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
        print(float(figures["power_mw"]), float(figures["leakage_power_mw"]))' $(3) 2>&1) \
        || { echo "power-corners: FAILED unreadable report $(3): $$reference"; exit 1; }; \
    pids=""; for corner in $(POWER_CORNERS); do \
        ( $(call power_session,$$corner,$(1)) ) & pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid; done; \
    for corner in $(POWER_CORNERS); do \
        grep -q "^pins_missing " $(1)/power_$$corner.txt 2>/dev/null || tail -n 5 $(1)/power_$$corner.log; \
    done; \
    reports=$$(ls $(foreach corner,$(POWER_CORNERS),$(1)/power_$(corner).txt) 2>/dev/null); \
    set -- $$reference; \
    { echo "Workload power of $(FINAL_DIR)/final.def (SHA-256 $$(sha256sum $(call in_copy,$(FINAL_DIR)/final.def) | cut -c1-16)), func mode"; \
      echo "Activity $(POWER_ACTIVITY), sign-off run $(POWER_RUN), figures read from $(3)"; \
      echo "Register files at $(POWER_MACRO_MW) mW each"; \
      echo; \
      awk -v corners="$(POWER_CORNERS)" -v reference_total=$$1 -v reference_leakage=$$2 \
          -v total_pct=$(POWER_TOTAL_PCT) -v leakage_pct=$(POWER_LEAKAGE_PCT) -v annotated_pct=$(POWER_ANNOTATED_PCT) \
          "$$POWER_VERDICT" $$reports /dev/null; \
    } > $(2); status=$$?; cat $(2); exit $$status

POWER_INPUTS = $(FINAL_DIR)/final.def $(FINAL_DIR)/final.spef $(POWER_ACTIVITY) $(POWER_REFERENCE) $(POWER_MACRO_LIBS)

power-corners: THREADS = $(POWER_THREADS)
power-corners: scripts/power_corners.tcl $(SDC_FILES)
	@$(call fetch,$(POWER_INPUTS))
	@$(call power_check,$(POWER_DIR),$(POWER_TABLE),$(call in_copy,$(POWER_REFERENCE)))

# The same layout against a copy of the report whose power_mw is 5% higher
# must fail on the TT total alone.
test-power-corners: THREADS = $(POWER_THREADS)
test-power-corners: scripts/power_corners.tcl $(SDC_FILES)
	@$(call fetch,$(POWER_INPUTS))
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["power_mw"] *= float(sys.argv[2]); json.dump(report, open(sys.argv[3], "w"), indent=1)' \
	    $(call in_copy,$(POWER_REFERENCE)) $(POWER_RAISED) $(POWER_BAD_REFERENCE)
	@( $(call power_check,$(POWER_BAD_DIR),$(POWER_BAD_TABLE),$(POWER_BAD_REFERENCE)) ) > $(POWER_BAD_DIR).log 2>&1; \
	status=$$?; cat $(POWER_BAD_DIR).log; \
	$(call refused,test-power-corners,$(POWER_BAD_TABLE),$$status,power-corners: FAILED tt total)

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
