# ---------------------------------------------------------------------------
# eco.mk : ECO 1 on the release 1.0 layout
# ---------------------------------------------------------------------------
export ECO_PNR_DIR  = $(ECO_DIR)/pnr
ECO_RTL_DIR         = $(ECO_DIR)/rtl
ECO_PATCH           = eco/eco1_regport.patch

ECO_SYNTH_DIR       = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST   = $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_PROOF       = $(ECO_DIR)/rtl_proof.passed
ECO_BAD_PATCH       = eco/tests/eco1_regport_not_neutral.patch
ECO_BAD_DIR         = $(ECO_DIR)/not_neutral

.PHONY: eco1 eco1-layout eco1-rtl eco1-rtl-proof test-eco1-rtl-proof eco1-layout-proof

eco1: eco1-layout eco1-layout-proof

eco1-layout: $(ECO_PNR_DIR)/final.gds

# ---------------------------------------------------------------------------
# Patched RTL copy
# ---------------------------------------------------------------------------
ECO_RTL_FILES = $(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL_FILES)))

# The copy and its proof read the frozen RTL, even where the checks of a
# later level change RTL_FILES (ECO 3 on the part)
$(ECO_RTL_FILES) $(ECO_RTL_PROOF): RTL_FILES := $(RTL_FILES)

eco1-rtl: $(ECO_RTL_FILES)

$(ECO_RTL_FILES) &: $(RTL_FILES) $(ECO_PATCH)
	@rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_FILES) $(ECO_RTL_DIR)/
	patch --no-backup-if-mismatch -p2 -d $(ECO_RTL_DIR) < $(ECO_PATCH)

# ---------------------------------------------------------------------------
# Proof that the patched copy equals the frozen RTL
# ---------------------------------------------------------------------------
# Both ways round: the patched copy's synthesis against the frozen RTL, and
# the frozen synthesis against the patched copy. The layout waits for both.
$(ECO_SYNTH_NETLIST): $(ECO_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	$(call synthesize_copy,eco1_synth,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

eco1-rtl-proof: $(ECO_RTL_PROOF)

$(ECO_RTL_PROOF): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(ECO_RTL_FILES) scripts/netlist_drop_ports.py
	@rm -f $@
	$(call equivalence_proof,eco1_patched_vs_frozen,$(ECO_DIR)/proof_patched,$(ECO_SYNTH_NETLIST),$(RTL_FILES),$(ECO_SYNTH_DIR)/stages)
	$(call equivalence_proof,eco1_frozen_vs_patched,$(ECO_DIR)/proof_frozen,$(SYNTH_NETLIST),$(ECO_RTL_FILES),$(SYNTH_DIR)/stages)
	@date -u '+%Y-%m-%d %H:%M UTC' > $@

# A copy whose busy flag also takes finish_ready, which is not neutral,
# must be refused.
test-eco1-rtl-proof: $(RTL_FILES) $(ECO_BAD_PATCH) $(SDC_FILES) $(SYNTH_SCRIPT)
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)/rtl
	cp $(RTL_FILES) $(ECO_BAD_DIR)/rtl/
	patch --no-backup-if-mismatch -p2 -d $(ECO_BAD_DIR)/rtl < $(ECO_BAD_PATCH)
	$(call synthesize_copy,eco1_bad_synth,$(ECO_BAD_DIR)/synth,$(addprefix $(ECO_BAD_DIR)/rtl/,$(notdir $(RTL_FILES))))
	$(call equivalence_refused,eco1_bad_vs_frozen,$(ECO_BAD_DIR)/proof,$(ECO_BAD_DIR)/synth/$(DESIGN).v,$(RTL_FILES),$(ECO_BAD_DIR)/synth/stages)

# The edited layout's netlist against the patched copy
eco1-layout-proof: $(ECO_PNR_DIR)/final.v $(ECO_RTL_FILES) scripts/netlist_drop_ports.py
	$(call equivalence_proof,eco1_layout_vs_patched,$(ECO_DIR)/proof_layout,$(ECO_PNR_DIR)/final.v,$(ECO_RTL_FILES),$(SYNTH_DIR)/stages)

# ---------------------------------------------------------------------------
# Layout edit, routing, extraction and GDS
# ---------------------------------------------------------------------------
# Four threads, pinned so that the router repeats the same wires
$(ECO_PNR_DIR)/final.odb: THREADS = 4
$(ECO_PNR_DIR)/final.odb: $(PNR_DIR)/final.odb $(ECO_RTL_PROOF) flow/eco1.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_PNR_DIR)
	$(call timed,14_eco1,$(PNR) flow/eco1.tcl)

$(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.spef: $(ECO_PNR_DIR)/final.odb

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/stream_gds.py
	$(call timed,15_eco1_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO_PNR_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --cells $(CELL_GDS) --allow-empty 'fake.*' --out $@)

# ---------------------------------------------------------------------------
# Close view of the edit, before and after
# ---------------------------------------------------------------------------
# The small copies in runs/ are the ones the run record shows.
ECO_PICTURE_AREA = 23.5 41.0 32.5 48.0

.PHONY: eco1-picture

eco1-picture: $(ECO_PNR_DIR)/final.odb flow/picture.tcl
	$(call timed,eco1_picture_before,QT_QPA_PLATFORM=offscreen PNR_DIR=$(PNR_DIR) PICTURE_STAGE=final \
	    PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_MARK="_46276_" PICTURE_IMAGE=$(ECO_DIR)/before.png \
	    openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)
	$(call timed,eco1_picture_after,QT_QPA_PLATFORM=offscreen PNR_DIR=$(ECO_PNR_DIR) PICTURE_STAGE=final \
	    PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_MARK="eco1_*" PICTURE_IMAGE=$(ECO_DIR)/after.png \
	    openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)
	convert $(ECO_DIR)/before.png -resize 640x -colors 8 PNG8:runs/e01_before.png
	convert $(ECO_DIR)/after.png -resize 640x -colors 8 PNG8:runs/e01_after.png
