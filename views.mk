# ---------------------------------------------------------------------------
# views.mk : hand-off views of the final layout and their check
# ---------------------------------------------------------------------------
VIEWS_DIR     ?= build/views
VIEW_THREADS  ?= 2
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

.PHONY: views liberty-check test-liberty-check

views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SDC)

# ---------------------------------------------------------------------------
# Inputs, copied so that a new layout run can't change them midway
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/input/final.%: $(PNR_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).%: $(VIEWS_DIR)/input/final.%
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The models are written without driving cells, because the writer counts
# the clock port's driver into every arc. A chip gives its own drivers.
$(VIEWS_DIR)/sdc/laredo_nlc_model.sdc: constraints/laredo_nlc.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@ && ! cmp -s $< $@ || { echo "driving cells not removed from $@"; exit 1; }

$(VIEWS_DIR)/sdc/%_model.sdc: constraints/%.sdc $(VIEWS_DIR)/sdc/laredo_nlc_model.sdc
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
    $(VIEWS_DIR)/reference/port_timing_$(case).rpt constraints/$(word 2,$(subst _, ,$(case))).sdc)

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
	    constraints/func.sdc > /dev/null; status=$$?; cat $(PERTURBED_DIR)/liberty_check.txt; \
	if [ $$status -eq 1 ] && grep -q "1 over the limit" $(PERTURBED_DIR)/liberty_check.txt \
	    && grep -q "^  over: setup dec_valid rise clk " $(PERTURBED_DIR)/liberty_check.txt; then \
	    echo "test-liberty-check: the perturbed arc was refused, as it must"; \
	else echo "test-liberty-check: the perturbed arc was not caught (exit $$status)"; exit 1; fi
