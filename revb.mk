# ---------------------------------------------------------------------------
# revb.mk : settings of revision B with spare cells (make REVISION=B ...)
# ---------------------------------------------------------------------------
# Revision B is release 1.1's RTL with the version field read from bit
# cells, laid out at 941 ps in the part's outline with its pins, clock, grid
# and flow settings, and with spare cells inserted after global placement.
# Every build folder lies under REVB_DIR, so that the part's stay as they
# are. Read by the Makefile ahead of everything else when REVISION is B.
REVB_DIR        = build/revb
BUILD           = $(REVB_DIR)
FINAL_DIR       = $(REVB_DIR)/pnr
CHECKS_ROOT     = $(REVB_DIR)/checks
VIEWS_DIR       = $(REVB_DIR)/views

# The released DEF and GDS of revision B are the fixed base of the metal-only
# ECO 2, so a rebuild must repeat them bit for bit. Synthesis, timing repair
# and the router may give other results on another thread count, so it is
# pinned.
override THREADS = 4

# ---------------------------------------------------------------------------
# RTL: release 1.1's RTL with the revision patch
# ---------------------------------------------------------------------------
FROZEN_RTL      = $(sort $(wildcard rtl/*.sv))
REVB_RTL_DIR    = $(REVB_DIR)/rtl
REVB_PATCHES    = eco/eco1_regport.patch revb/revision.patch
RTL_FILES       = $(sort $(addprefix $(REVB_RTL_DIR)/,$(notdir $(FROZEN_RTL)) nlc_revision.sv))

$(RTL_FILES) &: $(FROZEN_RTL) $(REVB_PATCHES)
	@rm -rf $(REVB_RTL_DIR) && mkdir -p $(REVB_RTL_DIR)
	cp $(FROZEN_RTL) $(REVB_RTL_DIR)/
	for patch in $(REVB_PATCHES); do \
	    patch --no-backup-if-mismatch -p2 -d $(REVB_RTL_DIR) < $$patch || exit 1; \
	done

.PHONY: rtl
rtl: $(RTL_FILES)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# Spare cells go in between global placement and scan stitching, so that
# the spare flops join the chains by location.
export STITCH_INPUT = 4_spares
SPARE_TABLE         = $(REVB_DIR)/pnr/spares.tsv
UTILISATION_ADDED   = $(SPARE_TABLE)

# ---------------------------------------------------------------------------
# Benches, sign-off and hand-off
# ---------------------------------------------------------------------------
# The benches read version 0x03 from the RTL copy (BENCH_VERSION), and the
# main bench runs on the cases made from it.
SIM_DIR               = $(REVB_DIR)/sim
WINDOW_CASES          = $(REVB_CASE_DIR)
WINDOW_CASE_FILES     = $(REVB_CASES)
SIGNOFF_CONFIG        = signoff/laredo_nlc_revb.toml
POWER_CONFIG          = $(SIGNOFF_CONFIG)
HANDOFF_LAYOUT_TARGET = gds
HANDOFF_SPEF_SOURCE   = flow/final.tcl
HANDOFF_GRADE         = 1.0625 GHz part revision B, clk 941 ps
HANDOFF_PREFIX        = revb-
HANDOFF_SPARES        = $(SPARE_TABLE)
EARLY_OUT             = build/signoff/revb-ci-early
FUNCTION_OUT          = build/signoff/revb-ci-function
FUNCTION_INPUTS       = $(REVB_CASES)

# ---------------------------------------------------------------------------
# Own checks of the layout
# ---------------------------------------------------------------------------
LAYOUT_CHECKS = revb-layout-proof test-revb-layout-proof lef-pin-compare test-lef-pin-compare \
                spare-cells test-spare-cells

.PHONY: revb-layout-proof test-revb-layout-proof spare-cells test-spare-cells

revb-layout-proof: $(FINAL_DIR)/final.v $(RTL_FILES) scripts/netlist_drop_ports.py
	$(call equivalence_proof,revb_layout_vs_rtl,$(REVB_DIR)/proof_layout,$(FINAL_DIR)/final.v,$(RTL_FILES),$(SYNTH_DIR)/stages)

# A copy of the final netlist with one XOR2 turned into an XNOR2 must be
# refused. The gate is one of the logic's, since a spare's output is open.
REVB_PROOF_BAD_DIR = $(REVB_DIR)/proof_bad
test-revb-layout-proof: $(FINAL_DIR)/final.v $(RTL_FILES) scripts/netlist_drop_ports.py
	@mkdir -p $(REVB_PROOF_BAD_DIR)
	@awk '!done && /^ *XOR2x1_ASAP7_75t_[LRS]+ _/ { sub(/XOR2x1/, "XNOR2x1"); print "mutated:", $$0 > "/dev/stderr"; done = 1 } { print } \
	    END { if (!done) { print "no XOR2x1 instance found" > "/dev/stderr"; exit 1 } }' \
	    $(FINAL_DIR)/final.v > $(REVB_PROOF_BAD_DIR)/final_xnor.v
	$(call equivalence_refused,revb_layout_bad,$(REVB_PROOF_BAD_DIR)/proof,$(REVB_PROOF_BAD_DIR)/final_xnor.v,$(RTL_FILES),$(SYNTH_DIR)/stages)

# Every spare and bit cell of the table in the final layout, with its master,
# near its planned place and with its pins as inserted
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

spare-cells: scripts/check_spares.py
	@$(call fetch,$(SPARE_TABLE) $(CHECK_DEF))
	@$(SPARE_CHECK) --table $(call in_copy,$(SPARE_TABLE)) --def $(call in_copy,$(CHECK_DEF)) \
	    | tee $(CHECK_DIR)/spare_cells.txt

# A copy of the final DEF with one spare NAND2 resized, one spare inverter
# removed, one spare XOR2 input taken off its tie and one bit cell moved a
# site from its twin must be refused for exactly these four cells.
SPARE_BAD_DIR = $(CHECK_DIR)/spare_cells_bad
test-spare-cells: scripts/check_spares.py tests/spare_faults.py
	@$(call fetch,$(SPARE_TABLE) $(CHECK_DEF))
	@mkdir -p $(SPARE_BAD_DIR)
	@$(PYTHON) tests/spare_faults.py --table $(call in_copy,$(SPARE_TABLE)) --def $(call in_copy,$(CHECK_DEF)) \
	    --out $(SPARE_BAD_DIR)/final.def > $(SPARE_BAD_DIR)/faults.txt
	@$(SPARE_CHECK) --table $(call in_copy,$(SPARE_TABLE)) --def $(SPARE_BAD_DIR)/final.def \
	    > $(SPARE_BAD_DIR)/spare_cells.txt; status=$$?; cat $(SPARE_BAD_DIR)/spare_cells.txt; \
	$(call refused,test-spare-cells,$(SPARE_BAD_DIR)/spare_cells.txt,$$status,check_spares: FAILED $$(cat $(SPARE_BAD_DIR)/faults.txt))

# ---------------------------------------------------------------------------
# Picture of the final layout with the spare cells marked
# ---------------------------------------------------------------------------
SPARE_PICTURE = $(FINAL_DIR)/final_spares.png

.PHONY: spare-picture
spare-picture: $(FINAL_DIR)/final.odb flow/picture.tcl
	$(call timed,8_picture_spares,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_MARK="spare*" \
	    PICTURE_IMAGE=$(SPARE_PICTURE) openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)
	convert $(SPARE_PICTURE) -resize 640x runs/b01_revb_final.png

# ---------------------------------------------------------------------------
# ECO 2's layout (make eco2-<target>)
# ---------------------------------------------------------------------------
# ECO 2 is metal alone on revision B, so its checks read revision B's plan,
# floorplan and chains, and ECO 2's final layout, RTL copy (set at the end
# of the Makefile, after the flow's rules took revision B's), bench copy and
# cases. The spare check holds revision B's untouched spares; ECO 2's own
# use of them is in the spare table of its hand-off.
ifeq ($(LAYOUT),eco2)
ECO2_DIR              = build/eco2
FINAL_DIR             = $(ECO2_DIR)/pnr
CHECKS_ROOT           = $(ECO2_DIR)/checks
VIEWS_DIR             = $(ECO2_DIR)/views
SIM_DIR               = $(ECO2_DIR)/sim
XCHECK_NETLIST        = $(FINAL_DIR)/final.v
WINDOW_BENCH_DIR      = $(ECO2_DIR)/bench/tb
WINDOW_CASES          = $(ECO2_DIR)/cases
WINDOW_CASE_FILES     = $(ECO2_CASES)
SIGNOFF_CONFIG        = signoff/laredo_nlc_eco2.toml
POWER_CONFIG          = $(SIGNOFF_CONFIG)
HANDOFF_LAYOUT_TARGET = eco2-layout
HANDOFF_SPEF_SOURCE   = flow/eco2_final.tcl
HANDOFF_GRADE         = 1.0625 GHz part revision B with ECO 2, clk 941 ps
HANDOFF_PREFIX        = eco2-
FUNCTION_OUT          = build/signoff/eco2-ci-function
FUNCTION_INPUTS       = $(ECO2_CASES) $(ECO2_BENCH_COPY)
LAYOUT_CHECKS         = eco2-layout-proof test-eco2-layout-proof lef-pin-compare test-lef-pin-compare \
                        eco2-base-check test-eco2-base-check
endif
