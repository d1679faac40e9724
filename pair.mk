# ---------------------------------------------------------------------------
# pair.mk : the abutted pair of revision C
# ---------------------------------------------------------------------------
# The pair holds two hardened copies of revision C and nothing else. It is
# laid out from revision C's views, so every target here waits for them.
PAIR_DIR        = build/pair
PAIR_SYNTH_DIR  = $(PAIR_DIR)/synth
PAIR_PNR_DIR    = $(PAIR_DIR)/pnr
PAIR_RTL        = pair/laredo_nlc_pair.sv
PAIR_NETLIST    = $(PAIR_SYNTH_DIR)/laredo_nlc_pair.v
PAIR_THREADS    = 4
PAIR_CONFIG     = signoff/laredo_nlc_pair.toml
PAIR_SDC_FILES  = constraints/pair/func.sdc constraints/pair/shift.sdc constraints/pair/pair.sdc

PAIR_COPY_VIEWS = $(REVC_DIR)/views
PAIR_COPY_LEF   = $(PAIR_COPY_VIEWS)/laredo_nlc.lef
PAIR_COPY_GDS   = $(PAIR_COPY_VIEWS)/laredo_nlc.gds
PAIR_COPY_LIBS  = $(foreach corner,ss tt ff,$(foreach mode,func shift,$(PAIR_COPY_VIEWS)/laredo_nlc_$(corner)_$(mode).lib))
PAIR_COPY_SS    = $(PAIR_COPY_VIEWS)/laredo_nlc_ss_func.lib

export PAIR_PNR_DIR PAIR_NETLIST PAIR_COPY_LEF

# Runs a step of the pair with its log and wall time in $(PAIR_DIR)/logs
define pair_step
	@mkdir -p $(PAIR_DIR)/logs
	@echo "== pair $(1)"
	@start=$$(date +%s.%N); \
	( $(2) ) > $(PAIR_DIR)/logs/$(1).log 2>&1; status=$$?; \
	awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", b - a }' > $(PAIR_DIR)/logs/$(1).seconds; \
	if [ $$status -ne 0 ]; then tail -n 40 $(PAIR_DIR)/logs/$(1).log; echo "pair $(1) failed, see $(PAIR_DIR)/logs/$(1).log"; fi; \
	exit $$status
endef

.PHONY: pair-views pair-synth pair-floorplan pair-gds pair-layout

# ---------------------------------------------------------------------------
# Revision C's views
# ---------------------------------------------------------------------------
# Revision C's own make call builds them, so the rule stands only on the
# part's command line, where revision C's view rules are not read.
pair-views: $(PAIR_COPY_LEF) $(PAIR_COPY_GDS) $(PAIR_COPY_LIBS)

ifeq ($(GRADE)$(REVISION),)
$(PAIR_COPY_LEF) $(PAIR_COPY_GDS) $(PAIR_COPY_LIBS) &:
	$(MAKE) --no-print-directory REVISION=C views
endif

# ---------------------------------------------------------------------------
# Netlist and layout
# ---------------------------------------------------------------------------
pair-synth: $(PAIR_NETLIST)

pair-floorplan: $(PAIR_PNR_DIR)/1_floorplan.odb

pair-gds pair-layout: $(PAIR_PNR_DIR)/final.gds

$(PAIR_PNR_DIR)/1_floorplan.odb: $(PAIR_NETLIST) $(PAIR_COPY_LEF) flow/pair/floorplan.tcl
	@mkdir -p $(PAIR_PNR_DIR)
	$(call pair_step,1_floorplan,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/floorplan.tcl)

$(PAIR_PNR_DIR)/2_power.odb: $(PAIR_PNR_DIR)/1_floorplan.odb flow/pair/power.tcl
	$(call pair_step,2_power,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/power.tcl)

$(PAIR_PNR_DIR)/3_pin_wires.odb: $(PAIR_PNR_DIR)/2_power.odb flow/pair/pin_wires.tcl
	$(call pair_step,3_pin_wires,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/pin_wires.tcl)

$(PAIR_PNR_DIR)/final.odb: $(PAIR_PNR_DIR)/3_pin_wires.odb flow/pair/final.tcl
	$(call pair_step,4_final,THREADS=$(PAIR_THREADS) $(PNR_PAIR) flow/pair/final.tcl)

# The copies' cells come from revision C's GDS, the vias of the grid from
# the technology LEF.
$(PAIR_PNR_DIR)/final.gds: $(PAIR_PNR_DIR)/final.odb $(PAIR_COPY_GDS) flow/stream_gds.py
	$(call pair_step,5_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(PAIR_PNR_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(PAIR_COPY_LEF) \
	    --cells $(PAIR_COPY_GDS) --allow-empty 'fake.*' --out $@)
