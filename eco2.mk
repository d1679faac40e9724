# ---------------------------------------------------------------------------
# eco2.mk : ECO 2 on the revision B layout
# ---------------------------------------------------------------------------
ECO2_DIR            = build/eco2
ECO2_RTL_DIR        = $(ECO2_DIR)/rtl
ECO2_SYNTH_DIR      = $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST  = $(ECO2_SYNTH_DIR)/$(DESIGN).v

ECO2_RELEASE_PATCH  = eco/eco1_regport.patch
ECO2_REVISION_PATCH = revb/revision.patch
ECO2_PATCH          = eco/eco2_status.patch

.PHONY: eco2-rtl eco2-synth

# ---------------------------------------------------------------------------
# Patched RTL copy
# ---------------------------------------------------------------------------
# Release 1.1, then revision B, then ECO 2, on rtl/ itself, because a grade
# or revision sets RTL_FILES to its own copy. Revision B adds nlc_revision.sv.
ECO2_FROZEN_RTL = $(sort $(wildcard rtl/*.sv))
ECO2_RTL_FILES  = $(addprefix $(ECO2_RTL_DIR)/,$(sort $(notdir $(ECO2_FROZEN_RTL)) nlc_revision.sv))

eco2-rtl: $(ECO2_RTL_FILES)

$(ECO2_RTL_FILES) &: $(ECO2_FROZEN_RTL) $(ECO2_RELEASE_PATCH) $(ECO2_REVISION_PATCH) $(ECO2_PATCH)
	@rm -rf $(ECO2_RTL_DIR) && mkdir -p $(ECO2_RTL_DIR)
	cp $(ECO2_FROZEN_RTL) $(ECO2_RTL_DIR)/
	patch --no-backup-if-mismatch -p2 -d $(ECO2_RTL_DIR) < $(ECO2_RELEASE_PATCH)
	patch --no-backup-if-mismatch -p2 -d $(ECO2_RTL_DIR) < $(ECO2_REVISION_PATCH)
	patch --no-backup-if-mismatch -p2 -d $(ECO2_RTL_DIR) < $(ECO2_PATCH)

# ---------------------------------------------------------------------------
# Synthesis of the patched copy
# ---------------------------------------------------------------------------
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_NETLIST): $(ECO2_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	$(call synthesize_copy,eco2_synth,$(ECO2_SYNTH_DIR),$(ECO2_RTL_FILES))
