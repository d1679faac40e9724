# ---------------------------------------------------------------------------
# revc.mk : revision C with power recovered (make REVISION=C ...)
# ---------------------------------------------------------------------------
# Revision C is ECO 2's RTL with revision C's patches, laid out with revision
# B's floorplan, pins, grid, spare stage and flow and the flow settings below.
# Every build folder lies under REVC_DIR. The RTL copy can be made from any
# command line, because the proofs and cases of revision C read it, and the
# rest holds only when REVISION is C.
REVC_DIR          = build/revc
REVC_RTL_DIR      = $(REVC_DIR)/rtl

# ---------------------------------------------------------------------------
# RTL: ECO 2's RTL with revision C's patches
# ---------------------------------------------------------------------------
# Release 1.1, revision B and ECO 2 on rtl/ itself, as for ECO 2's copy,
# then revision C's patches in this order.
REVC_FROZEN_RTL   = $(sort $(wildcard rtl/*.sv))
REVC_BASE_PATCHES = eco/eco1_regport.patch revb/revision.patch eco/eco2_status.patch
REVC_PATCHES      = revc/revision.patch revc/pattern_ring.patch revc/delay_rings.patch
REVC_RTL_FILES    = $(addprefix $(REVC_RTL_DIR)/,$(sort $(notdir $(REVC_FROZEN_RTL)) nlc_revision.sv))

.PHONY: revc-rtl
revc-rtl: $(REVC_RTL_FILES)

# A patch under revc/ that the list lacks stops the copy, and so does a
# patch that adds a file the list lacks.
$(REVC_RTL_FILES) &: $(REVC_FROZEN_RTL) $(REVC_BASE_PATCHES) $(sort $(REVC_PATCHES) $(wildcard revc/*.patch))
	@unlisted="$(filter-out $(REVC_PATCHES),$(wildcard revc/*.patch))"; \
	test -z "$$unlisted" || { echo "revc-rtl: $$unlisted not in REVC_PATCHES"; exit 1; }
	@rm -rf $(REVC_RTL_DIR) && mkdir -p $(REVC_RTL_DIR)
	cp $(REVC_FROZEN_RTL) $(REVC_RTL_DIR)/
	for patch in $(REVC_BASE_PATCHES) $(REVC_PATCHES); do \
	    patch --no-backup-if-mismatch -p2 -d $(REVC_RTL_DIR) < $$patch || exit 1; \
	done
	@test "$$(cd $(REVC_RTL_DIR) && LC_ALL=C ls)" = "$$(printf '%s\n' $(notdir $(REVC_RTL_FILES)))" \
	    || { echo "revc-rtl: $(REVC_RTL_DIR) holds other files than REVC_RTL_FILES"; exit 1; }

ifeq ($(REVISION),C)
BUILD             = $(REVC_DIR)
FINAL_DIR         = $(REVC_DIR)/pnr
CHECKS_ROOT       = $(REVC_DIR)/checks
VIEWS_DIR         = $(REVC_DIR)/views
RTL_FILES         = $(REVC_RTL_FILES)

# A released layout must rebuild bit for bit, and synthesis, timing repair
# and the router may give other results on another thread count, so it is
# pinned as for revision B.
override THREADS = 4

.PHONY: rtl
rtl: $(RTL_FILES)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# Spare cells go in between global placement and scan stitching, as in
# revision B.
export STITCH_INPUT = 4_spares
SPARE_TABLE         = $(REVC_DIR)/pnr/spares.tsv
UTILISATION_ADDED   = $(SPARE_TABLE)

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Synthesis builds the load select of 12 register-port inputs as an AO32 with
# the port on A2 and A3, the smaller cell in the kit. The models of those
# ports came out up to 16 ps pessimistic (run record c03), so a port's net
# that enters a cell twice is given the reduced cell (AO22) before layout.
REMAPPED_NETLIST = $(REVC_DIR)/synth/$(DESIGN)_remapped.v

$(REMAPPED_NETLIST): $(REVC_DIR)/synth/$(DESIGN).v scripts/reduce_shared_inputs.py
	$(call timed,0_remap,$(PYTHON) scripts/reduce_shared_inputs.py --ports --netlist $< \
	    --out $@ --report $(@D)/remapped.txt --lib $(LIBS_SS) --dont-use $(foreach cell,$(DONT_USE_CELLS),'$(cell)'))
	@cat $(@D)/remapped.txt

XCHECK_NETLIST = $(REMAPPED_NETLIST)

# ---------------------------------------------------------------------------
# Flow settings of revision C
# ---------------------------------------------------------------------------
# Each setting is exported and its name listed in FLOW_SETTINGS, so that the
# part's make that writes the pin reference runs without it. Run record c02
# gives the saving of each.
#
# Synthesis at high effort, which keeps the starting utilisation within its
# limit with the gates and rings of revision C's RTL.
export SYNTH_EFFORT          = high

# Clock tree: leaves aimed at a 60 ps edge (75 ps at most) and driven by
# BUFx8, which gives fewer and smaller leaf buffers than the builder's own
# 37.5 ps aim.
export CTS_SLEW_AIM          = 60
export CTS_SINK_SLEW         = 75
export CTS_LEAF_BUFFER       = BUFx8_ASAP7_75t_L

# Hold repair with the kit's delay cells, freed for that step alone, on ends
# under the margin only, with margins of 8, 5 and 5 ps after the tree, at
# global route and at the ECO stage.
export HOLD_BUFFERS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_MARGIN_CTS       = 8
export HOLD_MARGIN_GROUTE    = 5
export HOLD_MARGIN_ECO       = 5
export HOLD_MISSED_ONLY      = 1

# Up to three rounds of routing again at the ECO stage, where a pin's first
# access point at a table macro is left at a marker
export ECO_ROUTE_ROUNDS      = 3

# Logic cells one threshold slower where 20 ps of slack stay at global route,
# other than the cells on a port's net
export POWER_RECOVERY        = 1
export POWER_RECOVERY_MARGIN = 20

# Slew repaired to 10% below the limit: the first layout of revision C had
# nine inverter inputs on one net 0.2 to 3.7 ps over the 320 ps limit at SS
# after routing, where the flow's estimate had them within it (run c03)
export REPAIR_SLEW_MARGIN    = 10

FLOW_SETTINGS = SYNTH_EFFORT CTS_SLEW_AIM CTS_SINK_SLEW CTS_LEAF_BUFFER HOLD_BUFFERS HOLD_MARGIN_CTS \
                HOLD_MARGIN_GROUTE HOLD_MARGIN_ECO HOLD_MISSED_ONLY ECO_ROUTE_ROUNDS POWER_RECOVERY \
                POWER_RECOVERY_MARGIN REPAIR_SLEW_MARGIN

# ---------------------------------------------------------------------------
# Benches, sign-off and hand-off
# ---------------------------------------------------------------------------
# The benches read version 0x05 from the RTL copy (BENCH_VERSION). The main
# bench is ECO 2's bench copy, made afresh under REVC_DIR, on the cases made
# from the RTL copy (benches.mk).
SIM_DIR               = $(REVC_DIR)/sim
WINDOW_BENCH_DIR      = $(REVC_BENCH_DIR)/tb
WINDOW_CASES          = $(REVC_CASE_DIR)
WINDOW_CASE_FILES     = $(REVC_CASES)
SIGNOFF_CONFIG        = signoff/laredo_nlc_revc.toml
POWER_CONFIG          = $(SIGNOFF_CONFIG)
HANDOFF_LAYOUT_TARGET = gds
HANDOFF_SPEF_SOURCE   = flow/final.tcl
HANDOFF_GRADE         = 1.0625 GHz part revision C, clk 941 ps
HANDOFF_PREFIX        = revc-
HANDOFF_SPARES        = $(SPARE_TABLE)
EARLY_OUT             = build/signoff/revc-ci-early
FUNCTION_OUT          = build/signoff/revc-ci-function
FUNCTION_INPUTS       = $(REVC_CASES) $(REVC_BENCH_COPY)

# The routed reference of the Liberty check times the registers behind the
# gates in the shift mode too, as the models do (scripts/port_timing.tcl).
export REFERENCE_GATE_TEST_FREE = 1

# ---------------------------------------------------------------------------
# Own checks of the layout
# ---------------------------------------------------------------------------
# The RTL's proofs: the gates against ECO 2's RTL and their failure test,
# the register bank's pulse survivor, and the rings against ECO 2's units.
# The part's detector mutant proof has no subject here, since the detector's
# window registers that it mutates are a ring in revision C.
RTL_PROOFS = revc-rtl-proof test-revc-rtl-proof revc-mutant-proof test-revc-mutant-proof \
             revc-ring-proof test-revc-ring-proof revc-rings-proof test-revc-rings-proof \
             revc-gates-tb test-revc-gates-tb

# The reset put back on the response data opens its gate at the reset too.
RESPONSE_RESET_FAULT = -e "/^\s*\.enable\s*(answer),/s/(answer)/(answer || rst)/" \
    -e "/always_ff @(posedge response_clk) begin/{n;s/^\(\s*\)if (state == IDLE) begin/\1if (rst) begin\n\1  response_rdata <= '0;\n\1end else if (state == IDLE) begin/}"

LAYOUT_CHECKS = revc-layout-proof test-revc-layout-proof lef-pin-compare test-lef-pin-compare \
                spare-cells test-spare-cells port-pins test-port-pins

.PHONY: revc-layout-proof test-revc-layout-proof spare-cells test-spare-cells

revc-layout-proof: $(FINAL_DIR)/final.v $(RTL_FILES) scripts/netlist_drop_ports.py
	$(call equivalence_proof,revc_layout_vs_rtl,$(REVC_DIR)/proof_layout,$(FINAL_DIR)/final.v,$(RTL_FILES),$(SYNTH_DIR)/stages)

# A copy of the final netlist with one XOR2 of the logic turned into an
# XNOR2 must be refused.
REVC_PROOF_BAD_DIR = $(REVC_DIR)/proof_bad
test-revc-layout-proof: $(FINAL_DIR)/final.v $(RTL_FILES) scripts/netlist_drop_ports.py
	@mkdir -p $(REVC_PROOF_BAD_DIR)
	@awk '!done && /^ *XOR2x1_ASAP7_75t_[LRS]+ _/ { sub(/XOR2x1/, "XNOR2x1"); print "mutated:", $$0 > "/dev/stderr"; done = 1 } { print } \
	    END { if (!done) { print "no XOR2x1 instance found" > "/dev/stderr"; exit 1 } }' \
	    $(FINAL_DIR)/final.v > $(REVC_PROOF_BAD_DIR)/final_xnor.v
	$(call equivalence_refused,revc_layout_bad,$(REVC_PROOF_BAD_DIR)/proof,$(REVC_PROOF_BAD_DIR)/final_xnor.v,$(RTL_FILES),$(SYNTH_DIR)/stages)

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

# No input port's net, nor its input buffer's, may enter a cell on two pins
# in the final netlist. Synthesis's own netlist, before the remap, must be
# refused for exactly its 12 register-port inputs.
.PHONY: port-pins test-port-pins
port-pins: scripts/port_shared_pins.py
	@$(call fetch,$(CHECK_NETLIST))
	@$(PYTHON) scripts/port_shared_pins.py $(call in_copy,$(CHECK_NETLIST))

PORT_PINS_BAD = $(CHECK_DIR)/port_pins_bad.txt
test-port-pins: scripts/port_shared_pins.py $(REVC_DIR)/synth/$(DESIGN).v
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/port_shared_pins.py $(REVC_DIR)/synth/$(DESIGN).v > $(PORT_PINS_BAD); status=$$?; \
	cat $(PORT_PINS_BAD); \
	$(call refused,test-port-pins,$(PORT_PINS_BAD),$$status,port_shared_pins: FAIL $(REVC_DIR)/synth/$(DESIGN).v: 12 of 167 input ports enter a cell on two pins)

# ---------------------------------------------------------------------------
# Picture of the final layout with the clock gates marked
# ---------------------------------------------------------------------------
GATE_PICTURE      = $(FINAL_DIR)/final_gates.png
GATE_PICTURE_COPY = runs/c06_revc_final.png

.PHONY: gate-picture
gate-picture: $(FINAL_DIR)/final.odb flow/picture.tcl
	$(call timed,14_picture_gates,QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_MARK="*u_icg*" \
	    PICTURE_IMAGE=$(GATE_PICTURE) openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl)
	convert $(GATE_PICTURE) -resize 640x -colors 16 PNG8:$(GATE_PICTURE_COPY)
endif

# ---------------------------------------------------------------------------
# Workload power by unit, clock gate and repair
# ---------------------------------------------------------------------------
# $(call power_breakdown,RUN,OUT) reads a sign-off run's power and activity
# reports and writes the breakdown and the per-register table into OUT.
power_breakdown = mkdir -p $(2) && $(PYTHON) scripts/power_breakdown.py --netlist $(1)/layout/final.v \
    --instances $(1)/power/instances.tsv --activity $(1)/activity/activity.tcl --report $(1)/report.json \
    --registers $(2)/registers.tsv > $(2)/breakdown.txt && cat $(2)/breakdown.txt

.PHONY: revc-power-breakdown eco2-power-breakdown
eco2-power-breakdown:
	@$(call power_breakdown,build/signoff/laredo_nlc_eco2,$(REVC_DIR)/power/eco2)

revc-power-breakdown:
	@$(call power_breakdown,build/signoff/laredo_nlc_revc,$(REVC_DIR)/power/revc)
