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

# ---------------------------------------------------------------------------
# Released base of revision B
# ---------------------------------------------------------------------------
# ECO 2 is metal alone on revision B's released masks, so its start must be
# that release bit for bit. A rebuilt revision B is compared with the
# released checksums, and the ECO stops before it starts when they differ.
ECO2_BASE_DIR      = build/revb/pnr
ECO2_BASE_FILES    = $(ECO2_BASE_DIR)/final.def $(ECO2_BASE_DIR)/final.gds
ECO2_RELEASED      = revb/released.sha256
ECO2_PNR_DIR       = $(ECO2_DIR)/pnr
ECO2_BASE_CHECKED  = $(ECO2_PNR_DIR)/base.checked

.PHONY: eco2 eco2-base-check test-eco2-base-check eco2-layout

# $(call base_check,FOLDER) compares the DEF and GDS in FOLDER with the
# released checksums.
base_check = ( cd $(1) && sed 's| [^ ]*/| |' $(CURDIR)/$(ECO2_RELEASED) | sha256sum --check --strict )

eco2-base-check: $(ECO2_BASE_CHECKED)

# From the part's command line, a missing base is built first
ifneq ($(REVISION),B)
$(ECO2_BASE_FILES):
	$(MAKE) --no-print-directory REVISION=B gds
endif

$(ECO2_BASE_CHECKED): $(ECO2_BASE_FILES) $(ECO2_RELEASED)
	@mkdir -p $(@D) && rm -f $@
	@$(call base_check,$(ECO2_BASE_DIR)) || { echo "eco2: revision B's rebuilt layout is not the released base, so the metal-only ECO stops here"; exit 1; }
	@date -u '+%Y-%m-%d %H:%M UTC' > $@

# A copy of the base whose DEF has one cell moved by one site must be
# refused.
ECO2_BAD_BASE = $(ECO2_DIR)/base_moved
test-eco2-base-check: $(ECO2_BASE_FILES) $(ECO2_RELEASED)
	@rm -rf $(ECO2_BAD_BASE) && mkdir -p $(ECO2_BAD_BASE)
	@cp $(ECO2_BASE_FILES) $(ECO2_BAD_BASE)/
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r"^(    - spare13_nand2_0 .*?\( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1, flags=re.M), end="")' \
	    $(ECO2_BASE_DIR)/final.def > $(ECO2_BAD_BASE)/final.def
	@! cmp -s $(ECO2_BASE_DIR)/final.def $(ECO2_BAD_BASE)/final.def || { echo "test-eco2-base-check: the cell was not moved"; exit 1; }
	@diff $(ECO2_BASE_DIR)/final.def $(ECO2_BAD_BASE)/final.def | grep '^[<>]' || true
	@$(call base_check,$(ECO2_BAD_BASE)) > $(ECO2_BAD_BASE)/check.txt 2>&1; status=$$?; cat $(ECO2_BAD_BASE)/check.txt; \
	if [ $$status -ne 0 ] && grep -q "final.def: FAILED" $(ECO2_BAD_BASE)/check.txt; then \
	    echo "test-eco2-base-check: a base with one cell moved by a site was refused, as it must"; \
	else echo "test-eco2-base-check: a base with one cell moved by a site was not refused"; exit 1; fi

# ---------------------------------------------------------------------------
# Metal-only edit, routing, extraction and GDS
# ---------------------------------------------------------------------------
# The router runs on four pinned threads, on revision B's plan and
# constraints, with every held net's wiring FIXED.
eco2: eco2-layout
eco2-layout: $(ECO2_PNR_DIR)/final.gds

ECO2_ENV = PNR_DIR=$(ECO2_BASE_DIR) ECO2_PNR_DIR=$(ECO2_PNR_DIR)

$(ECO2_PNR_DIR)/routed.def $(ECO2_PNR_DIR)/final.odb: THREADS = 4

$(ECO2_PNR_DIR)/start.def: $(ECO2_BASE_CHECKED) scripts/eco_fixed_wires.py
	$(PYTHON) scripts/eco_fixed_wires.py hold --start $(ECO2_BASE_DIR)/final.def --out $@

$(ECO2_PNR_DIR)/routed.def: $(ECO2_PNR_DIR)/start.def flow/eco2.tcl $(FLOW_COMMON)
	$(call timed,16_eco2,$(ECO2_ENV) ECO2_START_DEF=$(ECO2_PNR_DIR)/start.def $(PNR) flow/eco2.tcl)

$(ECO2_PNR_DIR)/final.def: $(ECO2_PNR_DIR)/routed.def scripts/eco_fixed_wires.py
	$(PYTHON) scripts/eco_fixed_wires.py release --start $(ECO2_BASE_DIR)/final.def --routed $< \
	    --out $@ --list $(ECO2_PNR_DIR)/rerouted.txt

$(ECO2_PNR_DIR)/final.odb: $(ECO2_PNR_DIR)/final.def flow/eco2_final.tcl $(FLOW_COMMON)
	$(call timed,17_eco2_final,$(ECO2_ENV) $(PNR) flow/eco2_final.tcl)

$(ECO2_PNR_DIR)/final.v $(ECO2_PNR_DIR)/final.spef: $(ECO2_PNR_DIR)/final.odb

$(ECO2_PNR_DIR)/final.gds: $(ECO2_PNR_DIR)/final.odb flow/stream_gds.py
	$(call timed,18_eco2_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO2_PNR_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --cells $(CELL_GDS) --allow-empty 'fake.*' --out $@)

# ---------------------------------------------------------------------------
# Proof of the edited netlist against the patched RTL
# ---------------------------------------------------------------------------
# The hints are the stages of the patched copy's synthesis, which name the
# two seen bits by the flops that synthesis made for them. The edit holds
# them in spare flops of revision B, so the hints are given the flop that
# flow/eco2.tcl drives from each bit's next-state net. Without that the
# search leaves read_value_q[5] and [6] undecided and ends with no verdict.
ECO2_PROOF_DIR   = $(ECO2_DIR)/proof_layout
ECO2_PROOF_HINTS = $(ECO2_DIR)/proof_hints
ECO2_REGISTERS   = u_regs.status_seen_a=eco2_next_a u_regs.status_seen_b=eco2_next_b

.PHONY: eco2-layout-proof test-eco2-layout-proof

$(ECO2_PROOF_HINTS)/registers.tsv: $(ECO2_PNR_DIR)/final.v scripts/eco_register_map.py scripts/eco_find_nets.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_register_map.py --netlist $< --out $@ $(ECO2_REGISTERS)

$(ECO2_PROOF_HINTS)/moved.txt: $(ECO2_SYNTH_NETLIST) $(ECO2_PROOF_HINTS)/registers.tsv
	$(call moved_register_hints,$(ECO2_SYNTH_DIR)/stages,$(ECO2_PROOF_HINTS)/registers.tsv,$(ECO2_PROOF_HINTS))

eco2-layout-proof: $(ECO2_PNR_DIR)/final.v $(ECO2_RTL_FILES) $(ECO2_PROOF_HINTS)/moved.txt scripts/netlist_drop_ports.py
	$(call equivalence_proof,eco2_layout_vs_patched,$(ECO2_PROOF_DIR),$(ECO2_PNR_DIR)/final.v,$(ECO2_RTL_FILES),$(ECO2_PROOF_HINTS)/stages)

# A copy of the final netlist whose hold term of both seen bits
# (spare13_nor2_1) is an OR2 must be refused.
ECO2_PROOF_BAD_DIR = $(ECO2_DIR)/proof_bad
test-eco2-layout-proof: $(ECO2_PNR_DIR)/final.v $(ECO2_RTL_FILES) $(ECO2_PROOF_HINTS)/moved.txt scripts/netlist_drop_ports.py
	@mkdir -p $(ECO2_PROOF_BAD_DIR)
	@awk '!done && /^ *NOR2x1_ASAP7_75t_R spare13_nor2_1 / { sub(/NOR2x1/, "OR2x2"); print "mutated:", $$0 > "/dev/stderr"; done = 1 } { print } \
	    END { if (!done) { print "no NOR2x1 spare13_nor2_1 found" > "/dev/stderr"; exit 1 } }' \
	    $(ECO2_PNR_DIR)/final.v > $(ECO2_PROOF_BAD_DIR)/final_or.v
	$(call equivalence_refused,eco2_layout_bad,$(ECO2_PROOF_BAD_DIR)/proof,$(ECO2_PROOF_BAD_DIR)/final_or.v,$(ECO2_RTL_FILES),$(ECO2_PROOF_HINTS)/stages)

# ---------------------------------------------------------------------------
# Close view of the edit, before and after
# ---------------------------------------------------------------------------
# The window holds the five clusters that the edit uses and the version
# bits 0 to 2. The small copies in runs/ are the ones the run record shows.
ECO2_PICTURE_AREA = 12.0 37.0 68.0 56.0

.PHONY: eco2-picture

eco2-picture: $(ECO2_PNR_DIR)/final.def flow/picture.tcl
	$(call timed,eco2_picture_before,QT_QPA_PLATFORM=offscreen PNR_DIR=$(ECO2_BASE_DIR) PICTURE_STAGE=final \
	    PICTURE_AREA="$(ECO2_PICTURE_AREA)" PICTURE_MARK="spare*" PICTURE_IMAGE=$(ECO2_DIR)/before.png \
	    openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)
	$(call timed,eco2_picture_after,QT_QPA_PLATFORM=offscreen PNR_DIR=$(ECO2_PNR_DIR) PICTURE_STAGE=final \
	    PICTURE_AREA="$(ECO2_PICTURE_AREA)" PICTURE_MARK="spare*" PICTURE_NETS="eco2_*" \
	    PICTURE_IMAGE=$(ECO2_DIR)/after.png openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)
	convert $(ECO2_DIR)/before.png -resize 800x -colors 16 PNG8:runs/e02_before.png
	convert $(ECO2_DIR)/after.png -resize 800x -colors 16 PNG8:runs/e02_after.png
