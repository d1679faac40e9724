# ---------------------------------------------------------------------------
# views.mk : hand-off views of the final layout and their check
# ---------------------------------------------------------------------------
VIEWS_DIR     ?= build/views
VIEW_THREADS  ?= 2
VIEW_LAYOUT_DIR ?= $(FINAL_DIR)
VIEW_CORNERS   = ss tt ff
VIEW_MODES     = func shift
VIEW_CASES     = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(corner)_$(mode)))
STA            = openroad -no_splash -exit -threads $(THREADS)
export VIEWS_DIR

VIEW_INPUTS    = $(addprefix $(VIEWS_DIR)/input/final.,def v spef gds)
VIEW_MODELS    = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).lib)
VIEW_REFERENCE = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/reference/port_timing_$(case).rpt)
VIEW_SDC       = $(addprefix $(VIEWS_DIR)/,$(notdir $(SDC_FILES)))
VIEW_COPIES    = $(addprefix $(VIEWS_DIR)/$(DESIGN).,v spef gds)

# Runs a step with its log and wall time in $(VIEWS_DIR)/logs
define view_step
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "== $(1)"
	@start=$$(date +%s.%N); \
	( $(2) ) > $(VIEWS_DIR)/logs/$(1).log 2>&1; status=$$?; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", b - a }' > $(VIEWS_DIR)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -n 40 $(VIEWS_DIR)/logs/$(1).log; echo "$(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; fi; \
	exit $$status
endef

.PHONY: views liberty-check test-liberty-check check-lef test-check-lef handoff \
        out-valid-paths test-out-valid-paths

views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SDC)

# ---------------------------------------------------------------------------
# Inputs, copied so that a new layout run can't change them midway
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/input/final.%: $(VIEW_LAYOUT_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).%: $(VIEWS_DIR)/input/final.%
	cp $< $@

$(VIEWS_DIR)/%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/laredo_nlc.sdc: constraints/laredo_nlc.sdc
	@mkdir -p $(@D)
	cp $< $@

# The models are written without driving cells, because the writer counts
# the clock port's driver into every arc. A chip gives its own drivers.
$(VIEWS_DIR)/sdc/laredo_nlc_model.sdc: constraints/laredo_nlc.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@ && ! cmp -s $< $@ || { echo "driving cells not removed from $@"; exit 1; }

$(VIEWS_DIR)/sdc/%_model.sdc: $(SDC_DIR)/%.sdc $(VIEWS_DIR)/sdc/laredo_nlc_model.sdc
	sed 's|constraints/laredo_nlc.sdc|$(VIEWS_DIR)/sdc/laredo_nlc_model.sdc|' $< > $@
	@grep -q '^source $(VIEWS_DIR)/sdc/laredo_nlc_model.sdc' $@ || { echo "$@ does not read the model constraints"; exit 1; }

# ---------------------------------------------------------------------------
# LEF abstract and Liberty models, one session per corner and mode
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/$(DESIGN).lef: THREADS = $(VIEW_THREADS)
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/input/final.def flow/abstract.tcl
	$(call view_step,abstract,$(PNR) flow/abstract.tcl)

$(VIEWS_DIR)/$(DESIGN)_%.lib: THREADS = $(VIEW_THREADS)
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/input/final.def $(VIEWS_DIR)/input/final.spef \
        $(VIEWS_DIR)/sdc/func_model.sdc $(VIEWS_DIR)/sdc/shift_model.sdc flow/timing_model.tcl
	$(call view_step,model_$*,CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	    $(PNR) flow/timing_model.tcl)

# ---------------------------------------------------------------------------
# Model accuracy against the routed timing
# ---------------------------------------------------------------------------
# The routed paths come from OpenROAD's timer on the DEF and SPEF with the
# mode's full constraints, drivers and loads included.
$(VIEWS_DIR)/reference/port_timing_%.rpt: THREADS = $(VIEW_THREADS)
$(VIEWS_DIR)/reference/port_timing_%.rpt: $(VIEWS_DIR)/input/final.def $(VIEWS_DIR)/input/final.spef \
        $(SDC_FILES) scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(call view_step,reference_$*,CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	    $(STA) scripts/port_timing.tcl)

liberty_cases = $(foreach case,$(VIEW_CASES),--case $(case) $(1)/$(DESIGN)_$(case).lib \
    $(VIEWS_DIR)/reference/port_timing_$(case).rpt $(SDC_DIR)/$(word 2,$(subst _, ,$(case))).sdc)

liberty-check: $(VIEW_MODELS) $(VIEW_REFERENCE) scripts/compare_liberty.py
	$(PYTHON) scripts/compare_liberty.py $(call liberty_cases,$(VIEWS_DIR)) --report $(VIEWS_DIR)/liberty_check.txt

# One setup table of a copy of the SS functional model, 10 ps late, must be
# the one arc that fails.
PERTURBED_DIR = $(VIEWS_DIR)/perturbed
test-liberty-check: $(VIEWS_DIR)/$(DESIGN)_ss_func.lib $(VIEWS_DIR)/reference/port_timing_ss_func.rpt \
        scripts/compare_liberty.py scripts/perturb_liberty.py
	@mkdir -p $(PERTURBED_DIR)
	@$(PYTHON) scripts/perturb_liberty.py $(VIEWS_DIR)/$(DESIGN)_ss_func.lib $(PERTURBED_DIR)/$(DESIGN)_ss_func.lib \
	    --pin dec_valid --timing-type setup_rising --table rise_constraint --add 10
	@$(PYTHON) scripts/compare_liberty.py --report $(PERTURBED_DIR)/liberty_check.txt \
	    --case ss_func $(PERTURBED_DIR)/$(DESIGN)_ss_func.lib $(VIEWS_DIR)/reference/port_timing_ss_func.rpt \
	    $(SDC_DIR)/func.sdc > /dev/null; status=$$?; cat $(PERTURBED_DIR)/liberty_check.txt; \
	if [ $$status -eq 1 ] && grep -q "1 over the limit" $(PERTURBED_DIR)/liberty_check.txt \
	    && grep -q "^  over: setup dec_valid rise clk " $(PERTURBED_DIR)/liberty_check.txt; then \
	    echo "test-liberty-check: the perturbed arc was refused, as it must"; \
	else echo "test-liberty-check: the perturbed arc was not caught (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------
# Start points of out_valid, per corner
# ---------------------------------------------------------------------------
# out_valid is formed from both readers' valid registers and the core reset
# synchroniser, and its model arc follows whichever path is latest. Each start
# point is measured alone, one corner a session, on a copy of the layout.
OUT_VALID_DIR     ?= $(CHECKS_ROOT)/out_valid
OUT_VALID_LAYOUT  ?= $(FINAL_DIR)
OUT_VALID_SYNC    ?= u_rst_sync_core.sync*
OUT_VALID_READERS ?= u_reader_a.out_valid* u_reader_b.out_valid*
OUT_VALID_THREADS  = 2

# $(call out_valid_session,CORNER,FOLDER,SYNC,READERS) writes FOLDER/out_valid_CORNER.txt
out_valid_session = CORNER=$(1) OUT_VALID_DEF=$(OUT_VALID_DIR)/input/final.def \
    OUT_VALID_SPEF=$(OUT_VALID_DIR)/input/final.spef OUT_VALID_REPORT=$(2)/out_valid_$(1).txt \
    OUT_VALID_SYNC='$(3)' OUT_VALID_READERS='$(4)' \
    $(STA) scripts/out_valid_paths.tcl > $(2)/out_valid_$(1).log 2>&1

# One line per corner and edge from the reports: the latest arrival of each
# start point and the report's own difference
define OUT_VALID_TABLE
function finish() {
    files++
    if (rows != expected || !("rise" in difference)) { print "unread report " file > "/dev/stderr"; bad = 1 }
    if (header == "") { header = names; printf "%-6s %-5s%s %11s\n", "Corner", "Edge", names, "Difference" }
    else if (names != header) { print "other start points in " file > "/dev/stderr"; bad = 1 }
    printf "%-6s %-5s%s %11s\n", corner, "rise", latest["rise"], difference["rise"]
    printf "%-6s %-5s%s %11s\n", corner, "fall", latest["fall"], difference["fall"]
    split("", latest); split("", difference)
}
FNR == 1 {
    if (NR > 1) finish()
    file = FILENAME; corner = file; sub(/.*out_valid_/, "", corner); sub(/\.txt$$/, "", corner)
    rows = 0; names = ""
}
$$1 == "synchroniser" || $$1 == "reader" {
    rows++; latest[$$3] = latest[$$3] sprintf(" %32s", $$4)
    if ($$3 == "rise") names = names sprintf(" %32s", $$2)
}
/^difference reader minus synchroniser/ { difference["rise"] = $$(NF - 2); difference["fall"] = $$NF }
END {
    if (NR > 0) finish()
    if (files != ARGC - 1) { print "empty or unread reports" > "/dev/stderr"; bad = 1 }
    exit bad
}
endef
export OUT_VALID_TABLE

OUT_VALID_REPORTS = $(foreach corner,$(VIEW_CORNERS),$(OUT_VALID_DIR)/out_valid_$(corner).txt)

out-valid-paths: THREADS = $(OUT_VALID_THREADS)
out-valid-paths: scripts/out_valid_paths.tcl $(SDC_FILES)
	@mkdir -p $(OUT_VALID_DIR)/input
	@rm -f $(OUT_VALID_DIR)/out_valid_*.txt $(OUT_VALID_DIR)/summary.txt
	@for file in final.def final.spef; do \
	    test -f $(OUT_VALID_LAYOUT)/$$file || { echo "missing input $(OUT_VALID_LAYOUT)/$$file"; exit 1; }; \
	    cp $(OUT_VALID_LAYOUT)/$$file $(OUT_VALID_DIR)/input/$$file; \
	done
	@pids=""; for corner in $(VIEW_CORNERS); do \
	    ( $(call out_valid_session,$$corner,$(OUT_VALID_DIR),$(OUT_VALID_SYNC),$(OUT_VALID_READERS)) ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	{ echo "out_valid paths, func mode, layout $(OUT_VALID_LAYOUT)/final.def (SHA-256 $$(sha256sum $(OUT_VALID_DIR)/input/final.def | cut -c1-16))"; \
	  echo "Latest arrival at out_valid (ps) per start point, then the latest reader register minus the synchroniser"; \
	  echo; \
	  awk -v expected=$$(( 2 * ($(words $(OUT_VALID_READERS)) + 1) )) "$$OUT_VALID_TABLE" $(OUT_VALID_REPORTS) || status=1; \
	  echo; \
	  for report in $(OUT_VALID_REPORTS); do \
	      grep -H "^rst_n to out_valid" $$report || status=1; \
	      grep -H "^problem:" $$report; \
	  done; \
	  echo; \
	  if [ $$status -eq 0 ]; then echo "out-valid-paths: PASS $(words $(VIEW_CORNERS)) corners"; \
	  else echo "out-valid-paths: FAIL, see $(OUT_VALID_DIR)/out_valid_*.log"; fi; \
	} > $(OUT_VALID_DIR)/summary.txt; \
	cat $(OUT_VALID_DIR)/summary.txt; \
	exit $$status

# A start point name that matches nothing and a register with no path to
# out_valid must both be refused at SS.
OUT_VALID_BAD_DIR = $(OUT_VALID_DIR)/bad
test-out-valid-paths: THREADS = $(OUT_VALID_THREADS)
test-out-valid-paths: scripts/out_valid_paths.tcl $(SDC_FILES)
	@test -f $(OUT_VALID_DIR)/input/final.def && test -f $(OUT_VALID_DIR)/input/final.spef \
	    || { echo "test-out-valid-paths: run make out-valid-paths first for its layout copy"; exit 1; }
	@rm -rf $(OUT_VALID_BAD_DIR) && mkdir -p $(OUT_VALID_BAD_DIR)
	@$(call out_valid_session,ss,$(OUT_VALID_BAD_DIR),u_rst_sync_core.missing*,u_reader_a.out_valid* u_rst_sync_core.aligned*); \
	status=$$?; report=$(OUT_VALID_BAD_DIR)/out_valid_ss.txt; cat $$report; \
	if [ $$status -eq 1 ] && grep -qxF "problem: start point u_rst_sync_core.missing* matches 0 registers, not one" $$report \
	    && [ $$(grep -c '^problem: u_rst_sync_core\.aligned.* no path$$' $$report) -eq 4 ]; then \
	    echo "test-out-valid-paths: the missing start point and the pathless register were refused, as they must"; \
	else echo "test-out-valid-paths: the bad start points were not refused (exit $$status)"; exit 1; fi

# ---------------------------------------------------------------------------
# LEF abstract: every pin on its planned edge and layer, open to the chip
# ---------------------------------------------------------------------------
LEF_CHECK = $(PYTHON) scripts/check_lef.py --settings flow/floorplan.toml --power flow/power.tcl

check-lef: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/input/final.def scripts/check_lef.py
	@$(LEF_CHECK) --lef $< --def $(VIEWS_DIR)/input/final.def | tee $(VIEWS_DIR)/lef_check.txt

# A copy of the abstract with four planted faults: an obstruction over the
# outer half of adc_a_data[3], rn_addr[3] moved 1 um in from the north edge,
# an obstruction over a VDD strap and one on M8. It must be refused for
# exactly these.
LEF_BAD_DIR    = $(VIEWS_DIR)/lef_bad
LEF_BAD_FAULTS = OBS, VDD, adc_a_data[3], rn_addr[3]
define LEF_FAULTS
$$1 == "PIN" { pin = $$2 }
$$1 == "END" { pin = "" }
pin == "adc_a_data[3]" && $$1 == "RECT" { access = sprintf("RECT %s %s %.3f %s ;", $$2, $$3, ($$2 + $$4) / 2, $$5) }
pin == "VDD" && $$1 == "RECT" && strap == "" { strap = sprintf("RECT %s 40 %s 50 ;", $$2, $$4) }
pin == "rn_addr[3]" && $$1 == "RECT" { $$3 -= 1; $$5 -= 1 }
$$1 == "OBS" { print; print "LAYER M4 ;"; print access; print "LAYER M7 ;"; print strap; print "LAYER M8 ;"; print "RECT 10 10 20 20 ;"; next }
{ print }
endef
export LEF_FAULTS

test-check-lef: $(VIEWS_DIR)/$(DESIGN).lef scripts/check_lef.py
	@mkdir -p $(LEF_BAD_DIR)
	@awk "$$LEF_FAULTS" $< > $(LEF_BAD_DIR)/$(DESIGN).lef
	@$(LEF_CHECK) --lef $(LEF_BAD_DIR)/$(DESIGN).lef > $(LEF_BAD_DIR)/lef_check.txt; status=$$?; \
	cat $(LEF_BAD_DIR)/lef_check.txt; \
	$(call refused,test-check-lef,$(LEF_BAD_DIR)/lef_check.txt,$$status,check_lef: FAILED $(LEF_BAD_FAULTS))

# ---------------------------------------------------------------------------
# Hand-off folder
# ---------------------------------------------------------------------------
# Rebuilt whole on every call from the views above, so that it never holds a
# file of an earlier layout. It is completed even when a check fails, and the
# target then fails after writing the manifest. The mode SDC files get the
# shared constraints inline, so that they read without the project.
HANDOFF_DIR ?= $(VIEWS_DIR)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_GRADE  ?= 1.0625 GHz part, clk 941 ps
HANDOFF_PREFIX ?=

# File, make target and source of each hand-off file. The part's final
# layout is ECO 1's, and a grade's comes from its own flow.
HANDOFF_LAYOUT_TARGET ?= eco1
HANDOFF_SPEF_SOURCE   ?= flow/eco1.tcl
HANDOFF_FILES = \
    $(DESIGN).gds:$(HANDOFF_LAYOUT_TARGET):flow/stream_gds.py \
    $(DESIGN).lef:views:flow/abstract.tcl \
    $(DESIGN).v:handoff:flow/handoff.tcl \
    $(DESIGN)_lvs.v:handoff:flow/handoff.tcl \
    $(DESIGN).spef:$(HANDOFF_LAYOUT_TARGET):$(HANDOFF_SPEF_SOURCE) \
    $(foreach mode,$(VIEW_MODES),$(mode).sdc:handoff:$(SDC_DIR)/$(mode).sdc) \
    $(foreach mode,$(VIEW_MODES),$(mode)_resolved.sdc:handoff:flow/handoff.tcl) \
    $(foreach case,$(VIEW_CASES),$(DESIGN)_$(case).lib:views:flow/timing_model.tcl) \
    liberty_check.txt:handoff:scripts/compare_liberty.py \
    lef_check.txt:handoff:scripts/check_lef.py \
    $(if $(HANDOFF_SPARES),spare_cells.tsv:handoff:scripts/spare_table.py)

# A layout with spare cells hands over their table with their use
HANDOFF_SPARES ?=

handoff: THREADS = $(VIEW_THREADS)
handoff: views $(VIEW_REFERENCE) $(VIEWS_DIR)/input/final.odb $(VIEWS_DIR)/input/final.def \
        flow/handoff.tcl scripts/compare_liberty.py scripts/check_lef.py
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/$(DESIGN).,gds lef spef) $(VIEW_MODELS) $(HANDOFF_DIR)/
	$(if $(HANDOFF_SPARES),$(PYTHON) scripts/spare_table.py --table $(HANDOFF_SPARES) --def $(VIEWS_DIR)/input/final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $(HANDOFF_DIR)/spare_cells.tsv)
	@for mode in $(VIEW_MODES); do \
	    { echo "# $$mode.sdc of $(DESIGN), constraints/laredo_nlc.sdc inlined by make handoff"; \
	      sed -e '/^source constraints\/laredo_nlc\.sdc$$/{' -e 'r constraints/laredo_nlc.sdc' -e 'd' -e '}' \
	          $(SDC_DIR)/$$mode.sdc; } > $(HANDOFF_DIR)/$$mode.sdc; \
	    ! grep -q '^source constraints/' $(HANDOFF_DIR)/$$mode.sdc \
	        || { echo "$(HANDOFF_DIR)/$$mode.sdc still sources a project file"; exit 1; }; \
	done
	$(call view_step,handoff,HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) flow/handoff.tcl)
	@$(PYTHON) scripts/compare_liberty.py $(call liberty_cases,$(VIEWS_DIR)) \
	    --report $(HANDOFF_DIR)/liberty_check.txt > /dev/null; liberty=$$?; \
	$(LEF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(VIEWS_DIR)/input/final.def \
	    > $(HANDOFF_DIR)/lef_check.txt; lef=$$?; \
	manifest=$(HANDOFF_DIR)/MANIFEST.txt; \
	{ echo "$(DESIGN) hand-off views"; echo; \
	  printf '%-14s %s\n' Grade "$(HANDOFF_GRADE)"; \
	  printf '%-14s %s\n' Run "$(HANDOFF_RUN), written $$(date -u '+%Y-%m-%d %H:%M UTC') by make $(HANDOFF_PREFIX)handoff"; \
	  printf '%-14s %s\n' Commit "$$(git rev-parse HEAD) ($$(git describe --always --dirty))"; \
	  changed=$$(git status --porcelain | wc -l); \
	  printf '%-14s %s\n' Tree "$$( [ $$changed -eq 0 ] && echo clean || echo "not clean, $$changed paths differ from the commit (listed below)")"; \
	  printf '%-14s %s\n' Layout "$(VIEW_LAYOUT_DIR)/final.{odb,def,v,spef,gds} of $$(date -u -r $(VIEW_LAYOUT_DIR)/final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  printf '%-14s %s\n' "Liberty check" "$$(tail -n 1 $(HANDOFF_DIR)/liberty_check.txt), $$(grep -c '^  over:' $(HANDOFF_DIR)/liberty_check.txt) arcs over the limit"; \
	  printf '%-14s %s\n' "LEF check" "$$(tail -n 1 $(HANDOFF_DIR)/lef_check.txt | cut -d' ' -f1-2)"; \
	  echo; printf '%-26s %-19s %-33s %s\n' File Target Source "SHA-256 (first 16)"; \
	  for entry in $(HANDOFF_FILES); do \
	      IFS=: read -r file target source <<< "$$entry"; \
	      test -s $(HANDOFF_DIR)/$$file || { echo "$(HANDOFF_DIR)/$$file is missing or empty" >&2; exit 1; }; \
	      printf '%-26s %-19s %-33s %s\n' $$file "make $(HANDOFF_PREFIX)$$target" $$source \
	          "$$(sha256sum $(HANDOFF_DIR)/$$file | cut -c1-16)"; \
	  done; \
	  echo; \
	  echo "func.sdc and shift.sdc still source the sign-off command's helper /opt/signoff/sdc.tcl, which"; \
	  echo "places the port budgets at the mean clock arrival. The _resolved copies need no helper: the timer"; \
	  echo "wrote them with that register named, at SS on the routed parasitics, without the comments."; \
	  echo "The Liberty models hold no driving cells."; \
	  if [ $$changed -ne 0 ]; then echo; echo "Paths that differ from the commit:"; git status --porcelain | sed 's/^/    /'; fi; \
	} > $$manifest || exit 1; \
	test $$(ls $(HANDOFF_DIR) | wc -l) -eq $$(( $(words $(HANDOFF_FILES)) + 1 )) \
	    || { echo "$(HANDOFF_DIR) holds files the manifest does not list"; ls $(HANDOFF_DIR); exit 1; }; \
	cat $$manifest; \
	if [ $$liberty -ne 0 ] || [ $$lef -ne 0 ]; then \
	    echo "handoff: $(HANDOFF_DIR) is complete, but a check failed (Liberty exit $$liberty, LEF exit $$lef)"; exit 1; \
	fi; \
	echo "handoff: $(HANDOFF_DIR) is complete and both checks pass"

# ---------------------------------------------------------------------------
# Pins of a speed grade against release 1.1's abstract
# ---------------------------------------------------------------------------
PIN_REFERENCE_LEF    ?= build/views/$(DESIGN).lef
PIN_REFERENCE_LAYOUT ?= $(ECO_PNR_DIR)
PIN_CANDIDATE_LEF     = $(VIEWS_DIR)/$(DESIGN).lef
PIN_COMPARE           = $(PYTHON) scripts/compare_lef_pins.py --reference $(PIN_REFERENCE_LEF)

# The reference is made by a make of its own in part mode. The grade's or
# revision's folders and settings are exported, and the part's makefiles
# would take them from the environment, so they are removed first, with a
# revision's flow settings (FLOW_SETTINGS). Release 1.1's layout is held as
# old, so that a newer flow script never rebuilds the release for a compare.
pin_reference = env -u VIEWS_DIR -u SDC_DIR -u RTL_FILES -u SYNTH_LEAK_PRICE -u STITCH_INPUT \
                    -u THREADS$(foreach setting,$(FLOW_SETTINGS), -u $(setting)) \
                    $(MAKE) --no-print-directory GRADE= REVISION= LAYOUT= -o $(PIN_REFERENCE_LAYOUT)/final.def $(PIN_REFERENCE_LEF)

.PHONY: lef-pin-compare test-lef-pin-compare

lef-pin-compare: $(filter-out $(PIN_REFERENCE_LEF),$(PIN_CANDIDATE_LEF)) scripts/compare_lef_pins.py
	@test "$(abspath $(PIN_CANDIDATE_LEF))" != "$(abspath $(PIN_REFERENCE_LEF))" \
	    || { echo "lef-pin-compare: $(PIN_CANDIDATE_LEF) is the reference itself, name a GRADE"; exit 1; }
	@$(pin_reference)
	@$(PIN_COMPARE) --candidate $(PIN_CANDIDATE_LEF) | tee $(VIEWS_DIR)/lef_pin_compare.txt

# A copy of the reference with adc_b_data[31], the southmost west pin, moved
# one pitch further south onto a free track. It must be refused for that pin
# alone. The pitch is taken from its neighbour adc_b_data[30].
PIN_MOVED_DIR = $(VIEWS_DIR)/lef_pin_moved
PIN_MOVED     = adc_b_data[31]
define LEF_PIN_MOVE
$$1 == "PIN" { pin = $$2 }
$$1 == "END" { pin = "" }
FNR == NR { if ($$1 == "RECT" && pin != "") low[pin] = $$3; next }
pin == "adc_b_data[31]" && $$1 == "RECT" { pitch = low["adc_b_data[30]"] - $$3; $$3 -= pitch; $$5 -= pitch }
{ print }
END { if (!(pitch > 0)) { print "no pitch found for adc_b_data[31]" > "/dev/stderr"; exit 1 } }
endef
export LEF_PIN_MOVE

test-lef-pin-compare: scripts/compare_lef_pins.py
	@$(pin_reference)
	@mkdir -p $(PIN_MOVED_DIR)
	@awk "$$LEF_PIN_MOVE" $(PIN_REFERENCE_LEF) $(PIN_REFERENCE_LEF) > $(PIN_MOVED_DIR)/$(DESIGN).lef
	@$(PIN_COMPARE) --candidate $(PIN_MOVED_DIR)/$(DESIGN).lef > $(PIN_MOVED_DIR)/lef_pin_compare.txt; status=$$?; \
	cat $(PIN_MOVED_DIR)/lef_pin_compare.txt; \
	grep -q '^moved: adc_b_data\[31\] M4 ' $(PIN_MOVED_DIR)/lef_pin_compare.txt || status=0; \
	$(call refused,test-lef-pin-compare,$(PIN_MOVED_DIR)/lef_pin_compare.txt,$$status,compare_lef_pins: FAILED $(PIN_MOVED))
