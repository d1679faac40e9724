# ---------------------------------------------------------------------------
# eco3_layouts.mk : settings of the layouts mended by ECO 3
# ---------------------------------------------------------------------------
# With LAYOUT=eco3 beside the base's GRADE or REVISION, the checks, views
# and sign-off read the mended layout in build/eco3/NAME. The base's plan,
# floorplan, chains, benches and cases stay in force, since ECO 3 changes
# metal alone. The RTL copy is set at the end of the Makefile, after the
# flow's rules took the base's.
ifeq ($(LAYOUT),eco3)

# The part's and the grade's edited nets have wiring on M5, so their edit
# routes up to M5. Revision B's and C's stay within M4.
ifeq ($(GRADE),1200)
ECO3_NAME       = grade
ECO3_BASE_DIR   = build/g1200/pnr
ECO3_TOP        = M5
ECO3_RTL_COPY   = part
ECO3_OWN_CHECKS = lef-pin-compare test-lef-pin-compare core-reset-race test-core-reset-race
HANDOFF_GRADE   = 1.2 GHz grade with ECO 3, clk 833 ps
else ifeq ($(REVISION),B)
ECO3_NAME       = revb
ECO3_BASE_DIR   = build/eco2/pnr
ECO3_RTL_COPY   = revb
ECO3_OWN_CHECKS = lef-pin-compare test-lef-pin-compare
HANDOFF_GRADE   = 1.0625 GHz part revision B with ECO 2 and ECO 3, clk 941 ps
else ifeq ($(REVISION),C)
ECO3_NAME       = revc
ECO3_BASE_DIR   = build/revc/pnr
ECO3_RTL_COPY   = revc
ECO3_OWN_CHECKS = lef-pin-compare test-lef-pin-compare spare-cells test-spare-cells port-pins test-port-pins
HANDOFF_GRADE   = 1.0625 GHz part revision C with ECO 3, clk 941 ps
else
ECO3_NAME       = part
ECO3_BASE_DIR   = build/eco1/pnr
ECO3_TOP        = M5
ECO3_RTL_COPY   = part
ECO3_OWN_CHECKS =
HANDOFF_GRADE   = 1.0625 GHz part with ECO 1 and ECO 3, clk 941 ps
endif

ECO3_LAYOUT_DIR       = build/eco3/$(ECO3_NAME)
FINAL_DIR             = $(ECO3_LAYOUT_DIR)/pnr
CHECKS_ROOT           = $(ECO3_LAYOUT_DIR)/checks
VIEWS_DIR             = $(ECO3_LAYOUT_DIR)/views
SIM_DIR               = $(ECO3_LAYOUT_DIR)/sim
XCHECK_NETLIST        = $(FINAL_DIR)/final.v
SIGNOFF_CONFIG        = signoff/laredo_nlc_eco3_$(ECO3_NAME).toml
POWER_CONFIG          = $(SIGNOFF_CONFIG)
HANDOFF_LAYOUT_TARGET = eco3-layout
HANDOFF_SPEF_SOURCE   = flow/eco3_final.tcl
HANDOFF_PREFIX        = eco3-$(ECO3_NAME)-
EARLY_OUT             = build/signoff/eco3-$(ECO3_NAME)-ci-early
FUNCTION_OUT          = build/signoff/eco3-$(ECO3_NAME)-ci-function
LAYOUT_CHECKS         = eco3-layout-proof test-eco3-layout-proof eco3-base-check test-eco3-base-check \
                        eco3-rs-cone test-eco3-rs-cone $(ECO3_OWN_CHECKS)
endif

# The mended layouts' benches are their bench copies with ECO 3's tests.
# Their function checks read those copies, with the base's cases and model,
# so they wait for them. The lists expand in benches.mk, after the cases'
# names are set.
ifeq ($(LAYOUT),eco3)
RESETS_BENCH     = build/eco3/$(ECO3_RTL_COPY)/bench/tb/reset_tb.sv
WINDOW_BENCH_DIR = build/eco3/$(ECO3_RTL_COPY)/bench/tb
# Revision B with ECO 2 reads ECO 2's cases, as ECO 2's layout does
ifeq ($(ECO3_NAME),revb)
WINDOW_CASES      = build/eco2/cases
WINDOW_CASE_FILES = $(ECO2_CASES)
endif
ECO3_FUNCTION_BENCH = $(addprefix build/eco3/$(ECO3_RTL_COPY)/bench/tb/,laredo_nlc_tb.sv chain_tb.sv)
ECO3_FUNCTION_BASE  = $(if $(filter revb,$(ECO3_NAME)),$(ECO2_CASES) $(ECO2_BENCH_COPY)) \
                      $(if $(filter revc,$(ECO3_NAME)),$(REVC_CASES) $(REVC_BENCH_COPY))
FUNCTION_INPUTS     = $(ECO3_FUNCTION_BASE) $(ECO3_FUNCTION_BENCH)
endif
