# ---------------------------------------------------------------------------
# eco3.mk : ECO 3, the rs_ outputs cleared by the retimed reset
# ---------------------------------------------------------------------------
# ECO 3 mends four built layouts in metal: the part (on ECO 1), the 1.2 GHz
# grade, revision B (on ECO 2) and revision C. Each mended layout lies in
# build/eco3/NAME, with its RTL copy, its synthesis and its edited layout.
ECO3_DIR        = build/eco3
ECO3_PATCH      = eco/eco3_rs_retimed.patch
ECO3_FROZEN_RTL = $(sort $(wildcard rtl/*.sv))

# ---------------------------------------------------------------------------
# RTL copies
# ---------------------------------------------------------------------------
# Each copy is rtl/ with its layout's patches in order and ECO 3 last. The
# grade is release 1.1's RTL, as the part is, so both read one copy.
ECO3_part_PATCHES = eco/eco1_regport.patch
ECO3_revb_PATCHES = eco/eco1_regport.patch revb/revision.patch eco/eco2_status.patch
ECO3_revc_PATCHES = eco/eco1_regport.patch revb/revision.patch eco/eco2_status.patch \
                    revc/revision.patch revc/pattern_ring.patch revc/delay_rings.patch

ECO3_part_RTL_FILES = $(addprefix $(ECO3_DIR)/part/rtl/,$(notdir $(ECO3_FROZEN_RTL)))
ECO3_revb_RTL_FILES = $(addprefix $(ECO3_DIR)/revb/rtl/,$(sort $(notdir $(ECO3_FROZEN_RTL)) nlc_revision.sv))
ECO3_revc_RTL_FILES = $(addprefix $(ECO3_DIR)/revc/rtl/,$(sort $(notdir $(ECO3_FROZEN_RTL)) nlc_revision.sv))
ECO3_grade_RTL_FILES = $(ECO3_part_RTL_FILES)

.PHONY: eco3-rtl

eco3-rtl: $(ECO3_part_RTL_FILES) $(ECO3_revb_RTL_FILES) $(ECO3_revc_RTL_FILES)

# $(call eco3_rtl_rule,COPY) makes the RTL copy of build/eco3/COPY
define eco3_rtl_rule
$$(ECO3_$(1)_RTL_FILES) &: $$(ECO3_FROZEN_RTL) $$(ECO3_$(1)_PATCHES) $$(ECO3_PATCH)
	@rm -rf $$(ECO3_DIR)/$(1)/rtl && mkdir -p $$(ECO3_DIR)/$(1)/rtl
	cp $$(ECO3_FROZEN_RTL) $$(ECO3_DIR)/$(1)/rtl/
	for patch in $$(ECO3_$(1)_PATCHES) $$(ECO3_PATCH); do \
	    patch --no-backup-if-mismatch -p2 -d $$(ECO3_DIR)/$(1)/rtl < $$$$patch || exit 1; \
	done
	@test "$$$$(cd $$(ECO3_DIR)/$(1)/rtl && LC_ALL=C ls)" = "$$$$(printf '%s\n' $$(notdir $$(ECO3_$(1)_RTL_FILES)))" \
	    || { echo "eco3-rtl: $$(ECO3_DIR)/$(1)/rtl holds other files than its list"; exit 1; }
endef

$(foreach copy,part revb revc,$(eval $(call eco3_rtl_rule,$(copy))))

# ---------------------------------------------------------------------------
# Mended layouts
# ---------------------------------------------------------------------------
# Each runs in its base's own settings: the part's, the grade's, revision
# B's or revision C's. make eco3-NAME builds the base and the mended layout,
# and make eco3-NAME-TARGET runs a target on the mended layout.
.PHONY: eco3 eco3-part eco3-grade eco3-revb eco3-revc

eco3: eco3-part eco3-grade eco3-revb eco3-revc

eco3-part: eco1
	$(MAKE) --no-print-directory LAYOUT=eco3 eco3-layout

eco3-grade: g1200-gds
	$(MAKE) --no-print-directory GRADE=1200 LAYOUT=eco3 eco3-layout

eco3-revb: eco2
	$(MAKE) --no-print-directory REVISION=B LAYOUT=eco3 eco3-layout

eco3-revc: revc-gds
	$(MAKE) --no-print-directory REVISION=C LAYOUT=eco3 eco3-layout

# The sign-off's inputs of the four: the mended copies' synthesis, the
# hand-off views that the Liberty check and the pair read, and the benches.
.PHONY: eco3-inputs
eco3-inputs: eco3 eco3-rtl eco3-bench-sources
	$(foreach name,part grade revb revc,$(MAKE) --no-print-directory eco3-$(name)-eco3-synth eco3-$(name)-views && ) true

eco3-part-%:
	$(MAKE) --no-print-directory LAYOUT=eco3 $*

eco3-grade-%:
	$(MAKE) --no-print-directory GRADE=1200 LAYOUT=eco3 $*

eco3-revb-%:
	$(MAKE) --no-print-directory REVISION=B LAYOUT=eco3 $*

eco3-revc-%:
	$(MAKE) --no-print-directory REVISION=C LAYOUT=eco3 $*

ifeq ($(LAYOUT),eco3)
ECO3_LAYOUT_DIR    = $(ECO3_DIR)/$(ECO3_NAME)
ECO3_PNR_DIR       = $(ECO3_LAYOUT_DIR)/pnr
ECO3_BASE_FILES    = $(ECO3_BASE_DIR)/final.def $(ECO3_BASE_DIR)/final.gds
ECO3_BASES         = eco/eco3_bases.sha256
ECO3_BASE_CHECKED  = $(ECO3_PNR_DIR)/base.checked
ECO3_ENV           = ECO3_PNR_DIR=$(ECO3_PNR_DIR) ECO3_TOP_LAYER=$(or $(ECO3_TOP),M4)

.PHONY: eco3-layout eco3-base-check

eco3-layout: $(ECO3_PNR_DIR)/final.gds

# ---------------------------------------------------------------------------
# Released base
# ---------------------------------------------------------------------------
# The edit is metal alone on built masks, so its start must be the base's
# released DEF and GDS bit for bit. The checksums are listed by base name.
eco3-base-check: $(ECO3_BASE_CHECKED)

$(ECO3_BASE_CHECKED): $(ECO3_BASE_FILES) $(ECO3_BASES)
	@mkdir -p $(@D) && rm -f $@
	@for file in final.def final.gds; do \
	    want=$$(awk -v name=$(ECO3_NAME)/$$file '$$2 == name { print $$1 }' $(ECO3_BASES)); \
	    have=$$(sha256sum $(ECO3_BASE_DIR)/$$file | cut -d' ' -f1); \
	    test -n "$$want" || { echo "eco3: $(ECO3_BASES) lists no $(ECO3_NAME)/$$file"; exit 1; }; \
	    test "$$want" = "$$have" || { echo "eco3: $(ECO3_BASE_DIR)/$$file is not the released base, so the metal-only ECO stops here"; exit 1; }; \
	done
	@date -u '+%Y-%m-%d %H:%M UTC' > $@

# ---------------------------------------------------------------------------
# Metal-only edit, routing, extraction and GDS
# ---------------------------------------------------------------------------
# The router runs on four pinned threads with every held net's wiring FIXED.
$(ECO3_PNR_DIR)/routed.def $(ECO3_PNR_DIR)/final.odb: THREADS = 4

$(ECO3_PNR_DIR)/start.def: $(ECO3_BASE_CHECKED) scripts/eco_fixed_wires.py
	$(PYTHON) scripts/eco_fixed_wires.py hold --start $(ECO3_BASE_DIR)/final.def --out $@

$(ECO3_PNR_DIR)/routed.def: $(ECO3_PNR_DIR)/start.def flow/eco3.tcl $(FLOW_COMMON)
	$(call timed,19_eco3_$(ECO3_NAME),$(ECO3_ENV) ECO3_START_DEF=$(ECO3_PNR_DIR)/start.def $(PNR) flow/eco3.tcl)

$(ECO3_PNR_DIR)/final.def: $(ECO3_PNR_DIR)/routed.def scripts/eco_fixed_wires.py
	$(PYTHON) scripts/eco_fixed_wires.py release --start $(ECO3_BASE_DIR)/final.def --routed $< \
	    --out $@ --list $(ECO3_PNR_DIR)/rerouted.txt

$(ECO3_PNR_DIR)/final.odb: $(ECO3_PNR_DIR)/final.def flow/eco3_final.tcl $(FLOW_COMMON)
	$(call timed,20_eco3_$(ECO3_NAME)_final,$(ECO3_ENV) $(PNR) flow/eco3_final.tcl)

$(ECO3_PNR_DIR)/final.v $(ECO3_PNR_DIR)/final.spef: $(ECO3_PNR_DIR)/final.odb

$(ECO3_PNR_DIR)/final.gds: $(ECO3_PNR_DIR)/final.odb flow/stream_gds.py
	$(call timed,21_eco3_$(ECO3_NAME)_gds,$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO3_PNR_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --cells $(CELL_GDS) --allow-empty 'fake.*' --out $@)

# ---------------------------------------------------------------------------
# Synthesis of the mended copy
# ---------------------------------------------------------------------------
# The sign-off's reference netlist and the stages that the proofs take as
# hints. Revision C's layout starts from synthesis with the register port's
# shared pins remapped, so its copy is remapped the same way.
ECO3_SYNTH_DIR     = $(ECO3_LAYOUT_DIR)/synth
ECO3_SYNTH_NETLIST = $(ECO3_SYNTH_DIR)/$(DESIGN).v
ECO3_RTL_FILES     = $(ECO3_$(ECO3_RTL_COPY)_RTL_FILES)

.PHONY: eco3-synth eco3-layout-proof test-eco3-layout-proof

eco3-synth: $(ECO3_SYNTH_NETLIST) $(if $(filter revc,$(ECO3_NAME)),$(ECO3_SYNTH_DIR)/$(DESIGN)_remapped.v)

$(ECO3_SYNTH_NETLIST): $(ECO3_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	$(call synthesize_copy,eco3_$(ECO3_NAME)_synth,$(ECO3_SYNTH_DIR),$(ECO3_RTL_FILES))

$(ECO3_SYNTH_DIR)/$(DESIGN)_remapped.v: $(ECO3_SYNTH_NETLIST) scripts/reduce_shared_inputs.py
	$(call timed,eco3_$(ECO3_NAME)_remap,$(PYTHON) scripts/reduce_shared_inputs.py --ports --netlist $< \
	    --out $@ --report $(@D)/remapped.txt --lib $(LIBS_SS) --dont-use $(foreach cell,$(DONT_USE_CELLS),'$(cell)'))

# ---------------------------------------------------------------------------
# Proof of the mended netlist against the mended RTL
# ---------------------------------------------------------------------------
# On revision B the two STATUS bits that ECO 2 added lie in spare flops, so
# the hints name them by the flop that each bit's next-state net drives, as
# for ECO 2's own proof. The other layouts take synthesis's stages as they are.
ECO3_PROOF_HINTS = $(ECO3_LAYOUT_DIR)/proof_hints
ifeq ($(ECO3_NAME),revb)
ECO3_HINT_STAGES = $(ECO3_PROOF_HINTS)/stages
ECO3_HINT_FILES  = $(ECO3_PROOF_HINTS)/moved.txt
else
ECO3_HINT_STAGES = $(ECO3_SYNTH_DIR)/stages
ECO3_HINT_FILES  = $(ECO3_SYNTH_NETLIST)
endif

$(ECO3_PROOF_HINTS)/registers.tsv: $(FINAL_DIR)/final.v scripts/eco_register_map.py scripts/eco_find_nets.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_register_map.py --netlist $< --out $@ $(ECO2_REGISTERS)

$(ECO3_PROOF_HINTS)/moved.txt: $(ECO3_SYNTH_NETLIST) $(ECO3_PROOF_HINTS)/registers.tsv
	$(call moved_register_hints,$(ECO3_SYNTH_DIR)/stages,$(ECO3_PROOF_HINTS)/registers.tsv,$(ECO3_PROOF_HINTS))

eco3-layout-proof: $(FINAL_DIR)/final.v $(ECO3_RTL_FILES) $(ECO3_HINT_FILES) scripts/netlist_drop_ports.py
	$(call equivalence_proof,eco3_$(ECO3_NAME)_layout_vs_rtl,$(ECO3_LAYOUT_DIR)/proof_layout,$(FINAL_DIR)/final.v,$(ECO3_RTL_FILES),$(ECO3_HINT_STAGES))

# The base's own final netlist, whose rs_ gates still take the synchroniser's
# output, must be refused against the mended RTL.
test-eco3-layout-proof: $(ECO3_BASE_DIR)/final.v $(ECO3_RTL_FILES) $(ECO3_HINT_FILES) scripts/netlist_drop_ports.py
	$(call equivalence_refused,eco3_$(ECO3_NAME)_base_refused,$(ECO3_LAYOUT_DIR)/proof_base,$(ECO3_BASE_DIR)/final.v,$(ECO3_RTL_FILES),$(ECO3_HINT_STAGES))

# ---------------------------------------------------------------------------
# The rs_ outputs' asynchronous cone
# ---------------------------------------------------------------------------
# No static timing sees an asynchronous clear, so the final netlist is read
# for what can change the rs_ pins without a clock edge: every path back from
# them, through gates and through the set and clear pins of the registers it
# meets, must end at registers clocked on the rising reg_clk edge, and reach
# no input port. The base's netlist, whose gates take the synchroniser's
# output, must fail on reg_rst_n.
ECO3_CONE_DIR = $(CHECK_DIR)/rs_cone
ECO3_CONE     = $(PYTHON) scripts/rs_async_cone.py --liberty $(LIBS_SS) $(MACRO_LIBS) --outputs 'rs_*' --clock reg_clk

.PHONY: eco3-rs-cone test-eco3-rs-cone
eco3-rs-cone: $(FINAL_DIR)/final.v scripts/rs_async_cone.py
	@$(call fetch,$(FINAL_DIR)/final.v)
	@mkdir -p $(ECO3_CONE_DIR)
	@$(ECO3_CONE) --netlist $(call in_copy,$(FINAL_DIR)/final.v) --report $(ECO3_CONE_DIR)/mended.txt

test-eco3-rs-cone: $(ECO3_BASE_DIR)/final.v scripts/rs_async_cone.py
	@mkdir -p $(ECO3_CONE_DIR)
	@cp $(ECO3_BASE_DIR)/final.v $(ECO3_CONE_DIR)/base_final.v
	@$(ECO3_CONE) --netlist $(ECO3_CONE_DIR)/base_final.v --report $(ECO3_CONE_DIR)/base.txt \
	    > $(ECO3_CONE_DIR)/base.log 2>&1; status=$$?; \
	grep -E "^(faults|  |rs_async_cone)" $(ECO3_CONE_DIR)/base.log; \
	if [ $$status -eq 1 ] && grep -qE "^  input port reg_rst_n, with no register between, in the cone of [0-9]+ of 80 ports" $(ECO3_CONE_DIR)/base.log; then \
	    echo "test-eco3-rs-cone: the base's netlist, with reg_rst_n in the rs_ pins' cone, was refused, as it must"; \
	else echo "test-eco3-rs-cone: the base's netlist was not refused for reg_rst_n (exit $$status)"; exit 1; fi

# A copy of the base whose DEF has one cell moved by one site must be
# refused by the base check.
ECO3_BAD_BASE = $(ECO3_LAYOUT_DIR)/base_moved
.PHONY: test-eco3-base-check
test-eco3-base-check: $(ECO3_BASE_FILES) $(ECO3_BASES)
	@rm -rf $(ECO3_BAD_BASE) && mkdir -p $(ECO3_BAD_BASE)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r"^(    - \S+ \S+ .*?\( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1, flags=re.M), end="")' \
	    $(ECO3_BASE_DIR)/final.def > $(ECO3_BAD_BASE)/final.def
	@cp $(ECO3_BASE_DIR)/final.gds $(ECO3_BAD_BASE)/
	@! cmp -s $(ECO3_BASE_DIR)/final.def $(ECO3_BAD_BASE)/final.def || { echo "test-eco3-base-check: no cell was moved"; exit 1; }
	@diff $(ECO3_BASE_DIR)/final.def $(ECO3_BAD_BASE)/final.def | grep '^[<>]' || true
	@$(MAKE) --no-print-directory ECO3_BASE_DIR=$(ECO3_BAD_BASE) ECO3_PNR_DIR=$(ECO3_BAD_BASE)/pnr \
	    $(ECO3_BAD_BASE)/pnr/base.checked > $(ECO3_BAD_BASE)/check.txt 2>&1; status=$$?; cat $(ECO3_BAD_BASE)/check.txt; \
	if [ $$status -ne 0 ] && grep -q "is not the released base" $(ECO3_BAD_BASE)/check.txt; then \
	    echo "test-eco3-base-check: a base with one cell moved by a site was refused, as it must"; \
	else echo "test-eco3-base-check: a base with one cell moved by a site was not refused"; exit 1; fi
endif
