# ---------------------------------------------------------------------------
# repair_timing.tcl : setup and hold repair behind the clock tree
# ---------------------------------------------------------------------------
source flow/common.tcl
load_stage_modes 7_clock_tree
estimate_parasitics -placement

# Slew and load behind the tree, the register files' clock buffers included
repair_slew

# Setup at SS and hold at both corners, in both modes. The margins cover
# what routing and extraction take from the placement's estimate; hold at
# the input ports came out 8 ps worse at sign-off than here.
set setup_margin 10
set hold_margin  [flow_setting HOLD_MARGIN_CTS 15]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_connect

detailed_placement
check_placement -verbose
require_legal_macros
require_supplies
foreach mode $timing_modes {
    set_mode $mode
    require_constrained
}

report_stage 8_repair_timing
save_stage 8_repair_timing
