# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and check targets of the block
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export DESIGN    = laredo_nlc
export THREADS  ?= 6

# The layout flow exports RTL_FILES and VIEWS_DIR to its tools, so a make
# run started by another would take the parent's list through its ?= below:
# a check of a mended layout then gave the part's base synthesis the mended
# RTL. Each run sets its own; one given on the command line still counts.
ifeq ($(origin RTL_FILES),environment)
undefine RTL_FILES
endif
ifeq ($(origin VIEWS_DIR),environment)
undefine VIEWS_DIR
endif

# Speed grade: empty for the 1.0625 GHz part, 1200 for the 1.2 GHz grade,
# whose settings and build folders grade.mk gives.
GRADE ?=
ifeq ($(GRADE),1200)
include grade.mk
else ifneq ($(GRADE),)
$(error unknown speed grade $(GRADE))
endif

# Revision: empty for the part, B for revision B with spare cells, whose
# settings and build folders revb.mk gives, C for revision C with power
# recovered, whose settings revc.mk gives. A revision is one of the part,
# not of the grade.
REVISION ?=
ifeq ($(REVISION),B)
ifneq ($(GRADE),)
$(error revision B is a revision of the 1.0625 GHz part, not of grade $(GRADE))
endif
include revb.mk
else ifeq ($(REVISION),C)
ifneq ($(GRADE),)
$(error revision C is a revision of the 1.0625 GHz part, not of grade $(GRADE))
endif
else ifneq ($(REVISION),)
$(error unknown revision $(REVISION))
endif

# Revision C's RTL copy is made from every command line, and its settings
# hold when REVISION is C.
include revc.mk

# Settings of a layout mended by ECO 3 (LAYOUT=eco3)
include eco3_layouts.mk

BUILD           ?= build/flow
RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))
PYTHON          ?= python3

# Release 1.0's layout is rebuilt in build/flow, and ECO 1 on it is the
# part's final layout. The 1.2 GHz grade is built in build/g1200.
ECO_DIR          = build/eco1
FINAL_DIR       ?= $(ECO_DIR)/pnr
CHECKS_ROOT     ?= build/checks

# Clock period of the benches that take one, in ns
BENCH_PERIOD_NS ?= 0.941

.DEFAULT_GOAL := all
.PHONY: all
ifeq ($(GRADE)$(REVISION),)
all: gds eco1 g1200-gds revb-gds eco2 revc-gds eco3 pair-gds
else
all: gds
endif

# Any target of the 1.2 GHz grade from the part's command line, such as
# make g1200-gds or make g1200-own-checks
g1200-%:
	$(MAKE) --no-print-directory GRADE=1200 $*

# Any target of revision B, such as make revb-gds or make revb-own-checks
revb-%:
	$(MAKE) --no-print-directory REVISION=B $*

# Any target on ECO 2's layout, such as make eco2-own-checks
eco2-%:
	$(MAKE) --no-print-directory REVISION=B LAYOUT=eco2 $*

# Any target of revision C, such as make revc-gds or make revc-own-checks
revc-%:
	$(MAKE) --no-print-directory REVISION=C $*

include flow/flow.mk
include pair.mk
include tools/tools.mk
include ci.mk
include checks.mk
include project.mk
include eco.mk
include views.mk
include benches.mk
include eco2.mk
include eco3.mk
include eco3_bench.mk
include revc_proof.mk
include revc_ring.mk
include formal.mk
include survivors.mk
include planted.mk
-include pair_bench.mk
-include pair_flat.mk
-include pair_checks.mk
-include pair_buffers.mk

# ---------------------------------------------------------------------------
# Four-state reset check and latency measurement
# ---------------------------------------------------------------------------
XCHECK_DIR     ?= $(CHECKS_ROOT)/xcheck
LATENCY_DIR    ?= $(CHECKS_ROOT)/latency
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
RTL_MODELS      = $(wildcard macros/*.sv)
XCHECK_MACROS   = $(wildcard macros/fakeregfile_*.sv)
SAMPLE_LIMIT   ?= 13
DECISION_LIMIT ?= 8

# The kit models its regular-Vt cells only. The low and super-low Vt cells
# have the same functions, so renamed runtime copies stand in for them.
XCHECK_CELL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
XCHECK_CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
XCHECK_CELLS       = $(foreach group,$(XCHECK_CELL_GROUPS),$(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v))
XCHECK_CELL_COPIES = $(foreach vt,L SL,$(foreach group,$(XCHECK_CELL_GROUPS),$(XCHECK_DIR)/cells/$(group)_$(vt).v))

# $(call sim_list,LIST,FILES) writes the simulator's argument file
sim_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# $(call check_verdict,WORD,LOG,NAME) follows a run whose exit code is in
# status. It passes when that code is 0 and the last verdict line is WORD PASS.
check_verdict = line=$$(grep -E "^$(1) (PASS|FAIL)" $(2) | tail -n 1); \
    echo "$(3): $${line:-no verdict line} (exit $$status, $(2))"; \
    test $$status -eq 0 && test "$$line" = "$(1) PASS" || { grep -E "^ERROR" $(2) | head -n 20; exit 1; }

.PHONY: xcheck xcheck-rtl xcheck-netlist test-xcheck latency test-latency

xcheck: xcheck-rtl xcheck-netlist

$(XCHECK_DIR)/cells/%.v:
	@mkdir -p $(@D)
	@test $(words $(XCHECK_CELLS)) -eq $(words $(XCHECK_CELL_GROUPS)) \
	    || { echo "cell models missing in $(XCHECK_CELL_DIR)"; exit 1; }
	@sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g" \
	    $(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_$(firstword $(subst _, ,$*))_RVT_TT_*.v) > $@

# The RTL run is optimistic where an unknown condition picks a branch, so
# the netlist run is the one that binds.
xcheck-rtl: tb/xcheck_tb.sv $(RTL_FILES) $(RTL_MODELS)
	@$(call sim_list,$(XCHECK_DIR)/rtl.f,$(RTL_MODELS) $(RTL_FILES) tb/xcheck_tb.sv +period_ns=$(BENCH_PERIOD_NS) $(BENCH_VERSION))
	@$(call sim_gates,xcheck_tb,$(XCHECK_DIR)/rtl.f) > $(XCHECK_DIR)/rtl.log 2>&1; \
	    status=$$?; $(call check_verdict,XCHECK,$(XCHECK_DIR)/rtl.log,x-check of the RTL)

# The netlist is copied first because synthesis may rewrite it meanwhile.
# A layout's netlist loses its fill and tap cells, which have no pins.
xcheck-netlist: tb/xcheck_tb.sv $(XCHECK_NETLIST) $(XCHECK_MACROS) $(XCHECK_CELL_COPIES)
	@test $(words $(XCHECK_CELLS)) -eq $(words $(XCHECK_CELL_GROUPS)) \
	    || { echo "cell models missing in $(XCHECK_CELL_DIR)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@awk '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_\\.\[\]]+ \(\);$$/ { next } { print }' \
	    $(XCHECK_NETLIST) > $(XCHECK_DIR)/netlist.v
	@$(call sim_list,$(XCHECK_DIR)/netlist.f,$(XCHECK_CELLS) $(XCHECK_CELL_COPIES) $(XCHECK_MACROS) \
	    $(XCHECK_DIR)/netlist.v tb/xcheck_tb.sv +period_ns=$(BENCH_PERIOD_NS) $(BENCH_VERSION))
	@$(call sim_gates,xcheck_tb,$(XCHECK_DIR)/netlist.f) > $(XCHECK_DIR)/netlist.log 2>&1; \
	    status=$$?; $(call check_verdict,XCHECK,$(XCHECK_DIR)/netlist.log,x-check of the netlist)

# A copy of the RTL whose stage-4 to stage-10 erase flags have lost their
# reset must fail the check.
test-xcheck: tb/xcheck_tb.sv $(RTL_FILES) $(RTL_MODELS)
	@rm -rf $(XCHECK_DIR)/planted && mkdir -p $(XCHECK_DIR)/planted
	@cp $(RTL_FILES) $(XCHECK_DIR)/planted/
	@sed -i "/flags_carry\[s\] <= '0;/d" $(XCHECK_DIR)/planted/nlc_reader.sv
	@! cmp -s rtl/nlc_reader.sv $(XCHECK_DIR)/planted/nlc_reader.sv || { echo "the planted fault did not apply"; exit 1; }
	@$(call sim_list,$(XCHECK_DIR)/planted.f,$(RTL_MODELS) \
	    $(addprefix $(XCHECK_DIR)/planted/,$(notdir $(RTL_FILES))) tb/xcheck_tb.sv +period_ns=$(BENCH_PERIOD_NS) \
	    $(BENCH_VERSION))
	@$(call sim_gates,xcheck_tb,$(XCHECK_DIR)/planted.f) > $(XCHECK_DIR)/planted.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^ERROR .*_erase unknown" $(XCHECK_DIR)/planted.log; then \
	        echo "x-check of RTL with an unreset register: failed, as it must"; \
	    else echo "x-check of RTL with an unreset register: not caught (exit $$status)"; exit 1; fi

latency: tb/latency_tb.sv $(RTL_FILES) $(RTL_MODELS)
	@$(call sim_list,$(LATENCY_DIR)/latency.f,$(RTL_MODELS) $(RTL_FILES) tb/latency_tb.sv \
	    +sample_limit=$(SAMPLE_LIMIT) +decision_limit=$(DECISION_LIMIT) +period_ns=$(BENCH_PERIOD_NS))
	@$(call sim_gates,latency_tb,$(LATENCY_DIR)/latency.f) > $(LATENCY_DIR)/latency.log 2>&1; \
	    status=$$?; grep -E "^FIGURE" $(LATENCY_DIR)/latency.log; \
	    $(call check_verdict,LATENCY,$(LATENCY_DIR)/latency.log,latency at limits $(SAMPLE_LIMIT) and $(DECISION_LIMIT))

# Limits one cycle below the specification's design figures must fail
test-latency:
	@mkdir -p $(LATENCY_DIR)
	@$(MAKE) --no-print-directory latency LATENCY_DIR=$(LATENCY_DIR)/lowered SAMPLE_LIMIT=11 DECISION_LIMIT=6 \
	    > $(LATENCY_DIR)/lowered.out 2>&1; \
	    status=$$?; over=$$(grep -c "over the limit" $(LATENCY_DIR)/lowered/latency.log); \
	    if [ $$status -ne 0 ] && [ "$$over" = 2 ]; then echo "latency at limits 11 and 6: failed, as it must"; \
	    else echo "latency at limits 11 and 6: not caught (exit $$status, $$over paths over)"; exit 1; fi

# ECO 2's checks read ECO 2's RTL copy. The rules above were read with
# revision B's, whose layout is ECO 2's fixed base and is never built from
# ECO 2's RTL.
ifeq ($(LAYOUT),eco2)
RTL_FILES := $(ECO2_RTL_FILES)
endif

# So do the checks of a layout mended by ECO 3, on its base's rules
ifeq ($(LAYOUT),eco3)
RTL_FILES := $(ECO3_$(ECO3_RTL_COPY)_RTL_FILES)
endif

# The reset sweeps use the cell models above, so they are read last
include resets.mk
