# ---------------------------------------------------------------------------
# flow.mk : settings and stages from synthesis to GDS
# ---------------------------------------------------------------------------
FLOW_HOME          ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR             = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR             = $(PLATFORM_DIR)/lef

# ---------------------------------------------------------------------------
# Libraries and cells
# ---------------------------------------------------------------------------
# LVT is the main flavour and comes first. RVT and SLVT are there for repair
# and late paths.
VT_FLAVOURS = LVT RVT SLVT
corner_libs = $(strip $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz))

export LIBS_SS    = $(call corner_libs,SS)
export LIBS_FF    = $(call corner_libs,FF)
export LIBS_TT    = $(call corner_libs,TT)
export MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef
PYTHON_KLAYOUT    ?= $(or $(PYTHON_EXE),python3)

# Fractional sizes are barred for pin access. Flops without a scan twin and
# latches are barred so that every register can take a scan flop. The one
# asynchronous flop left (DFFASRHQN) serves the reset synchronisers, which
# stay off the chains. Scan flops come in by the swap, clock gates by the RTL.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx* SDF* ICG*

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
export SYNTH_DIR  = $(BUILD)/synth
export PNR_DIR    = $(BUILD)/pnr
# The mode files of a speed grade lie in SDC_DIR, and each sources the
# constraints that the grades share.
export SDC_DIR   ?= constraints
export SDC_FILE   = $(SDC_DIR)/func.sdc
export RTL_FILES
SYNTH_NETLIST     = $(SYNTH_DIR)/$(DESIGN).v

# The netlist that layout starts from, which a revision may rewrite after
# synthesis (REMAPPED_NETLIST)
export LAYOUT_NETLIST = $(or $(REMAPPED_NETLIST),$(SYNTH_NETLIST))

# Synthesis reads the RTL of the layout's own level, even where checks of a
# later level change RTL_FILES (ECO 2 on revision B)
$(SYNTH_NETLIST): RTL_FILES := $(RTL_FILES)
SDC_FILES         = $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc constraints/laredo_nlc.sdc
FLOW_COMMON       = flow/common.tcl tools/pnr_hooks.tcl $(SDC_FILES)
PLAN              = $(PNR_DIR)/plan.tcl
MACRO_POWER_LIBS  = $(foreach lib,$(MACRO_LIBS),$(BUILD)/macros/$(notdir $(lib)))

# Runs a step with its log under $(BUILD)/logs and its wall time in
# $(BUILD)/logs/NAME.seconds; the log's tail is shown when the step fails.
define timed
	@mkdir -p $(BUILD)/logs
	@echo "== $(1)"
	@start=$$(date +%s.%N); \
	( $(2) ) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", b - a }' > $(BUILD)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -n 40 $(BUILD)/logs/$(1).log; echo "$(1) failed, see $(BUILD)/logs/$(1).log"; fi; \
	exit $$status
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
.PHONY: synth floorplan power scan place cts groute route eco final gds clock-report test-clock-report timing picture check-floorplan test-check-floorplan runtimes clean-flow

synth:     $(LAYOUT_NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
power:     $(PNR_DIR)/2_power.odb
scan:      $(PNR_DIR)/3_scan_swap.odb
place:     $(PNR_DIR)/6_detail_place.odb
cts:       $(PNR_DIR)/8_repair_timing.odb
groute:    $(PNR_DIR)/9_global_route.odb
route:     $(PNR_DIR)/10_detail_route.odb
eco:       $(PNR_DIR)/11_eco.odb
final:     $(PNR_DIR)/final.odb
gds:       $(PNR_DIR)/final.gds $(MACRO_POWER_LIBS)

$(PLAN): $(LAYOUT_NETLIST) flow/plan_floorplan.py flow/floorplan.toml
	@mkdir -p $(PNR_DIR)
	$(call timed,1_plan,$(PYTHON) flow/plan_floorplan.py --settings flow/floorplan.toml \
	    --netlist $(LAYOUT_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --tcl $(PLAN) --json $(PNR_DIR)/plan.json)

$(PNR_DIR)/1_floorplan.odb: $(PLAN) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_COMMON)
	$(call timed,1_floorplan,$(PNR) flow/floorplan.tcl)

$(PNR_DIR)/2_power.odb: $(PNR_DIR)/1_floorplan.odb flow/power.tcl $(FLOW_COMMON)
	$(call timed,2_power,$(PNR) flow/power.tcl)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call timed,3_scan_swap,$(PNR) flow/scan_swap.tcl)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call timed,4_global_place,$(PNR) flow/global_place.tcl)

# A revision may edit the placed design ahead of stitching (STITCH_INPUT).
# The spare stage is revision B's.
export STITCH_INPUT ?= 4_global_place

# The spare cells count in the starting utilisation, whose window the
# utilisation script holds.
$(PNR_DIR)/4_spares.odb: $(PNR_DIR)/4_global_place.odb flow/spares.tcl scripts/utilisation.py $(FLOW_COMMON)
	$(call timed,4_spares,$(PNR) flow/spares.tcl && \
	    $(PYTHON) scripts/utilisation.py --settings flow/floorplan.toml --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	        --floorplan $(PNR_DIR)/1_floorplan.def --def $(PNR_DIR)/4_spares.def --added $(PNR_DIR)/spares.tsv)

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/$(STITCH_INPUT).odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call timed,5_scan_stitch,$(PNR) flow/scan_stitch.tcl)

$(PNR_DIR)/6_detail_place.odb: $(PNR_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call timed,6_detail_place,$(PNR) flow/detail_place.tcl)

$(PNR_DIR)/7_clock_tree.odb: $(PNR_DIR)/6_detail_place.odb flow/clock_tree.tcl $(FLOW_COMMON)
	$(call timed,7_clock_tree,$(PNR) flow/clock_tree.tcl)

$(PNR_DIR)/8_repair_timing.odb: $(PNR_DIR)/7_clock_tree.odb flow/repair_timing.tcl $(FLOW_COMMON)
	$(call timed,8_repair_timing,$(PNR) flow/repair_timing.tcl)

$(PNR_DIR)/9_global_route.odb: $(PNR_DIR)/8_repair_timing.odb flow/global_route.tcl flow/power_recovery.tcl $(FLOW_COMMON)
	$(call timed,9_global_route,$(PNR) flow/global_route.tcl)

$(PNR_DIR)/10_detail_route.odb: $(PNR_DIR)/9_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call timed,10_detail_route,$(PNR) flow/detail_route.tcl)

$(PNR_DIR)/11_eco.odb: $(PNR_DIR)/10_detail_route.odb flow/eco.tcl $(FLOW_COMMON)
	$(call timed,11_eco,$(PNR) flow/eco.tcl)

$(PNR_DIR)/final.odb: $(PNR_DIR)/11_eco.odb flow/final.tcl $(FLOW_COMMON)
	$(call timed,12_final,$(PNR) flow/final.tcl)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb

# Run-time copies of the register files' Liberty without their own power,
# for the sign-off power and drop analysis
$(BUILD)/macros/%.lib: $(LIB_DIR)/%.lib scripts/macro_power_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_power_liberty.py --lib $< --out $@

# Cells come from the kit's GDS. The register files have none, so they
# stay empty, as the kit ships them.
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/stream_gds.py
	$(call timed,13_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(PNR_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --cells $(CELL_GDS) --allow-empty 'fake.*' --out $@)

# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------
timing: $(PNR_DIR)/6_detail_place.odb flow/report_timing.tcl
	$(call timed,7_timing_func,MODE=func $(PNR) flow/report_timing.tcl)
	$(call timed,7_timing_shift,MODE=shift $(PNR) flow/report_timing.tcl)

# The picture comes from OpenROAD's own viewer, which reads the DEF.
export PICTURE_STAGE ?= 6_detail_place
picture: $(PNR_DIR)/$(PICTURE_STAGE).odb flow/picture.tcl
	$(call timed,8_picture,QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)

check-floorplan: $(PNR_DIR)/6_detail_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --settings flow/floorplan.toml \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/6_detail_place.def \
	    $(if $(UTILISATION_ADDED),--added $(UTILISATION_ADDED))

# The bad case must be refused for exactly its planted faults.
BAD_CASE_FAULTS = utilisation, macro_orientation, keepout, pin_sides, pin_layers, pin_twins, routing_layers, scan_clocks
test-check-floorplan: scripts/check_floorplan.py tests/cases/floorplan_bad.def
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan.py --settings flow/floorplan.toml \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	    > $(BUILD)/check_floorplan_bad.txt; status=$$?; cat $(BUILD)/check_floorplan_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -qxF "check_floorplan: FAILED $(BAD_CASE_FAULTS)" $(BUILD)/check_floorplan_bad.txt; \
	then echo "test-check-floorplan: the bad case was not refused for its planted faults"; exit 1; fi; \
	echo "test-check-floorplan: the bad case was refused for its planted faults"

# Insertion delay, skew, port-register spread and clock-pin slew of the
# final layout at each corner, against the specification's targets
CLOCK_CORNERS = ss tt ff
clock-report: $(FINAL_DIR)/final.odb scripts/clock_report.tcl
	@mkdir -p $(FINAL_DIR)/reports
	@for corner in $(CLOCK_CORNERS); do \
	    rm -f $(FINAL_DIR)/reports/clock_$$corner.txt; \
	    CORNER=$$corner STAGE=final SPEF=$(FINAL_DIR)/final.spef REPORT=$(FINAL_DIR)/reports/clock_$$corner.txt \
	        PNR_DIR=$(FINAL_DIR) $(PNR) scripts/clock_report.tcl > $(BUILD)/logs/14_clock_$$corner.log 2>&1 \
	        || echo "clock report $$corner: FAIL, see $(BUILD)/logs/14_clock_$$corner.log" \
	            > $(FINAL_DIR)/reports/clock_$$corner.txt; \
	done
	@cat $(foreach corner,$(CLOCK_CORNERS),$(FINAL_DIR)/reports/clock_$(corner).txt) > $(FINAL_DIR)/reports/clock_tree.rpt
	@cat $(FINAL_DIR)/reports/clock_tree.rpt
	@! grep -q "^clock report .*FAIL" $(FINAL_DIR)/reports/clock_tree.rpt

# The SS report must fail against a skew bound of 10 ps, below the tree's own
test-clock-report: $(FINAL_DIR)/final.odb scripts/clock_report.tcl
	@mkdir -p $(BUILD)/clock_bad
	@CORNER=ss STAGE=final SPEF=$(FINAL_DIR)/final.spef REPORT=$(BUILD)/clock_bad/clock_ss.txt SKEW_LIMIT_PS=10 \
	    PNR_DIR=$(FINAL_DIR) $(PNR) scripts/clock_report.tcl > $(BUILD)/logs/14_clock_bad.log 2>&1; \
	if grep -q "^clock report ss: FAIL .*skew" $(BUILD)/clock_bad/clock_ss.txt; \
	then echo "test-clock-report: a 10 ps skew bound was refused, as it must"; \
	else echo "test-clock-report: a 10 ps skew bound was not refused"; exit 1; fi

runtimes:
	@for f in $(BUILD)/logs/*.seconds; do printf '%-18s %8s s\n' $$(basename $$f .seconds) $$(cat $$f); done

clean-flow:
	rm -rf $(PNR_DIR) $(SYNTH_DIR) $(BUILD)/logs
