# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage 3_scan_swap

# Cells spread to this density leave room for scan wiring, repair and taps.
set density 0.62
global_placement -timing_driven -routability_driven -density $density

save_stage 4_global_place
