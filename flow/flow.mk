# ---------------------------------------------------------------------------
# flow.mk : settings and stages from synthesis to detailed placement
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
export MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
export TECH_LEF   = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS  = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef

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
export SDC_FILE   = constraints/func.sdc
export RTL_FILES
SYNTH_NETLIST     = $(SYNTH_DIR)/$(DESIGN).v
SDC_FILES         = $(wildcard constraints/*.sdc)
FLOW_COMMON       = flow/common.tcl $(SDC_FILES)
PLAN              = $(PNR_DIR)/plan.tcl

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
.PHONY: synth floorplan power scan place timing picture check-floorplan test-check-floorplan runtimes clean-flow

synth:     $(SYNTH_NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
power:     $(PNR_DIR)/2_power.odb
scan:      $(PNR_DIR)/3_scan_swap.odb
place:     $(PNR_DIR)/6_detail_place.odb

$(PLAN): $(SYNTH_NETLIST) flow/plan_floorplan.py flow/floorplan.toml
	@mkdir -p $(PNR_DIR)
	$(call timed,1_plan,$(PYTHON) flow/plan_floorplan.py --settings flow/floorplan.toml \
	    --netlist $(SYNTH_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --tcl $(PLAN) --json $(PNR_DIR)/plan.json)

$(PNR_DIR)/1_floorplan.odb: $(PLAN) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_COMMON)
	$(call timed,1_floorplan,$(PNR) flow/floorplan.tcl)

$(PNR_DIR)/2_power.odb: $(PNR_DIR)/1_floorplan.odb flow/power.tcl $(FLOW_COMMON)
	$(call timed,2_power,$(PNR) flow/power.tcl)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call timed,3_scan_swap,$(PNR) flow/scan_swap.tcl)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call timed,4_global_place,$(PNR) flow/global_place.tcl)

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call timed,5_scan_stitch,$(PNR) flow/scan_stitch.tcl)

$(PNR_DIR)/6_detail_place.odb: $(PNR_DIR)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call timed,6_detail_place,$(PNR) flow/detail_place.tcl)

# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------
timing: $(PNR_DIR)/6_detail_place.odb flow/report_timing.tcl
	$(call timed,7_timing_func,MODE=func $(PNR) flow/report_timing.tcl)
	$(call timed,7_timing_shift,MODE=shift $(PNR) flow/report_timing.tcl)

# The picture comes from OpenROAD's own viewer, which reads the DEF.
picture: $(PNR_DIR)/6_detail_place.odb flow/picture.tcl
	$(call timed,8_picture,QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)

check-floorplan: $(PNR_DIR)/6_detail_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --settings flow/floorplan.toml \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/6_detail_place.def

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

runtimes:
	@for f in $(BUILD)/logs/*.seconds; do printf '%-18s %8s s\n' $$(basename $$f .seconds) $$(cat $$f); done

clean-flow:
	rm -rf $(PNR_DIR) $(SYNTH_DIR) $(BUILD)/logs
